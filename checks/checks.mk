# flat timing, clock tree, electromigration and top floorplan
.PHONY: check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad
.PHONY: check-sta-inputs checks-always

STA_OUT ?= build/checks/sta
STA_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Each level's netlist and SPEF come from its sign-off run, which writes the netlist from
# the final database with every cell. The flow's final netlist leaves out the antenna
# diodes, so the top's SPEF annotates about 460 nets across the partition pins only in
# part. FLAT_FROM=flow reads the flow's files.
FLAT_FROM ?= signoff
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= build/signoff/jmem/layout/final.v
FLAT_BANK_NETLIST ?= build/signoff/jmem_bank/layout/final.v
FLAT_TOP_SPEF_slow ?= build/signoff/jmem/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= build/signoff/jmem/parasitics/fast_1p32V_m40C.spef
FLAT_BANK_SPEF_slow ?= build/signoff/jmem_bank/parasitics/slow_1p08V_125C.spef
FLAT_BANK_SPEF_fast ?= build/signoff/jmem_bank/parasitics/fast_1p32V_m40C.spef
endif

FLAT_TOP_NETLIST ?= build/jmem/final.v
FLAT_BANK_NETLIST ?= build/jmem_bank/final.v
FLAT_TOP_SPEF_slow ?= build/jmem/final_slow.spef
FLAT_TOP_SPEF_fast ?= build/jmem/final_fast.spef
FLAT_BANK_SPEF_slow ?= build/jmem_bank/final_slow.spef
FLAT_BANK_SPEF_fast ?= build/jmem_bank/final_fast.spef
FLAT_SDC_func ?= constraints/jmem_func.sdc
FLAT_SDC_shift ?= constraints/jmem_shift.sdc
FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast
FLAT_CLOCK_CORNERS ?= slow fast
FLAT_UNANNOTATED_MAX ?= 10
FLAT_SIGNOFF_REPORTS ?= build/signoff/jmem_bank/report.json build/signoff/jmem/report.json
CLOCK_INSERTION_MAX := 5.1
CLOCK_SKEW_MAX := 0.7

# The standard cells are timed with the flow's Liberty, which sign-off reads too
# (revision 0.1.3), so that the flat figures stand beside the per-level ones. The kit's
# libs.ref holds a later revision (0.1.4): FLAT_CELL_LIBS=$(STA_LIBRARIES)/sg13g2_stdcell/lib
# times the design on that one. The SRAM views are the kit's own, since the platform's
# give A_DOUT a wrong capacitance unit.
FLAT_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_LIBERTY_slow := $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(STA_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(STA_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBERTY_fast := $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(STA_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(STA_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

checks-always:

# one sta session per mode and corner; the judges read its log
$(STA_OUT)/%.log: checks-always
	@mkdir -p $(STA_OUT)
	@echo "flat session $* in $(STA_OUT)"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(STA_OUT)/$* \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))) \
	FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(word 2,$(subst _, ,$*))) \
	FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) \
	FLAT_LIBERTY="$(FLAT_LIBERTY_$(word 2,$(subst _, ,$*)))" \
	sta -no_splash -threads 2 -exit checks/sta/flat_session.tcl > $@ 2>&1 || true

check-flat-timing: $(addprefix $(STA_OUT)/,$(addsuffix .log,$(FLAT_SESSIONS)))
	@tclsh checks/sta/judge_timing.tcl $(STA_OUT) $(FLAT_UNANNOTATED_MAX) "$(FLAT_SESSIONS)" \
	  "$(FLAT_SIGNOFF_REPORTS)" | tee $(STA_OUT)/timing_summary.txt; exit $${PIPESTATUS[0]}

check-clock-tree: $(addprefix $(STA_OUT)/func_,$(addsuffix .log,$(FLAT_CLOCK_CORNERS)))
	@tclsh checks/sta/judge_clock.tcl $(STA_OUT) "$(FLAT_CLOCK_CORNERS)" $(CLOCK_INSERTION_MAX) \
	  $(CLOCK_SKEW_MAX) | tee $(STA_OUT)/clock_summary.txt; exit $${PIPESTATUS[0]}

