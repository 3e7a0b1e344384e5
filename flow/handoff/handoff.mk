# check-handoff-bad runs the check in a make of its own, which names this file with -f
# in case the top Makefile does not include it, so the file is read once either way
ifndef HANDOFF_MK
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

# signed-off layouts and their views, copied or written from the final databases
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TOP_DB ?= build/jmem/final.odb
HANDOFF_TOP_GDS ?= build/jmem/final.gds
HANDOFF_TOP_SPEF ?= build/jmem/final
HANDOFF_TOP_REPORT ?= build/signoff/jmem/report.json
HANDOFF_BANK_DB ?= build/jmem_bank/final.odb
HANDOFF_BANK_GDS ?= build/jmem_bank/final.gds
HANDOFF_BANK_SPEF ?= build/jmem_bank/final
HANDOFF_BANK_VIEWS ?= build/jmem_bank/views_final
HANDOFF_BANK_REPORT ?= build/signoff/jmem_bank/report.json
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_THREADS ?= 1
HANDOFF_CPUS ?=

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_TOP_DIR = $(HANDOFF_OUT)/jmem
HANDOFF_BANK_DIR = $(HANDOFF_OUT)/jmem_bank
HANDOFF_TASKSET = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_ORFS = $(HANDOFF_TASKSET) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TOP_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) BANK_VIEWS=$(abspath $(HANDOFF_BANK_VIEWS))
HANDOFF_BANK_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(abspath flow/bank/config.mk)

HANDOFF_INPUTS = $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_BANK_DB) $(HANDOFF_BANK_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SPEF)_$(corner).spef $(HANDOFF_BANK_SPEF)_$(corner).spef \
    $(HANDOFF_BANK_VIEWS)/jmem_bank_$(corner).lib) \
  $(HANDOFF_BANK_VIEWS)/jmem_bank.lef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/jmem_$(mode).sdc $(HANDOFF_CONSTRAINTS)/jmem_bank_$(mode).sdc)
HANDOFF_SRAM_CELLS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: handoff check-handoff check-handoff-bad

handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_TOP_DIR) $(HANDOFF_BANK_DIR) $(HANDOFF_WORK)/orfs
	mkdir -p $(HANDOFF_TOP_DIR) $(HANDOFF_BANK_DIR) $(HANDOFF_WORK)

# partition: layout, abstract and Liberty as the top reads them, parasitics and constraints
	cp $(HANDOFF_BANK_GDS) $(HANDOFF_BANK_DIR)/jmem_bank.gds
	cp $(HANDOFF_BANK_VIEWS)/jmem_bank.lef $(HANDOFF_BANK_DIR)/jmem_bank.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_BANK_VIEWS)/jmem_bank_$$corner.lib $(HANDOFF_BANK_DIR)/jmem_bank_$$corner.lib; \
	  cp $(HANDOFF_BANK_SPEF)_$$corner.spef $(HANDOFF_BANK_DIR)/jmem_bank_$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do cp $(HANDOFF_CONSTRAINTS)/jmem_bank_$$mode.sdc $(HANDOFF_BANK_DIR)/; done
	$(HANDOFF_BANK_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/abstract.tcl) RUN_LOG_NAME_STEM=handoff_abstract \
	  CORNERS=slow HANDOFF_DB=$(abspath $(HANDOFF_BANK_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_BANK_DIR)) \
	  > $(HANDOFF_WORK)/jmem_bank_abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/jmem_bank_abstract.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_WORK)/jmem_bank_abstract.log

# top: merged layout, parasitics and constraints
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DIR)/jmem.gds
	$(PYTHON_EXE) flow/handoff/check_gds.py --level jmem --gds $(HANDOFF_TOP_DIR)/jmem.gds \
	  --layer-map $(HANDOFF_LAYER_MAP) --cells jmem_bank $(HANDOFF_SRAM_CELLS)
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_TOP_SPEF)_$$corner.spef $(HANDOFF_TOP_DIR)/jmem_$$corner.spef; done
	for mode in $(HANDOFF_MODES); do cp $(HANDOFF_CONSTRAINTS)/jmem_$$mode.sdc $(HANDOFF_TOP_DIR)/; done

# top: abstract and netlists
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/abstract.tcl) RUN_LOG_NAME_STEM=handoff_abstract \
	  CORNERS=slow HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_TOP_DIR)) HANDOFF_LEF=1 \
	  > $(HANDOFF_WORK)/jmem_abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/jmem_abstract.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_WORK)/jmem_abstract.log

