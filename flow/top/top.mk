TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/jmem
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/jmem/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/jmem/base
TOP_EARLY_DB ?= $(TOP_BUILD)/synth.v

# The top is built on the routed partition's abstract and views, since sign-off holds
# the layout to the LEF that it names. CI synthesizes the top on the placed
# partition's views (TOP_BANK_VIEWS=build/jmem_bank/views).
TOP_BANK_VIEWS ?= build/jmem_bank/views_final
TOP_ORFS = $(call orfs_make,$(TOP_WORK),$(TOP_CONFIG)) BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS))
TOP_BANK_FILES := $(TOP_BANK_VIEWS)/jmem_bank.lef $(TOP_BANK_VIEWS)/jmem_bank_repair.lef $(foreach corner,slow typ fast,$(TOP_BANK_VIEWS)/jmem_bank_$(corner).lib)

TOP_RTL := design.json $(filter-out rtl/jmem_bank.v rtl/jmem_sram_512x64.v rtl/bank_%,\
  $(call design_files,design.json))
TOP_FLOORPLAN_HOOKS := flow/top/plan.tcl flow/top/pins.tcl flow/top/scan_flops.tcl flow/top/macros.tcl \
  flow/top/pdn.tcl flow/top/pdn_vias.tcl flow/common/scan.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl
TOP_PLACE_HOOKS := flow/top/plan.tcl flow/top/scan_chains.tcl flow/top/trunk.tcl flow/top/rescue.tcl \
  flow/common/spare_cells.tcl flow/common/scan.tcl flow/common/ties.tcl flow/common/tie_merge.tcl flow/common/tie_place.tcl

.PHONY: top-synth top-floorplan top-place top-early top-picture top-clean

top-synth:
	@for view in $(TOP_BANK_FILES); do \
	  [ -f $$view ] || { echo "top-synth: $$view is missing; make bank-views-final writes it"; exit 1; }; \
	done
	$(call keyed_stage,$(TOP_BUILD)/synth.key,synth,$(TOP_CONFIG), \
	  $(TOP_RTL) constraints/jmem_func.sdc flow/top/flow.sdc $(TOP_BANK_FILES), \
	  $(TOP_BUILD)/synth.v $(TOP_BUILD)/synth.odb, \
	  rm -rf $(TOP_RESULTS); \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth; \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v; \
	  cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb; \
	  cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth_stat.txt)

top-floorplan: top-synth
	$(call keyed_stage,$(TOP_BUILD)/floorplan.key,floorplan,$(TOP_CONFIG), \
	  $(TOP_BUILD)/synth.key $(TOP_FLOORPLAN_HOOKS), \
	  $(TOP_BUILD)/floorplan.odb, \
	  $(TOP_ORFS) do-floorplan; \
	  cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb; \
	  cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc)

# The flow's optional repair after placement (do-3_6_place_repair_timing) is left out.
# It repairs hold on ideal clocks, where the partition's view gives its outputs a clock
# to output of -0.49 ns at the fast corner, so it put 2,165 delay cells on paths from the
# partitions (1,458 endpoints, 2,145 of the cells in the reorder buffer) that hold
# +0.85 ns without them once the tree is built, and they cost those paths 3.4 ns at the
# slow corner. Setup and hold are repaired after the tree (cts.tcl). TOP_PLACE_STEPS is
# part of the stage's key.
TOP_PLACE_STEPS ?= do-place
top-place: top-floorplan
	@mkdir -p $(TOP_BUILD); echo "$(TOP_PLACE_STEPS)" > $(TOP_BUILD)/place_steps.txt
	$(call keyed_stage,$(TOP_BUILD)/place.key,place,$(TOP_CONFIG), \
	  $(TOP_BUILD)/floorplan.key $(TOP_PLACE_HOOKS) $(TOP_BUILD)/place_steps.txt, \
	  $(TOP_BUILD)/placed.odb $(TOP_BUILD)/spare_cells.txt, \
	  $(TOP_ORFS) $(TOP_PLACE_STEPS); \
	  cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb; \
	  cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc; \
	  cp $(TOP_REPORTS)/spare_cells.txt $(TOP_BUILD)/spare_cells.txt)