# the same sessions on the kit's own standard-cell Liberty (revision 0.1.4)
.PHONY: check-flat-timing-kit
check-flat-timing-kit:
	@$(MAKE) --no-print-directory check-flat-timing STA_OUT=build/checks/sta_kit_libs \
	  FLAT_CELL_LIBS=$(STA_LIBRARIES)/sg13g2_stdcell/lib

# bad input: a core clock of 2 ns
check-flat-timing-bad:
	@mkdir -p build/checks/sta_bad
	sed 's/-period 8.47/-period 2.0/' $(FLAT_SDC_func) > build/checks/sta_bad/jmem_func_2ns.sdc
	@if $(MAKE) --no-print-directory check-flat-timing STA_OUT=build/checks/sta_bad \
	    FLAT_SESSIONS=func_slow FLAT_SDC_func=build/checks/sta_bad/jmem_func_2ns.sdc \
	    > build/checks/sta_bad/check.log 2>&1; then \
	  echo "check-flat-timing passed with a 2 ns clock"; exit 1; \
	fi; \
	grep -q 'FLAT TIMING FAIL: func_slow: setup slack' build/checks/sta_bad/check.log || \
	  { echo "check-flat-timing failed, but not on setup slack"; tail -5 build/checks/sta_bad/check.log; exit 1; }; \
	grep 'FLAT TIMING FAIL' build/checks/sta_bad/check.log; \
	echo "check-flat-timing-bad: the check fails on a 2 ns clock, as it must"

# bad input: u_bank1's clock pin behind four delay cells
check-clock-tree-bad:
	@mkdir -p build/checks/sta_bad_clock
	tclsh checks/sta/delay_bank_clock.tcl $(FLAT_TOP_NETLIST) build/checks/sta_bad_clock/jmem.v u_bank1 4
	@if $(MAKE) --no-print-directory check-clock-tree STA_OUT=build/checks/sta_bad_clock \
	    FLAT_CLOCK_CORNERS=slow FLAT_TOP_NETLIST=build/checks/sta_bad_clock/jmem.v \
	    > build/checks/sta_bad_clock/check.log 2>&1; then \
	  echo "check-clock-tree passed with a delayed partition clock"; exit 1; \
	fi; \
	grep -q 'CLOCK TREE FAIL: slow: \(insertion\|skew\)' build/checks/sta_bad_clock/check.log || \
	  { echo "check-clock-tree failed, but not on insertion or skew"; tail -5 build/checks/sta_bad_clock/check.log; exit 1; }; \
	grep 'CLOCK TREE FAIL' build/checks/sta_bad_clock/check.log; \
	echo "check-clock-tree-bad: the check fails on a delayed partition clock, as it must"

# netlists and placement-estimated parasitics of the databases before routing
STA_INPUT_BANK_DB ?= build/jmem_bank/cts.odb
STA_INPUT_TOP_DB ?= build/jmem/placed.odb
check-sta-inputs:
	@mkdir -p build/checks/sta_inputs
	EXPORT_DB=$(STA_INPUT_BANK_DB) EXPORT_NETLIST=build/checks/sta_inputs/jmem_bank.v \
	  EXPORT_SPEF=build/checks/sta_inputs/jmem_bank.spef EXPORT_LIBERTY="$(FLAT_LIBERTY_slow)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -threads 2 -exit checks/sta/export_level.tcl
	EXPORT_DB=$(STA_INPUT_TOP_DB) EXPORT_NETLIST=build/checks/sta_inputs/jmem.v \
	  EXPORT_SPEF=build/checks/sta_inputs/jmem.spef \
	  EXPORT_LIBERTY="$(FLAT_LIBERTY_slow) build/jmem_bank/views/jmem_bank_slow.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -threads 2 -exit checks/sta/export_level.tcl

# electromigration on the solver's current files of each level's sign-off run
.PHONY: check-em check-em-bad
EM_TECH_LEF ?= $(STA_LIBRARIES)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_BANK_DB ?= build/jmem_bank/final.odb
EM_TOP_DB ?= build/jmem/final.odb
EM_BANK_CURRENTS ?= build/signoff/jmem_bank/ir
EM_TOP_CURRENTS ?= build/signoff/jmem/ir
EM_LEVELS ?= jmem_bank jmem
EM_OUT ?= build/checks/em
EM_LOAD := 1.25
EM_SHARE := 0.70

