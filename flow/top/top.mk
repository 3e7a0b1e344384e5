TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/jmem
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/jmem/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/jmem/base
TOP_ORFS = $(call orfs_make,$(TOP_WORK),$(TOP_CONFIG))
TOP_EARLY_DB ?= $(TOP_BUILD)/synth.v

TOP_BANK_VIEWS := build/jmem_bank/views
TOP_BANK_FILES := $(TOP_BANK_VIEWS)/jmem_bank.lef $(foreach corner,slow typ fast,$(TOP_BANK_VIEWS)/jmem_bank_$(corner).lib)

TOP_RTL := design.json $(filter-out rtl/jmem_bank.v rtl/jmem_sram_512x64.v rtl/bank_%,\
  $(call design_files,design.json))
TOP_FLOORPLAN_HOOKS := flow/top/plan.tcl flow/top/pins.tcl flow/top/scan_flops.tcl flow/top/macros.tcl \
  flow/top/pdn.tcl flow/common/scan.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl
TOP_PLACE_HOOKS := flow/top/plan.tcl flow/top/scan_chains.tcl flow/top/trunk.tcl flow/top/rescue.tcl \
  flow/common/scan.tcl

.PHONY: top-synth top-floorplan top-place top-early top-picture top-clean

top-synth:
	@for view in $(TOP_BANK_FILES); do \
	  [ -f $$view ] || { echo "top-synth: $$view is missing; make bank-views writes it"; exit 1; }; \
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

top-place: top-floorplan
	$(call keyed_stage,$(TOP_BUILD)/place.key,place,$(TOP_CONFIG), \
	  $(TOP_BUILD)/floorplan.key $(TOP_PLACE_HOOKS), \
	  $(TOP_BUILD)/placed.odb, \
	  $(TOP_ORFS) do-place do-3_6_place_repair_timing; \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/placed.odb; \
	  cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc)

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