# constraints and taps of the placed top
top-early: top-place
	$(SIGNOFF) run signoff/jmem.toml --early $(TOP_BUILD)/placed.odb

top-clean:
	rm -rf $(TOP_BUILD)

# layout picture of the placed top, instances coloured by unit
top-picture: top-place
	PICTURE_DB=$(TOP_BUILD)/placed.odb PICTURE_BOXES=$(TOP_BUILD)/placed_boxes.txt \
	  openroad -no_init -exit flow/top/picture.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/placed_boxes.txt $(TOP_BUILD)/placed.png

# clock tree to GDS
# TOP_BANK_INSERTION gives the partition's insertion to its registers, early and late by
# corner, from the routed partition on its extracted parasitics (make bank-final-clock).
TOP_PNR_VIEWS ?= $(TOP_BANK_VIEWS)
TOP_BANK_INSERTION ?= slow 1.745 2.388 fast 0.760 1.011
TOP_BANK_GDS ?= build/jmem_bank/final.gds
TOP_CPUS ?= 7-14
TOP_PNR_FILES := $(TOP_PNR_VIEWS)/jmem_bank.lef $(TOP_PNR_VIEWS)/jmem_bank_repair.lef $(foreach corner,slow typ fast,$(TOP_PNR_VIEWS)/jmem_bank_$(corner).lib \
  $(TOP_PNR_VIEWS)/jmem_bank_$(corner)_min.lib)
TOP_CTS_SDC := flow/top/flow_cts.sdc
TOP_PNR = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) NUM_CORES=8 \
  BANK_VIEWS=$(abspath $(TOP_PNR_VIEWS)) TOP_CTS_SDC=$(abspath $(TOP_CTS_SDC)) \
  TOP_BANK_INSERTION="$(TOP_BANK_INSERTION)"
TOP_RC := flow/top/set_rc.tcl flow/top/rc.tcl
TOP_CTS_HOOKS := flow/top/cts_pre.tcl flow/top/bank_min_views.tcl flow/top/cts.tcl flow/top/clock_arrival.tcl flow/top/plan.tcl \
  $(TOP_CTS_SDC) flow/top/flow.sdc constraints/jmem_func.sdc $(TOP_RC)

.PHONY: top-cts top-cts-report top-hold top-grt top-route top-eco top-final top-gds top-routed-picture

top-cts: top-place
	@for view in $(TOP_PNR_FILES); do \
	  [ -f $$view ] || { echo "top-cts: $$view is missing"; exit 1; }; \
	done
	@echo "$(TOP_BANK_INSERTION)" > $(TOP_BUILD)/bank_insertion.txt
	$(call keyed_stage,$(TOP_BUILD)/cts.key,cts,$(TOP_CONFIG), \
	  $(TOP_BUILD)/place.key $(TOP_CTS_HOOKS) $(TOP_PNR_FILES) $(TOP_BUILD)/bank_insertion.txt, \
	  $(TOP_BUILD)/cts.odb, \
	  cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb; \
	  cp $(TOP_BUILD)/placed.sdc $(TOP_RESULTS)/3_place.sdc; \
	  $(TOP_PNR) do-cts; \
	  cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb; \
	  cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc)

# insertion by sink group and corner, slack and limits of the built tree
top-cts-report: top-cts
	$(TOP_PNR) run RUN_SCRIPT=$(abspath flow/top/cts_report.tcl) RUN_LOG_NAME_STEM=cts_report \
	  CTS_DB=$(abspath $(TOP_BUILD)/cts.odb) > $(TOP_BUILD)/cts_report.rpt 2>&1
	grep -E '^(arrival|insertion|summary)' $(TOP_BUILD)/cts_report.rpt