check-em:
	@mkdir -p $(EM_OUT)
	@failed=0; for level in $(EM_LEVELS); do \
	  case $$level in jmem_bank) db=$(EM_BANK_DB); currents=$(EM_BANK_CURRENTS);; \
	    *) db=$(EM_TOP_DB); currents=$(EM_TOP_CURRENTS);; esac; \
	  EM_LEVEL=$$level EM_LOAD=$(EM_LOAD) EM_SHARE=$(EM_SHARE) EM_DB=$$db EM_CURRENTS=$$currents \
	  EM_TECH_LEF=$(EM_TECH_LEF) openroad -no_splash -threads 1 -exit checks/em/em_check.tcl \
	    > $(EM_OUT)/$$level.log 2>&1 || failed=1; \
	  grep -E "^(EM FAIL|em |level |$$level |check-em)" $(EM_OUT)/$$level.log || \
	    { echo "EM FAIL: $$level: no result, see $(EM_OUT)/$$level.log"; failed=1; }; \
	done; exit $$failed

# bad input: the partition's VDD currents a hundred times over, and a VSS via line at
# the die's corner, where no via stands
check-em-bad:
	@rm -rf build/checks/em_bad && mkdir -p build/checks/em_bad/currents
	cp $(EM_BANK_CURRENTS)/*.current.csv build/checks/em_bad/currents/
	awk -F, -v OFS=, 'NR > 1 { $$7 = sprintf("%.4e", $$7 * 100) } { print }' \
	  $(EM_BANK_CURRENTS)/VDD.current.csv > build/checks/em_bad/currents/VDD.current.csv
	echo 'Metal4,1.0000,1.0000,Metal5,1.0000,1.0000,1.000e-06' >> build/checks/em_bad/currents/VSS.current.csv
	@if $(MAKE) --no-print-directory check-em EM_LEVELS=jmem_bank EM_OUT=build/checks/em_bad \
	    EM_BANK_CURRENTS=build/checks/em_bad/currents > build/checks/em_bad/check.log 2>&1; then \
	  echo "check-em passed with the VDD currents a hundred times over"; exit 1; \
	fi; \
	grep -q 'EM FAIL: jmem_bank: VDD .* above 70% of the limit' build/checks/em_bad/check.log || \
	  { echo "check-em failed, but not on a current density"; tail -5 build/checks/em_bad/check.log; exit 1; }; \
	grep -q 'EM FAIL: jmem_bank: no Via4 via or limit for line .*Metal4,1.0000,1.0000' build/checks/em_bad/check.log || \
	  { echo "check-em failed, but not on the via line without a via"; exit 1; }; \
	grep 'EM FAIL' build/checks/em_bad/check.log; \
	echo "check-em-bad: the check fails on currents a hundred times over and on a via line without a via, as it must"

# top floorplan: aspect, partition places, channels, partition utilization
.PHONY: check-floorplan-top check-floorplan-top-bad
FLOORPLAN_TOP_DB ?= build/jmem/final.odb
FLOORPLAN_BANK_DB ?= build/jmem_bank/final.odb
FLOORPLAN_OUT ?= build/checks/floorplan
FLOORPLAN_WEST_CHANNEL := $(shell sed -n 's/^export WEST_CHANNEL = //p' flow/top/config.mk)
FLOORPLAN_CENTRE_CHANNEL := $(shell sed -n 's/^export CENTRE_CHANNEL = //p' flow/top/config.mk)

check-floorplan-top:
	@mkdir -p $(FLOORPLAN_OUT)
	@FLOORPLAN_TOP_DB=$(FLOORPLAN_TOP_DB) FLOORPLAN_BANK_DB=$(FLOORPLAN_BANK_DB) \
	  FLOORPLAN_WEST_CHANNEL="$(FLOORPLAN_WEST_CHANNEL)" FLOORPLAN_CENTRE_CHANNEL="$(FLOORPLAN_CENTRE_CHANNEL)" \
	  openroad -no_splash -threads 1 -exit checks/floorplan/check_top.tcl > $(FLOORPLAN_OUT)/check.log 2>&1; \
	  status=$$?; grep -E '^(FLOORPLAN TOP FAIL|floorplan top ok|check-floorplan-top)' $(FLOORPLAN_OUT)/check.log || \
	  { echo "FLOORPLAN TOP FAIL: no result, see $(FLOORPLAN_OUT)/check.log"; exit 1; }; exit $$status

# bad input: the northeast partition 20 um further east
check-floorplan-top-bad:
	@mkdir -p build/checks/floorplan_bad
	MOVE_DB=$(FLOORPLAN_TOP_DB) MOVE_INSTANCE=u_bank1 MOVE_X=20 MOVE_OUT=build/checks/floorplan_bad/moved.odb \
	  openroad -no_splash -threads 1 -exit checks/floorplan/move_bank.tcl > build/checks/floorplan_bad/move.log 2>&1
	@if $(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_OUT=build/checks/floorplan_bad \
	    FLOORPLAN_TOP_DB=build/checks/floorplan_bad/moved.odb > build/checks/floorplan_bad/check_bad.log 2>&1; then \
	  echo "check-floorplan-top passed with a partition moved"; exit 1; \
	fi; \
	grep -q 'FLOORPLAN TOP FAIL: u_bank1 .*expected' build/checks/floorplan_bad/check_bad.log && \
	grep -q 'FLOORPLAN TOP FAIL: channel between NW and NE' build/checks/floorplan_bad/check_bad.log || \
	  { echo "check-floorplan-top failed, but not on the moved partition"; tail -5 build/checks/floorplan_bad/check_bad.log; exit 1; }; \
	grep 'FLOORPLAN TOP FAIL' build/checks/floorplan_bad/check_bad.log; \
	echo "check-floorplan-top-bad: the check fails on a moved partition, as it must"

# scan shift and four-state reset checks
.PHONY: check-scan check-scan-bank check-scan-top check-scan-bad check-scan-netlists
.PHONY: check-xprop check-xprop-rtl check-xprop-final check-xprop-bad

SCAN_OUT ?= build/checks/scan
SCAN_BANK_NETLIST ?= build/jmem_bank/final.v
SCAN_TOP_NETLIST ?= build/jmem/final.v
XPROP_OUT ?= build/checks/xprop
XPROP_TOP_NETLIST ?= build/jmem/synth.v
XPROP_BANK_NETLIST ?= build/jmem_bank/synth.v

check-scan: check-scan-bank check-scan-top

check-scan-bank:
	checks/scan/run_scan.sh $(SCAN_OUT)/bank $(SCAN_BANK_NETLIST)

check-scan-top:
	checks/scan/run_scan.sh $(SCAN_OUT)/top $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST)

check-scan-bad:
	checks/scan/run_scan_bad.sh $(SCAN_OUT)_bad $(SCAN_BANK_NETLIST)

# stitched netlists of the databases before routing, for runs ahead of the final ones
SCAN_BANK_DB ?= build/jmem_bank/cts.odb
SCAN_TOP_DB ?= build/jmem/placed.odb
check-scan-netlists:
	@mkdir -p $(SCAN_OUT)_netlists
	SCAN_DB=$(SCAN_BANK_DB) SCAN_NETLIST=$(SCAN_OUT)_netlists/jmem_bank.v \
	  openroad -exit -no_init -threads 1 checks/scan/write_netlist.tcl > $(SCAN_OUT)_netlists/jmem_bank.log 2>&1
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_OUT)_netlists/jmem.v \
	  openroad -exit -no_init -threads 1 checks/scan/write_netlist.tcl > $(SCAN_OUT)_netlists/jmem.log 2>&1

check-xprop:
	checks/xprop/run_xprop.sh $(XPROP_OUT) $(XPROP_TOP_NETLIST) $(XPROP_BANK_NETLIST)

check-xprop-rtl:
	checks/xprop/run_xprop.sh $(XPROP_OUT)_rtl --rtl rtl

# the final netlists with their clock trees, hold cells and scan
check-xprop-final:
	checks/xprop/run_xprop.sh $(XPROP_OUT)_final $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

check-xprop-bad:
	checks/xprop/run_xprop_bad.sh $(XPROP_OUT)_bad $(XPROP_TOP_NETLIST) $(XPROP_BANK_NETLIST)
