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
    $(HANDOFF_BANK_VIEWS)/jmem_bank_$(corner).lib $(HANDOFF_BANK_VIEWS)/jmem_bank_$(corner)_min.lib) \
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
	  cp $(HANDOFF_BANK_VIEWS)/jmem_bank_$$corner.lib $(HANDOFF_BANK_VIEWS)/jmem_bank_$${corner}_min.lib $(HANDOFF_BANK_DIR)/; \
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

# top: Liberty, a max and a min view a corner, one corner a session on that corner's
# extracted parasitics
# aclk is clk behind a clock gate, and write_timing_model leaves out every arc of a clock
# generated inside the block, so aclk is taken out of the views' SDC. The AXI4-Lite
# registers are then timed from clk through the gate, and their arcs, which do not depend
# on the period, appear in the view. scan_en and test_mode are left free, as in the
# partition's SDC, so that one view holds the arcs of both modes.
	sed -e '/^create_generated_clock -name aclk /d' -e 's/\[at_mean_arrival aclk\]/[at_mean_arrival clk]/' \
	  -e '/^set_case_analysis 0 \[get_ports \(scan_en\|test_mode\)\]$$/d' \
	  $(HANDOFF_CONSTRAINTS)/jmem_func.sdc > $(HANDOFF_WORK)/views.sdc
	@grep -q '^create_generated_clock -name aclk ' $(HANDOFF_CONSTRAINTS)/jmem_func.sdc \
	  && grep -q 'at_mean_arrival aclk' $(HANDOFF_CONSTRAINTS)/jmem_func.sdc \
	  && ! grep -q -E 'create_generated_clock -name aclk|at_mean_arrival aclk' $(HANDOFF_WORK)/views.sdc \
	  && [ "$$(grep -c -E '^set_case_analysis 0 \[get_ports (scan_en|test_mode)\]$$' $(HANDOFF_CONSTRAINTS)/jmem_func.sdc)" = 2 ] \
	  && ! grep -q 'set_case_analysis' $(HANDOFF_WORK)/views.sdc \
	  || { echo "handoff: the aclk or case analysis lines of $(HANDOFF_CONSTRAINTS)/jmem_func.sdc have changed"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/bank/views.tcl) RUN_LOG_NAME_STEM=handoff_views_$$corner \
	    CORNERS=$$corner VIEWS_DB=$(abspath $(HANDOFF_TOP_DB)) VIEWS_SDC=$(abspath $(HANDOFF_WORK)/views.sdc) \
	    VIEWS_DIR=$(abspath $(HANDOFF_TOP_DIR)) VIEWS_LEF= VIEWS_CLOCK_TREE=1 \
	    VIEWS_SPEF=$(abspath $(HANDOFF_TOP_SPEF))_$$corner.spef > $(HANDOFF_WORK)/jmem_views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/jmem_views_$$corner.log; exit 1; }; \
	  [ -f $(HANDOFF_TOP_DIR)/jmem_$${corner}_min.lib ] \
	    || { echo "handoff: flow/bank/views.tcl wrote no jmem_$${corner}_min.lib"; exit 1; }; \
	done
	sed -i -e '0,/^  comment *: "";/s//  comment : "generated by flow\/bank\/views.tcl (make handoff)";/' \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/jmem_$(corner).lib $(HANDOFF_TOP_DIR)/jmem_$(corner)_min.lib)
	@if $(call log_faults,$(HANDOFF_WORK)/jmem_views_*.log $(HANDOFF_WORK)/*_abstract.log) | grep -v 'sg13g2_IOPad'; then \
	  echo "handoff: the view sessions above warn"; exit 1; fi

# manifests
	python3 flow/handoff/manifest.py --level jmem_bank --dir $(HANDOFF_BANK_DIR) --report $(HANDOFF_BANK_REPORT) \
	  --layout $(HANDOFF_BANK_GDS) --layout $(HANDOFF_BANK_DB) \
	  --source jmem_bank.gds=$(HANDOFF_BANK_GDS) --source jmem_bank.lef=$(HANDOFF_BANK_VIEWS)/jmem_bank.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--source jmem_bank_$(corner).lib=$(HANDOFF_BANK_VIEWS)/jmem_bank_$(corner).lib \
	    --source jmem_bank_$(corner)_min.lib=$(HANDOFF_BANK_VIEWS)/jmem_bank_$(corner)_min.lib \
	    --source jmem_bank_$(corner).spef=$(HANDOFF_BANK_SPEF)_$(corner).spef) \
	  --source jmem_bank.v=$(HANDOFF_BANK_DB) --source jmem_bank_pg.v=$(HANDOFF_BANK_DB)
	python3 flow/handoff/manifest.py --level jmem --dir $(HANDOFF_TOP_DIR) --report $(HANDOFF_TOP_REPORT) \
	  --layout $(HANDOFF_TOP_GDS) --layout $(HANDOFF_TOP_DB) \
	  --source jmem.gds=$(HANDOFF_TOP_GDS) --source jmem.lef=$(HANDOFF_TOP_DB) \
	  $(foreach corner,$(HANDOFF_CORNERS),--source jmem_$(corner).lib=$(HANDOFF_TOP_DB) --source jmem_$(corner)_min.lib=$(HANDOFF_TOP_DB) \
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

# SPEF on each level's netlist
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_session,jmem_spef_$(corner),HANDOFF_LEVEL=jmem HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBS_$(corner)) $(HANDOFF_BANK_DIR)/jmem_bank_$(corner).lib" \
	    HANDOFF_NETLISTS=$(HANDOFF_TOP_DIR)/jmem.v HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/jmem_$(corner).spef \
	    HANDOFF_SAMPLE=$(HANDOFF_CHECK)/jmem_$(corner).sample $(HANDOFF_STA) flow/handoff/check_spef.tcl); \
	  $(call handoff_session,jmem_bank_spef_$(corner),HANDOFF_LEVEL=jmem_bank HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBERTY="$(HANDOFF_BANK_LIBS_$(corner))" HANDOFF_NETLISTS=$(HANDOFF_BANK_DIR)/jmem_bank.v \
	    HANDOFF_SPEF=$(HANDOFF_BANK_DIR)/jmem_bank_$(corner).spef HANDOFF_SAMPLE=$(HANDOFF_CHECK)/jmem_bank_$(corner).sample \
	    $(HANDOFF_STA) flow/handoff/check_spef.tcl);)

# ports of each level, mode and corner, flat and from the views, several sessions at once
# The flat sessions also check the partition's SPEF at its four instances of the top.
	@$(call handoff_session,min_view,HANDOFF_WORK=$(HANDOFF_CHECK) $(HANDOFF_STA) flow/handoff/check_min_view.tcl)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MK) -j $(HANDOFF_PORT_JOBS) handoff-ports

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

# port sessions, one flat and one from the views for each level, mode and corner
HANDOFF_PORT_JOBS ?= $(HANDOFF_THREADS)
HANDOFF_PORT_STA = $(HANDOFF_TASKSET) sta -no_splash -no_init -threads 1 -exit
HANDOFF_FLAT_LIBS_jmem = $(HANDOFF_TOP_LIBS_$(1)) $(call handoff_sram_lib,$(1),RM_IHPSG13_1P_512x64_c2_bm_bist)
HANDOFF_FLAT_LIBS_jmem_bank = $(HANDOFF_BANK_LIBS_$(1))
HANDOFF_FLAT_FILES_jmem = HANDOFF_NETLISTS="$(HANDOFF_BANK_DIR)/jmem_bank.v $(HANDOFF_TOP_DIR)/jmem.v" \
  HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/jmem_$(1).spef HANDOFF_PATH_SPEF=$(HANDOFF_BANK_DIR)/jmem_bank_$(1).spef \
  HANDOFF_PATH_CELL=jmem_bank
HANDOFF_FLAT_FILES_jmem_bank = HANDOFF_NETLISTS=$(HANDOFF_BANK_DIR)/jmem_bank.v HANDOFF_SPEF=$(HANDOFF_BANK_DIR)/jmem_bank_$(1).spef

# handoff_ports_rules LEVEL, MODE, CORNER
define handoff_ports_rules
$(HANDOFF_CHECK)/ports_flat_$(1)_$(2)_$(3).rc:
	@$$(call handoff_session,ports_flat_$(1)_$(2)_$(3),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LIBERTY="$$(call HANDOFF_FLAT_LIBS_$(1),$(3))" $$(call HANDOFF_FLAT_FILES_$(1),$(3)) \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc HANDOFF_PORTS=$(HANDOFF_CHECK)/ports_flat_$(1)_$(2)_$(3).ports \
	  HANDOFF_PARENT_SDC=$(HANDOFF_CHECK)/ports_flat_$(1)_$(2)_$(3).sdc $$(HANDOFF_PORT_STA) flow/handoff/check_spef.tcl)
$(HANDOFF_CHECK)/ports_model_$(1)_$(2)_$(3).rc: $(HANDOFF_CHECK)/ports_flat_$(1)_$(2)_$(3).rc
	@$$(call handoff_session,ports_model_$(1)_$(2)_$(3),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_WORK=$(HANDOFF_CHECK) HANDOFF_PINS=$(HANDOFF_CHECK)/$(1).pins HANDOFF_CELL_LIBERTY=$$(call handoff_cell_lib,$(3)) \
	  HANDOFF_VIEW=$(HANDOFF_OUT)/$(1)/$(1)_$(3).lib HANDOFF_PARENT_SDC=$(HANDOFF_CHECK)/ports_flat_$(1)_$(2)_$(3).sdc \
	  HANDOFF_PORTS=$(HANDOFF_CHECK)/ports_model_$(1)_$(2)_$(3).ports $$(HANDOFF_PORT_STA) flow/handoff/ports_model.tcl)
handoff-ports: $(HANDOFF_CHECK)/ports_model_$(1)_$(2)_$(3).rc
endef
.PHONY: handoff-ports
$(foreach level,jmem jmem_bank,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_ports_rules,$(level),$(mode),$(corner))))))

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
# corner (the slow file under the fast name), a top Liberty view without a pin and a top
# view with one clock-to-output arc 50 ps fast, and name each of them
# The fast arc is nbr_valid's at fast, where the view is closest to flat (22 ps below it
# in setup), so that 50 ps make it optimistic by more than the judge's 10 ps.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PIN = nbr_valid
check-handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/out
	cp -rs $(abspath $(HANDOFF_TOP_DIR)) $(abspath $(HANDOFF_BANK_DIR)) $(HANDOFF_BAD)/out/
	rm $(HANDOFF_BAD)/out/jmem/jmem.lef $(HANDOFF_BAD)/out/jmem/jmem_typ.lib $(HANDOFF_BAD)/out/jmem/jmem_fast.lib \
	  $(HANDOFF_BAD)/out/jmem_bank/jmem_bank_fast.spef
	awk '/^  PIN nbr_valid$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$3 -= 10; $$5 -= 10; moved = 1 } \
	  /^  END nbr_valid$$/ { pin = 0 } { print }' $(HANDOFF_TOP_DIR)/jmem.lef > $(HANDOFF_BAD)/out/jmem/jmem.lef
	cp $(HANDOFF_BANK_DIR)/jmem_bank_slow.spef $(HANDOFF_BAD)/out/jmem_bank/jmem_bank_fast.spef
	awk '/^ *pin\("rec_ready"\) \{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	  if (depth == 0) skip = 0; next } { print }' $(HANDOFF_TOP_DIR)/jmem_typ.lib > $(HANDOFF_BAD)/out/jmem/jmem_typ.lib
	python3 flow/handoff/faster_arc.py --lib $(HANDOFF_TOP_DIR)/jmem_fast.lib --out $(HANDOFF_BAD)/out/jmem/jmem_fast.lib \
	  --pin $(HANDOFF_BAD_PIN) --by 0.050
	@for file in jmem/jmem.lef jmem/jmem_typ.lib jmem/jmem_fast.lib; do \
	  ! cmp -s $(HANDOFF_OUT)/$$file $(HANDOFF_BAD)/out/$$file || { echo "check-handoff-bad: the faulty $$file equals its source"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MK) check-handoff HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check-handoff-bad: the check passed a faulty handoff"; exit 1; fi
	@for fault in 'jmem: pin nbr_valid differs from the database' \
	    'jmem_bank fast SPEF: wire capacitance 1.120 of typ' 'jmem: .*jmem_typ.lib lacks pin rec_ready' \
	    'jmem func fast east_outputs $(HANDOFF_BAD_PIN): setup slack from the view optimistic'; do \
	  grep -q "^HANDOFF FAIL: $$fault" $(HANDOFF_BAD)/work/check/summary.txt \
	    || { echo "check-handoff-bad: no failure names '$$fault'"; exit 1; }; \
	done
	@grep '^HANDOFF FAIL' $(HANDOFF_BAD)/work/check/summary.txt
	@echo "check-handoff-bad: the check failed on every fault"

endif