# hold on the sign-off SDCs before global routing, one mode and one corner a session
# (hold.tcl): hold between clk and aclk, and the shift mode's input holds, which the
# tree's repair on the flow's SDC does not see. Placement parasitics; the margin covers
# what routing adds or takes.
TOP_HOLD_MARGIN ?= 0.1
TOP_HOLD_SESSIONS := func:fast shift:fast func:slow shift:slow
top-hold: top-cts
	@echo "$(TOP_HOLD_MARGIN) $(TOP_HOLD_SESSIONS)" > $(TOP_BUILD)/hold_args.txt
	$(call keyed_stage,$(TOP_BUILD)/hold.key,cts,$(TOP_CONFIG), \
	  $(TOP_BUILD)/cts.key flow/top/hold.tcl flow/top/bank_min_views.tcl constraints/jmem_func.sdc constraints/jmem_shift.sdc \
	  $(TOP_BUILD)/hold_args.txt $(TOP_RC), \
	  $(TOP_BUILD)/hold.odb, \
	  rm -rf $(TOP_BUILD)/hold; mkdir -p $(TOP_BUILD)/hold; \
	  cp $(TOP_BUILD)/cts.odb $(TOP_BUILD)/hold/hold_0.odb; \
	  step=0; \
	  for session in $(TOP_HOLD_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    $(TOP_PNR) run RUN_SCRIPT=$(abspath flow/top/hold.tcl) \
	      RUN_LOG_NAME_STEM=hold_$${mode}_$$corner CORNERS=$$corner \
	      HOLD_SOURCE_DB=$(abspath $(TOP_BUILD))/hold/hold_$$step.odb HOLD_DB=$(abspath $(TOP_BUILD))/hold/hold_$$((step + 1)).odb \
	      HOLD_SDC=$(abspath constraints/jmem_$$mode.sdc) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	      > $(TOP_BUILD)/hold/hold_$$((step + 1)).log 2>&1 \
	      || { tail -20 $(TOP_BUILD)/hold/hold_$$((step + 1)).log; exit 1; }; \
	    step=$$((step + 1)); \
	  done; \
	  cp $(TOP_BUILD)/hold/hold_$$step.odb $(TOP_BUILD)/hold.odb)
	grep -h -E 'FLW-09(77|78|79)|RSZ-00(32|46|60|64)' $(TOP_BUILD)/hold/hold_*.log

# TOP_GRT_SETUP_MARGIN is the setup margin of the repair after global routing
# (global_route.tcl) and part of the stage's key. On the fitted wire RC, a margin of
# 0.2 ns left the repair at +0.037 ns on its estimate and the routed top at +0.123 ns
# (func slow, the flow's final timing); 0.5 ns left +0.311 and +0.506 ns.
TOP_GRT_SETUP_MARGIN ?= 0.5
top-grt: top-hold
	@echo "$(TOP_GRT_SETUP_MARGIN)" > $(TOP_BUILD)/grt_args.txt
	$(call keyed_stage,$(TOP_BUILD)/grt.key,grt,$(TOP_CONFIG), \
	  $(TOP_BUILD)/hold.key flow/top/global_route.tcl $(TOP_RC) $(TOP_BUILD)/grt_args.txt, \
	  $(TOP_BUILD)/grt.odb, \
	  cp $(TOP_BUILD)/hold.odb $(TOP_RESULTS)/4_cts.odb; \
	  cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc; \
	  $(TOP_PNR) TOP_GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) do-5_1_grt; \
	  cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/grt.odb; \
	  cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt.sdc; \
	  cp $(TOP_REPORTS)/congestion.rpt $(TOP_BUILD)/grt_congestion.rpt 2>/dev/null || true)