# top: Liberty, one corner a session on that corner's extracted parasitics
# The clock port gets no driving cell, as for the partition's views. aclk is clk behind
# a clock gate, and write_timing_model leaves out every arc of a clock generated inside
# the block, so aclk is taken out of the views' SDC. The AXI4-Lite registers are then
# timed from clk through the gate, and their arcs, which do not depend on the period,
# appear in the view.
	sed -e '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' \
	  -e '/^create_generated_clock -name aclk /d' -e 's/\[at_mean_arrival aclk\]/[at_mean_arrival clk]/' \
	  $(HANDOFF_CONSTRAINTS)/jmem_func.sdc > $(HANDOFF_WORK)/views.sdc
	@grep -q '^set_driving_cell .*all_inputs -no_clocks' $(HANDOFF_WORK)/views.sdc \
	  && grep -q '^create_generated_clock -name aclk ' $(HANDOFF_CONSTRAINTS)/jmem_func.sdc \
	  && grep -q 'at_mean_arrival aclk' $(HANDOFF_CONSTRAINTS)/jmem_func.sdc \
	  && ! grep -q -E 'create_generated_clock -name aclk|at_mean_arrival aclk' $(HANDOFF_WORK)/views.sdc \
	  || { echo "handoff: the driving cell or aclk lines of $(HANDOFF_CONSTRAINTS)/jmem_func.sdc have changed"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/bank/views.tcl) RUN_LOG_NAME_STEM=handoff_views_$$corner \
	    CORNERS=$$corner VIEWS_DB=$(abspath $(HANDOFF_TOP_DB)) VIEWS_SDC=$(abspath $(HANDOFF_WORK)/views.sdc) \
	    VIEWS_DIR=$(abspath $(HANDOFF_TOP_DIR)) VIEWS_LEF= VIEWS_CLOCK_TREE=1 \
	    VIEWS_SPEF=$(abspath $(HANDOFF_TOP_SPEF))_$$corner.spef > $(HANDOFF_WORK)/jmem_views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/jmem_views_$$corner.log; exit 1; }; \
	done
	sed -i -e '0,/^  comment *: "";/s//  comment : "generated by flow\/bank\/views.tcl (make handoff)";/' \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/jmem_$(corner).lib)
	@if $(call log_faults,$(HANDOFF_WORK)/jmem_views_*.log $(HANDOFF_WORK)/*_abstract.log) | grep -v 'sg13g2_IOPad'; then \
	  echo "handoff: the view sessions above warn"; exit 1; fi

# manifests
	python3 flow/handoff/manifest.py --level jmem_bank --dir $(HANDOFF_BANK_DIR) --report $(HANDOFF_BANK_REPORT) \
	  --layout $(HANDOFF_BANK_GDS) --layout $(HANDOFF_BANK_DB) \
	  --source jmem_bank.gds=$(HANDOFF_BANK_GDS) --source jmem_bank.lef=$(HANDOFF_BANK_VIEWS)/jmem_bank.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--source jmem_bank_$(corner).lib=$(HANDOFF_BANK_VIEWS)/jmem_bank_$(corner).lib \
	    --source jmem_bank_$(corner).spef=$(HANDOFF_BANK_SPEF)_$(corner).spef) \
	  --source jmem_bank.v=$(HANDOFF_BANK_DB) --source jmem_bank_pg.v=$(HANDOFF_BANK_DB)
	python3 flow/handoff/manifest.py --level jmem --dir $(HANDOFF_TOP_DIR) --report $(HANDOFF_TOP_REPORT) \
	  --layout $(HANDOFF_TOP_GDS) --layout $(HANDOFF_TOP_DB) \
	  --source jmem.gds=$(HANDOFF_TOP_GDS) --source jmem.lef=$(HANDOFF_TOP_DB) \
	  $(foreach corner,$(HANDOFF_CORNERS),--source jmem_$(corner).lib=$(HANDOFF_TOP_DB) \
	    --source jmem_$(corner).spef=$(HANDOFF_TOP_SPEF)_$(corner).spef) \
	  --source jmem.v=$(HANDOFF_TOP_DB) --source jmem_pg.v=$(HANDOFF_TOP_DB)

# every view read back in the tool that takes it; a missing result is a failure
# The slow and fast SPEF are the extracted nominal with the capacitance scaled by the
# factors of flow/top/extract.tcl and flow/bank/extract.tcl, which the check measures.
HANDOFF_SPEF_SCALES ?= slow 1.12 typ 1.00 fast 0.88
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
handoff_cell_lib = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib
handoff_sram_lib = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(2)_$(HANDOFF_SRAM_CORNER_$(1)).lib
HANDOFF_TOP_LIBS_slow = $(call handoff_cell_lib,slow) $(call handoff_sram_lib,slow,RM_IHPSG13_1P_512x32_c2_bm_bist)
HANDOFF_TOP_LIBS_typ = $(call handoff_cell_lib,typ) $(call handoff_sram_lib,typ,RM_IHPSG13_1P_512x32_c2_bm_bist)
HANDOFF_TOP_LIBS_fast = $(call handoff_cell_lib,fast) $(call handoff_sram_lib,fast,RM_IHPSG13_1P_512x32_c2_bm_bist)
HANDOFF_BANK_LIBS_slow = $(call handoff_cell_lib,slow) $(call handoff_sram_lib,slow,RM_IHPSG13_1P_512x64_c2_bm_bist)
HANDOFF_BANK_LIBS_typ = $(call handoff_cell_lib,typ) $(call handoff_sram_lib,typ,RM_IHPSG13_1P_512x64_c2_bm_bist)
HANDOFF_BANK_LIBS_fast = $(call handoff_cell_lib,fast) $(call handoff_sram_lib,fast,RM_IHPSG13_1P_512x64_c2_bm_bist)
HANDOFF_STA = $(HANDOFF_TASKSET) sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = $(HANDOFF_TASKSET) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# handoff_session LOG, COMMAND: the command's output and exit status beside each other
handoff_session = echo "check-handoff: $(1)"; { $(2); } > $(HANDOFF_CHECK)/$(1).log 2>&1; echo $$? > $(HANDOFF_CHECK)/$(1).rc

check-handoff:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)

# layouts and abstracts against the databases
	@$(call handoff_session,jmem_layout,HANDOFF_LEVEL=jmem HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_LEF=$(HANDOFF_TOP_DIR)/jmem.lef HANDOFF_PINS=$(HANDOFF_CHECK)/jmem.pins \
	  $(HANDOFF_OPENROAD) flow/handoff/check_layout.tcl)
	@$(call handoff_session,jmem_bank_layout,HANDOFF_LEVEL=jmem_bank HANDOFF_DB=$(HANDOFF_BANK_DB) \
	  HANDOFF_LEF=$(HANDOFF_BANK_DIR)/jmem_bank.lef HANDOFF_PINS=$(HANDOFF_CHECK)/jmem_bank.pins \
	  $(HANDOFF_OPENROAD) flow/handoff/check_layout.tcl)
	@$(call handoff_session,jmem_bank_views_lef,VIEWS_DB=$(HANDOFF_BANK_DB) VIEWS_LEF=$(HANDOFF_BANK_DIR)/jmem_bank.lef \
	  VIEWS_DESIGN=jmem_bank $(HANDOFF_OPENROAD) flow/bank/views_check_lef.tcl)
	@$(call handoff_session,jmem_gds,$(HANDOFF_TASKSET) $(PYTHON_EXE) flow/handoff/check_gds.py --level jmem \
	  --gds $(HANDOFF_TOP_DIR)/jmem.gds --layer-map $(HANDOFF_LAYER_MAP) --cells jmem_bank $(HANDOFF_SRAM_CELLS) \
	  --pins $(HANDOFF_CHECK)/jmem.pins)
	@$(call handoff_session,jmem_bank_gds,$(HANDOFF_TASKSET) $(PYTHON_EXE) flow/handoff/check_gds.py --level jmem_bank \
	  --gds $(HANDOFF_BANK_DIR)/jmem_bank.gds --layer-map $(HANDOFF_LAYER_MAP) \
	  --cells RM_IHPSG13_1P_512x64_c2_bm_bist --pins $(HANDOFF_CHECK)/jmem_bank.pins)

# Liberty views against the databases' ports and the corners' standard cells
	@$(call handoff_session,jmem_liberty,HANDOFF_LEVEL=jmem HANDOFF_PINS=$(HANDOFF_CHECK)/jmem.pins \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/jmem_$(corner).lib)" \
	  HANDOFF_CELL_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_lib,$(corner)))" \
	  $(HANDOFF_STA) flow/handoff/check_liberty.tcl)
	@$(call handoff_session,jmem_bank_liberty,HANDOFF_LEVEL=jmem_bank HANDOFF_PINS=$(HANDOFF_CHECK)/jmem_bank.pins \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_DIR)/jmem_bank_$(corner).lib)" \
	  HANDOFF_CELL_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_lib,$(corner)))" \
	  $(HANDOFF_STA) flow/handoff/check_liberty.tcl)

# SPEF on each level's netlist, and the partition's at its four instances in the flat
# netlist, where the port groups are timed beside the top's Liberty view
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_session,jmem_spef_$(corner),HANDOFF_LEVEL=jmem HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBS_$(corner)) $(HANDOFF_BANK_DIR)/jmem_bank_$(corner).lib" \
	    HANDOFF_NETLISTS=$(HANDOFF_TOP_DIR)/jmem.v HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/jmem_$(corner).spef \
	    HANDOFF_SAMPLE=$(HANDOFF_CHECK)/jmem_$(corner).sample $(HANDOFF_STA) flow/handoff/check_spef.tcl); \
	  $(call handoff_session,jmem_bank_spef_$(corner),HANDOFF_LEVEL=jmem_bank HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBERTY="$(HANDOFF_BANK_LIBS_$(corner))" HANDOFF_NETLISTS=$(HANDOFF_BANK_DIR)/jmem_bank.v \
	    HANDOFF_SPEF=$(HANDOFF_BANK_DIR)/jmem_bank_$(corner).spef HANDOFF_SAMPLE=$(HANDOFF_CHECK)/jmem_bank_$(corner).sample \
	    $(HANDOFF_STA) flow/handoff/check_spef.tcl); \
	  $(call handoff_session,flat_$(corner),HANDOFF_LEVEL=jmem HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBS_$(corner)) $(call handoff_sram_lib,$(corner),RM_IHPSG13_1P_512x64_c2_bm_bist)" \
	    HANDOFF_NETLISTS="$(HANDOFF_BANK_DIR)/jmem_bank.v $(HANDOFF_TOP_DIR)/jmem.v" \
	    HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/jmem_$(corner).spef HANDOFF_PATH_SPEF=$(HANDOFF_BANK_DIR)/jmem_bank_$(corner).spef \
	    HANDOFF_PATH_CELL=jmem_bank HANDOFF_SDC=$(HANDOFF_TOP_DIR)/jmem_func.sdc \
	    HANDOFF_PORTS=$(HANDOFF_CHECK)/flat_$(corner).ports $(HANDOFF_STA) flow/handoff/check_spef.tcl); \
	  $(call handoff_session,model_$(corner),HANDOFF_LEVEL=jmem HANDOFF_CORNER=$(corner) HANDOFF_WORK=$(HANDOFF_CHECK) \
	    HANDOFF_FLAT_LOG=$(HANDOFF_CHECK)/flat_$(corner).log HANDOFF_PINS=$(HANDOFF_CHECK)/jmem.pins \
	    HANDOFF_LIBERTY="$(call handoff_cell_lib,$(corner)) $(HANDOFF_TOP_DIR)/jmem_$(corner).lib" \
	    HANDOFF_PORTS=$(HANDOFF_CHECK)/model_$(corner).ports $(HANDOFF_STA) flow/handoff/ports_model.tcl);)

# constraints of each mode on each level's netlist
	@$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_session,jmem_sdc_$(mode),HANDOFF_LEVEL=jmem HANDOFF_MODE=$(mode) \
	    HANDOFF_SDC=$(HANDOFF_TOP_DIR)/jmem_$(mode).sdc HANDOFF_NETLIST=$(HANDOFF_TOP_DIR)/jmem.v \
	    HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBS_slow) $(HANDOFF_BANK_DIR)/jmem_bank_slow.lib" \
	    $(HANDOFF_STA) flow/handoff/check_sdc.tcl); \
	  $(call handoff_session,jmem_bank_sdc_$(mode),HANDOFF_LEVEL=jmem_bank HANDOFF_MODE=$(mode) \
	    HANDOFF_SDC=$(HANDOFF_BANK_DIR)/jmem_bank_$(mode).sdc HANDOFF_NETLIST=$(HANDOFF_BANK_DIR)/jmem_bank.v \
	    HANDOFF_LIBERTY="$(HANDOFF_BANK_LIBS_slow)" $(HANDOFF_STA) flow/handoff/check_sdc.tcl);)

	python3 flow/handoff/judge.py --check $(HANDOFF_CHECK) --out $(HANDOFF_OUT) --corners "$(HANDOFF_CORNERS)" \
	  --modes "$(HANDOFF_MODES)" --scales "$(HANDOFF_SPEF_SCALES)" | tee $(HANDOFF_CHECK)/summary.txt; \
	  exit $${PIPESTATUS[0]}

# times at each port group and the clock arrival at its port registers, flat on the
# handoff's netlists and parasitics, one corner a session
HANDOFF_TIMES = $(HANDOFF_WORK)/times
.PHONY: port-times
port-times:
	rm -rf $(HANDOFF_TIMES)
	mkdir -p $(HANDOFF_TIMES)
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBS_$(corner)) $(call handoff_sram_lib,$(corner),RM_IHPSG13_1P_512x64_c2_bm_bist)" \
	    HANDOFF_NETLISTS="$(HANDOFF_BANK_DIR)/jmem_bank.v $(HANDOFF_TOP_DIR)/jmem.v" \
	    HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/jmem_$(corner).spef HANDOFF_PATH_SPEF=$(HANDOFF_BANK_DIR)/jmem_bank_$(corner).spef \
	    HANDOFF_SDC=$(HANDOFF_TOP_DIR)/jmem_func.sdc HANDOFF_TIMES=$(HANDOFF_TIMES)/$(corner).txt \
	    $(HANDOFF_STA) flow/handoff/port_times.tcl > $(HANDOFF_TIMES)/$(corner).log 2>&1 & ) \
	wait
	@for corner in $(HANDOFF_CORNERS); do \
	  grep -q "^port times $$corner written" $(HANDOFF_TIMES)/$$corner.log \
	    || { grep -h 'FAIL\|Error' $(HANDOFF_TIMES)/$$corner.log; echo "port-times: $$corner failed"; exit 1; }; \
	done
	python3 flow/handoff/port_times.py --corners "$(HANDOFF_CORNERS)" --times $(HANDOFF_TIMES) \
	  --manifest $(HANDOFF_TOP_DIR)/manifest.json > $(HANDOFF_OUT)/port_times.rst
	@cat $(HANDOFF_OUT)/port_times.rst

# the check must fail on a top abstract with a moved pin, a partition SPEF of the wrong
# corner (the slow file under the fast name) and a top Liberty view without a pin, and
# name each of them
HANDOFF_BAD = $(HANDOFF_WORK)/bad
check-handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/out
	cp -rs $(abspath $(HANDOFF_TOP_DIR)) $(abspath $(HANDOFF_BANK_DIR)) $(HANDOFF_BAD)/out/
	rm $(HANDOFF_BAD)/out/jmem/jmem.lef $(HANDOFF_BAD)/out/jmem/jmem_typ.lib $(HANDOFF_BAD)/out/jmem_bank/jmem_bank_fast.spef
	awk '/^  PIN nbr_valid$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$3 -= 10; $$5 -= 10; moved = 1 } \
	  /^  END nbr_valid$$/ { pin = 0 } { print }' $(HANDOFF_TOP_DIR)/jmem.lef > $(HANDOFF_BAD)/out/jmem/jmem.lef
	cp $(HANDOFF_BANK_DIR)/jmem_bank_slow.spef $(HANDOFF_BAD)/out/jmem_bank/jmem_bank_fast.spef
	awk '/^ *pin\("rec_ready"\) \{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	  if (depth == 0) skip = 0; next } { print }' $(HANDOFF_TOP_DIR)/jmem_typ.lib > $(HANDOFF_BAD)/out/jmem/jmem_typ.lib
	@for file in jmem/jmem.lef jmem/jmem_typ.lib; do \
	  ! cmp -s $(HANDOFF_OUT)/$$file $(HANDOFF_BAD)/out/$$file || { echo "check-handoff-bad: the faulty $$file equals its source"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MK) check-handoff HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check-handoff-bad: the check passed a faulty handoff"; exit 1; fi
	@for fault in 'jmem: pin nbr_valid differs from the database' \
	    'jmem_bank fast SPEF: wire capacitance 1.120 of typ' 'jmem: .*jmem_typ.lib lacks pin rec_ready'; do \
	  grep -q "^HANDOFF FAIL: $$fault" $(HANDOFF_BAD)/work/check/summary.txt \
	    || { echo "check-handoff-bad: no failure names '$$fault'"; exit 1; }; \
	done
	@grep '^HANDOFF FAIL' $(HANDOFF_BAD)/work/check/summary.txt
	@echo "check-handoff-bad: the check failed on every fault"

endif
