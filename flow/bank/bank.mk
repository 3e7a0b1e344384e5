BANK_CONFIG := flow/bank/config.mk
BANK_BUILD := build/jmem_bank
BANK_WORK := $(BANK_BUILD)/orfs
BANK_RESULTS := $(BANK_WORK)/results/ihp-sg13g2/jmem_bank/base
BANK_LOGS := $(BANK_WORK)/logs/ihp-sg13g2/jmem_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/ihp-sg13g2/jmem_bank/base
BANK_ORFS = $(call orfs_make,$(BANK_WORK),$(BANK_CONFIG))
BANK_EARLY_DB := $(BANK_BUILD)/placed.odb

BANK_RTL := designs/jmem_bank.json $(call design_files,designs/jmem_bank.json)
BANK_SDC := constraints/jmem_bank_func.sdc
BANK_FLOORPLAN_HOOKS := flow/bank/outline.tcl flow/bank/post_floorplan.tcl flow/bank/macros.tcl \
  flow/bank/rows.tcl flow/bank/pdn.tcl flow/common/scan.tcl \
  flow/common/make_tracks.tcl flow/common/fastroute.tcl
BANK_PLACE_HOOKS := flow/bank/scan_chains.tcl flow/common/scan.tcl flow/common/place_repair.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-clean

bank-synth:
	$(call keyed_stage,$(BANK_BUILD)/synth.key,synth,$(BANK_CONFIG),$(BANK_RTL) $(BANK_SDC), \
	  $(BANK_BUILD)/synth.v $(BANK_BUILD)/synth.odb, \
	  $(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth; \
	  cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_BUILD)/synth.v; \
	  cp $(BANK_RESULTS)/1_synth.odb $(BANK_BUILD)/synth.odb; \
	  cp $(BANK_REPORTS)/synth_stat.txt $(BANK_BUILD)/synth_stat.txt)

bank-floorplan: bank-synth
	$(call keyed_stage,$(BANK_BUILD)/floorplan.key,floorplan,$(BANK_CONFIG), \
	  $(BANK_BUILD)/synth.key $(BANK_SDC) $(BANK_FLOORPLAN_HOOKS), \
	  $(BANK_BUILD)/floorplan.odb, \
	  $(BANK_ORFS) do-floorplan; \
	  cp $(BANK_RESULTS)/2_floorplan.odb $(BANK_BUILD)/floorplan.odb; \
	  cp $(BANK_RESULTS)/2_floorplan.sdc $(BANK_BUILD)/floorplan.sdc)

bank-place: bank-floorplan
	$(call keyed_stage,$(BANK_BUILD)/place.key,place,$(BANK_CONFIG), \
	  $(BANK_BUILD)/floorplan.key $(BANK_PLACE_HOOKS), \
	  $(BANK_BUILD)/placed.odb, \
	  $(BANK_ORFS) do-place; \
	  cp $(BANK_RESULTS)/3_place.odb $(BANK_BUILD)/placed.odb; \
	  cp $(BANK_RESULTS)/3_place.sdc $(BANK_BUILD)/placed.sdc)

bank-clean:
	rm -rf $(BANK_BUILD)

.PHONY: bank-place-timing
bank-place-timing: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath $(COMMON_FLOW)/timing_report.tcl) RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=$(abspath $(BANK_BUILD)/placed.odb) TIMING_PARASITICS=placement \
	  > $(BANK_BUILD)/place_timing.rpt
	grep '^summary' $(BANK_BUILD)/place_timing.rpt

.PHONY: bank-picture
bank-picture: bank-place
	PICTURE_DB=$(BANK_BUILD)/placed.odb PICTURE_BOXES=$(BANK_BUILD)/placed_boxes.txt \
	  openroad -exit -no_init $(COMMON_FLOW)/layout_dump.tcl > $(BANK_BUILD)/picture.log
	$(PYTHON_EXE) $(COMMON_FLOW)/layout_image.py $(BANK_BUILD)/placed_boxes.txt $(BANK_BUILD)/placed.png
	@echo "picture: $(BANK_BUILD)/placed.png"