# wire RC of the estimates after the tree (set_rc.tcl), fitted to the sign-off
# extraction of a routed top: writes flow/top/rc.tcl, which is committed. It is run by
# hand on a routed top and its sign-off run, not as part of the build.
RC_FIT_DB ?= $(TOP_BUILD)/final.odb
RC_FIT_SPEF ?= $(SIGNOFF_OUT)/jmem/parasitics/typ_1p20V_25C.spef
.PHONY: top-rc-fit
top-rc-fit:
	RC_DB=$(RC_FIT_DB) RC_LENGTHS=$(TOP_BUILD)/rc_lengths.txt openroad -no_init -exit flow/top/rc_lengths.tcl \
	  > $(TOP_BUILD)/rc_lengths.log 2>&1 || { tail -5 $(TOP_BUILD)/rc_lengths.log; exit 1; }
	$(PYTHON_EXE) flow/top/rc_fit.py $(TOP_BUILD)/rc_lengths.txt $(RC_FIT_SPEF) flow/top/rc.tcl

# TOP_ROUTE_ARGS passes settings to the detailed router (for example
# DETAILED_ROUTE_END_ITERATION) and is part of the stage's key.
TOP_ROUTE_ARGS ?=
top-route: top-grt
	@echo "$(TOP_ROUTE_ARGS)" > $(TOP_BUILD)/route_args.txt
	$(call keyed_stage,$(TOP_BUILD)/route.key,route,$(TOP_CONFIG), \
	  $(TOP_BUILD)/grt.key flow/top/detail_route.tcl $(TOP_BUILD)/route_args.txt, \
	  $(TOP_BUILD)/route.odb, \
	  cp $(TOP_BUILD)/grt.odb $(TOP_RESULTS)/5_1_grt.odb; \
	  cp $(TOP_BUILD)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc; \
	  $(TOP_PNR) $(TOP_ROUTE_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/route.odb; \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc)

# timing ECO on the routed layout
# Sessions named in TOP_ECO_SETUP_SESSIONS repair setup first, one mode and one corner a
# session, on the sign-off SDCs. The next session repairs hold, then setup, at both
# corners on the flow's SDC. Sessions named in TOP_ECO_HOLD_SESSIONS then repair hold one
# mode and one corner a session, on the sign-off SDCs. Each session extracts the layout, legalizes new and resized cells,
# and routes their nets again. These stages time the partitions on their routed views.
# The hold repair before global routing works on placement parasitics. On be69fbb it
# left +0.109 ns there, and the extracted top held +0.012 ns on a scan path from u_rec_in
# into the reorder buffer, which has no logic and rests on the 0.25 ns by which the
# capture register's clock follows the launch register's. The ECO repairs every path on
# the extracted layout to 0.08 ns, which also covers the kit's later Liberty revision
# (0.1.4), 0.028 ns slower on that path.
TOP_ECO_HOLD_MARGIN ?= 0.08
# Setup is repaired to 0.4 ns on the extracted layout. The partitions' views of the
# never-optimistic kind moved the timing-driven placement, and a top placed on them held
# only +0.181 ns at the slow corner (a reorder-buffer read select through six buf_1),
# against +0.371 ns at release 1.0.
TOP_ECO_SETUP_MARGIN ?= 0.4
TOP_ECO_HOLD_SESSIONS ?= func:fast shift:fast
# Register inputs reached straight from a port are held to 0.13 ns in the hold sessions,
# by a delay cell at the register pin, since flat timing reads those paths tighter
# (eco_session.tcl).
TOP_ECO_PORT_HOLD_MARGIN ?= 0.13
# No setup session runs by default. Once sign-off times scan_en, the shift setup figure
# is set by the scan enable's own paths (about +14 ns at the slow corner), which a shift
# session leaves alone, so a session cannot raise it. On the routed top of fb6530e the
# shift session at the slow corner stopped with RSZ-0074 (no global route to one of two
# pins of u_axil/_337_) while rebuffering. Each entry is mode:corner:margin; shift:slow:20.6
# sized the nbr_data output paths of the east skid buffer up by about 0.4 ns on earlier
# layouts (runs/shift_setup.rst).
TOP_ECO_SETUP_SESSIONS ?=
TOP_ECO_ROUTE_PASSES ?= 8
TOP_FINAL_VIEWS ?= build/jmem_bank/views_final
TOP_FINAL_VIEW_FILES := $(foreach corner,slow typ fast,$(TOP_FINAL_VIEWS)/jmem_bank_$(corner).lib \
  $(TOP_FINAL_VIEWS)/jmem_bank_$(corner)_min.lib)
top-eco: top-route
	@echo "$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_SESSIONS) $(TOP_ECO_SETUP_SESSIONS) $(TOP_ECO_ROUTE_PASSES) $(TOP_ECO_PORT_HOLD_MARGIN)" > $(TOP_BUILD)/eco_args.txt
	$(call keyed_stage,$(TOP_BUILD)/eco.key,route,$(TOP_CONFIG), \
	  $(TOP_BUILD)/route.key flow/top/eco.tcl flow/top/eco_session.tcl flow/top/antenna_margin.tcl flow/top/eco_route.tcl flow/top/eco_stacks.txt flow/top/bank_min_views.tcl $(TOP_FINAL_SCRIPTS) $(TOP_FINAL_VIEW_FILES) $(TOP_FINAL_VIEWS)/jmem_bank.lef \
	  $(TOP_BUILD)/eco_args.txt, \
	  $(TOP_BUILD)/eco.odb, \
	  rm -rf $(TOP_BUILD)/eco; mkdir -p $(TOP_BUILD)/eco; \
	  source=$(abspath $(TOP_BUILD)/route.odb); step=0; \
	  for session in $(TOP_ECO_SETUP_SESSIONS); do \
	    IFS=: read mode corner margin <<< "$$session"; \
	    $(TOP_PNR) BANK_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) run RUN_SCRIPT=$(abspath flow/top/eco_session.tcl) \
	      RUN_LOG_NAME_STEM=eco_setup_$${mode}_$$corner CORNERS=$$corner ECO_REPAIR=setup ECO_MARGIN=$$margin \
	      ECO_SOURCE_DB=$$source ECO_DB=$(abspath $(TOP_BUILD))/eco/setup_$$step.odb \
	      ECO_SPEF=$(abspath $(TOP_BUILD))/eco/setup_$$step ECO_SDC=$(abspath constraints/jmem_$$mode.sdc) \
	      ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) \
	      > $(TOP_BUILD)/eco/setup_$$step.log 2>&1 \
	      || { tail -20 $(TOP_BUILD)/eco/setup_$$step.log; exit 1; }; \
	    source=$(abspath $(TOP_BUILD))/eco/setup_$$step.odb; step=$$((step + 1)); \
	  done; \
	  $(TOP_PNR) BANK_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=eco \
	    ECO_DB=$$source ECO_SPEF=$(abspath $(TOP_BUILD))/eco/route \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) ECO_OUT=$(abspath $(TOP_BUILD)/eco/eco_0.odb) \
	    > $(TOP_BUILD)/eco/eco_0.log 2>&1 || { tail -20 $(TOP_BUILD)/eco/eco_0.log; exit 1; }; \
	  step=0; \
	  for session in $(TOP_ECO_HOLD_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    $(TOP_PNR) BANK_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) run RUN_SCRIPT=$(abspath flow/top/eco_session.tcl) \
	      RUN_LOG_NAME_STEM=eco_hold_$${mode}_$$corner CORNERS=$$corner ECO_REPAIR=hold ECO_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) \
	      ECO_SOURCE_DB=$(abspath $(TOP_BUILD))/eco/eco_$$step.odb ECO_DB=$(abspath $(TOP_BUILD))/eco/eco_$$((step + 1)).odb \
	      ECO_SPEF=$(abspath $(TOP_BUILD))/eco/hold_$$step ECO_SDC=$(abspath constraints/jmem_$$mode.sdc) \
	      ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) \
	      > $(TOP_BUILD)/eco/eco_$$((step + 1)).log 2>&1 \
	      || { tail -20 $(TOP_BUILD)/eco/eco_$$((step + 1)).log; exit 1; }; \
	    step=$$((step + 1)); \
	  done; \
	  cp $(TOP_BUILD)/eco/eco_$$step.odb $(TOP_BUILD)/eco.odb)
	@for log in $(TOP_BUILD)/eco/setup_*.log $(TOP_BUILD)/eco/eco_*.log; do \
	  [ ! -f $$log ] || grep -h -E 'FLW-097[0-6]|FLW-1020|worst slack|RSZ-00(32|40|51)' $$log || true; \
	done

# the flow's final report and netlist, extraction by corner, then timing of both modes,
# each corner in a session of its own
TOP_FINAL_SCRIPTS := flow/top/extract.tcl flow/top/final_timing.tcl constraints/jmem_func.sdc constraints/jmem_shift.sdc \
  $(TIE_CHECK_SCRIPTS)
TOP_FINAL_FROM ?= eco
top-final: top-$(TOP_FINAL_FROM)
	$(call keyed_stage,$(TOP_BUILD)/final.key,final,$(TOP_CONFIG), \
	  $(TOP_BUILD)/$(TOP_FINAL_FROM).key $(TOP_FINAL_SCRIPTS) $(TOP_FINAL_VIEW_FILES), \
	  $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(foreach corner,slow typ fast,$(TOP_BUILD)/final_$(corner).spef), \
	  cp $(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_RESULTS)/5_route.odb; \
	  cp $(TOP_BUILD)/route.sdc $(TOP_RESULTS)/5_route.sdc; \
	  $(TOP_PNR) BANK_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb; \
	  cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v; \
	  cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def; \
	  $(call check_ties,$(TOP_BUILD),$(TOP_PNR),final.odb); \
	  $(TOP_PNR) BANK_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) run RUN_SCRIPT=$(abspath flow/top/extract.tcl) RUN_LOG_NAME_STEM=final_extract \
	    FINAL_DB=$(abspath $(TOP_BUILD)/final.odb) FINAL_SPEF=$(abspath $(TOP_BUILD))/final \
	    > $(TOP_BUILD)/final_extract.log 2>&1 || { tail -20 $(TOP_BUILD)/final_extract.log; exit 1; }; \
	  for mode in func shift; do for corner in slow fast; do \
	    $(TOP_PNR) BANK_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) run RUN_SCRIPT=$(abspath flow/top/final_timing.tcl) RUN_LOG_NAME_STEM=final_$${mode}_$$corner \
	      NUM_CORES=2 CORNERS=$$corner FINAL_DB=$(abspath $(TOP_BUILD)/final.odb) FINAL_SPEF=$(abspath $(TOP_BUILD))/final \
	      FINAL_SDC=$(abspath constraints/jmem_$$mode.sdc) > $(TOP_BUILD)/final_$${mode}_$$corner.rpt 2>&1 & \
	  done; done; \
	  for job in $$(jobs -p); do wait $$job || { echo "top-final: a timing session failed"; exit 1; }; done)
	grep -H '^summary' $(TOP_BUILD)/final_*_*.rpt

# GDS with the list macros and the routed partition merged in
TOP_GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(TOP_BANK_GDS)
top-gds: top-final
	@[ -f $(TOP_BANK_GDS) ] || { echo "top-gds: $(TOP_BANK_GDS) is missing"; exit 1; }
	$(call keyed_stage,$(TOP_BUILD)/gds.key,final,$(TOP_CONFIG), \
	  $(TOP_BUILD)/final.key $(TOP_BANK_GDS), \
	  $(TOP_BUILD)/final.gds, \
	  cp $(TOP_BUILD)/final.odb $(TOP_RESULTS)/6_final.odb; \
	  cp $(TOP_BUILD)/final.def $(TOP_RESULTS)/6_final.def; \
	  $(TOP_PNR) do-gds ADDITIONAL_GDS="$(TOP_GDS_CELLS)"; \
	  cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds)

# layout picture of the routed top, instances coloured by unit
top-routed-picture: top-final
	PICTURE_DB=$(TOP_BUILD)/final.odb PICTURE_BOXES=$(TOP_BUILD)/final_boxes.txt \
	  openroad -no_init -exit flow/top/picture.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/final_boxes.txt doc/images/jmem_routed.png
