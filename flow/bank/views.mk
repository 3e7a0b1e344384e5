BANK_VIEWS := $(BANK_BUILD)/views
BANK_VIEW_CORNERS := slow typ fast
BANK_VIEW_HOOKS := flow/bank/views.tcl flow/bank/views_bounds.tcl flow/bank/views_check.tcl flow/bank/views_check_lef.tcl \
  flow/bank/lef_antenna.tcl
BANK_VIEW_LIBS = $(foreach corner,$(BANK_VIEW_CORNERS),$(1)/jmem_bank_$(corner).lib $(1)/jmem_bank_$(corner)_min.lib)

# bank_views DB, DIR, CLOCK_TREE, SPEF, ANTENNA: the abstract and a max and a min Liberty
# view a corner, each corner in a session of its own, on the corner's extracted parasitics
# where SPEF names them, and with ANTENNA the routed partition's antenna values in the
# abstract. jmem_bank_repair.lef is the abstract that the top's flow reads; with antenna
# values it lacks the diffusion joined above the pin layer (lef_antenna.tcl).
# With several corners loaded, every view would get the slow corner's clock-to-output.
define bank_views
	mkdir -p $(2); \
	lef=1; \
	for corner in $(BANK_VIEW_CORNERS); do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/bank/views.tcl) RUN_LOG_NAME_STEM=$(notdir $(2))_$$corner \
	    CORNERS=$$corner VIEWS_DB=$(abspath $(1)) VIEWS_SDC=$(abspath $(BANK_SDC)) \
	    VIEWS_DIR=$(abspath $(2)) VIEWS_LEF=$$lef VIEWS_CLOCK_TREE=$(3) \
	    $(if $(4),VIEWS_SPEF=$(abspath $(4))_$$corner.spef) > $(2)/$$corner.log 2>&1 \
	    || { tail -20 $(2)/$$corner.log; exit 1; }; \
	  lef=; \
	done; \
	$(if $(5),ANTENNA_DB=$(abspath $(1)) ANTENNA_LEF=$(abspath $(2))/jmem_bank.lef \
	  ANTENNA_LEF_REPAIR=$(abspath $(2))/jmem_bank_repair.lef \
	  openroad -no_init -exit flow/bank/lef_antenna.tcl > $(2)/lef_antenna.log 2>&1 \
	  || { tail -20 $(2)/lef_antenna.log; exit 1; }; \
	grep '^lef-antenna:' $(2)/lef_antenna.log,cp $(2)/jmem_bank.lef $(2)/jmem_bank_repair.lef)
endef

# bank_views_check DB, DIR: the abstract against the placed die and pins, each Liberty
# view in OpenSTA against the RTL's ports
define bank_views_check
	status=0; \
	VIEWS_DB=$(1) VIEWS_LEF=$(2)/jmem_bank.lef VIEWS_DESIGN=jmem_bank \
	  openroad -no_init -exit flow/bank/views_check_lef.tcl > $(2)/check_lef.log 2>&1 || status=1; \
	VIEWS_LIBS="$(call BANK_VIEW_LIBS,$(2))" VIEWS_RTL=rtl/jmem_bank.v \
	  VIEWS_DESIGN=jmem_bank sta -no_init -exit flow/bank/views_check.tcl > $(2)/check_lib.log 2>&1 || status=1; \
	if grep -E '^(Warning|Error)' $(2)/check_lib.log; then echo "views: OpenSTA warns on the views"; status=1; fi; \
	grep -h -E '^views:|VIEWS FAIL|ERROR|^Error' $(2)/check_lef.log $(2)/check_lib.log; \
	exit $$status
endef

.PHONY: bank-views
bank-views: bank-place
	$(call keyed_stage,$(BANK_BUILD)/views.key,generate_abstract,$(BANK_CONFIG), \
	  $(BANK_BUILD)/place.key $(BANK_SDC) $(BANK_VIEW_HOOKS), \
	  $(BANK_VIEWS)/jmem_bank.lef $(BANK_VIEWS)/jmem_bank_repair.lef $(call BANK_VIEW_LIBS,$(BANK_VIEWS)), \
	  $(call bank_views,$(BANK_EARLY_DB),$(BANK_VIEWS),0))
	@$(call bank_views_check,$(BANK_EARLY_DB),$(BANK_VIEWS))

# the view checks must fail on a pin off the south edge, a narrower outline and a
# Liberty view that lacks a port
BANK_VIEWS_BAD := build/flow_bank_scratch/views_bad
.PHONY: bank-views-bad
bank-views-bad: bank-views
	rm -rf $(BANK_VIEWS_BAD)
	mkdir -p $(BANK_VIEWS_BAD)
	read width height below < <(awk '/^  SIZE /{printf "%s %s %.2f\n", $$2, $$4, $$4 - 1; exit}' $(BANK_VIEWS)/jmem_bank.lef); \
	sed -e "/^  PIN req_valid$$/,/^  END req_valid$$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 1 ;/RECT  \1 $$below \2 $$height ;/" \
	  -e "s/^  SIZE $$width BY/  SIZE 1600.00 BY/" $(BANK_VIEWS)/jmem_bank.lef > $(BANK_VIEWS_BAD)/jmem_bank.lef
	cp $(BANK_VIEWS)/jmem_bank_*.lib $(BANK_VIEWS_BAD)/
	sed -i -e 's/pin("wr_done")/pin("wr_finished")/' $(BANK_VIEWS_BAD)/jmem_bank_typ.lib
	if ( $(call bank_views_check,$(BANK_EARLY_DB),$(BANK_VIEWS_BAD)) ) > $(BANK_VIEWS_BAD)/make.log 2>&1; then \
	  echo "bank-views-bad: the checks passed faulty views"; exit 1; fi
	@for fault in 'pin req_valid is at y' 'is 1600.000 x' 'lacks port wr_done' 'has port wr_finished'; do \
	  grep -q "VIEWS FAIL: .*$$fault" $(BANK_VIEWS_BAD)/*.log \
	    || { echo "bank-views-bad: no failure names '$$fault'"; exit 1; }; \
	done
	@grep -h 'VIEWS FAIL' $(BANK_VIEWS_BAD)/*.log
	@echo "bank-views-bad: the checks failed as expected"

# clock tree
BANK_CTS_HOOKS := flow/bank/cts_pre.tcl flow/bank/cts.tcl
BANK_CTS_DB := $(BANK_BUILD)/cts.odb

.PHONY: bank-cts bank-cts-report
bank-cts: bank-place
	$(call keyed_stage,$(BANK_BUILD)/cts.key,cts,$(BANK_CONFIG), \
	  $(BANK_BUILD)/place.key $(BANK_SDC) $(BANK_CTS_HOOKS), \
	  $(BANK_CTS_DB), \
	  cp $(BANK_EARLY_DB) $(BANK_RESULTS)/3_place.odb; \
	  cp $(BANK_BUILD)/placed.sdc $(BANK_RESULTS)/3_place.sdc; \
	  $(BANK_ORFS) do-cts BANK_CTS_SDC=$(abspath $(BANK_SDC)); \
	  cp $(BANK_RESULTS)/4_cts.odb $(BANK_CTS_DB); \
	  cp $(BANK_RESULTS)/4_cts.sdc $(BANK_BUILD)/cts.sdc)

bank-cts-report: bank-cts
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/bank/cts_report.tcl) RUN_LOG_NAME_STEM=cts_report \
	  CTS_DB=$(abspath $(BANK_CTS_DB)) BANK_CTS_SDC=$(abspath $(BANK_SDC)) > $(BANK_BUILD)/cts_report.rpt 2>&1
	grep -E '^(summary|insertion|spread|cells|macro input)' $(BANK_BUILD)/cts_report.rpt
	COUNT_DB=$(BANK_CTS_DB) openroad -exit -no_init $(COMMON_FLOW)/cell_count.tcl \
	  | grep -E '^[a-z_ ]+ +[0-9]+ ' | tee $(BANK_BUILD)/cts_cells.txt

# views of the clock tree database, for the top once it times against the built tree
BANK_VIEWS_CTS := $(BANK_BUILD)/views_cts
.PHONY: bank-views-cts
bank-views-cts: bank-cts
	$(call keyed_stage,$(BANK_BUILD)/views_cts.key,generate_abstract,$(BANK_CONFIG), \
	  $(BANK_BUILD)/cts.key $(BANK_SDC) $(BANK_VIEW_HOOKS), \
	  $(BANK_VIEWS_CTS)/jmem_bank.lef $(BANK_VIEWS_CTS)/jmem_bank_repair.lef $(call BANK_VIEW_LIBS,$(BANK_VIEWS_CTS)), \
	  $(call bank_views,$(BANK_CTS_DB),$(BANK_VIEWS_CTS),1))
	@$(call bank_views_check,$(BANK_CTS_DB),$(BANK_VIEWS_CTS))

# views of the routed partition, on the extracted parasitics of each corner
BANK_VIEWS_FINAL := $(BANK_BUILD)/views_final
.PHONY: bank-views-final
bank-views-final: bank-final
	$(call keyed_stage,$(BANK_BUILD)/views_final.key,generate_abstract,$(BANK_CONFIG), \
	  $(BANK_BUILD)/final.key $(BANK_SDC) $(BANK_VIEW_HOOKS), \
	  $(BANK_VIEWS_FINAL)/jmem_bank.lef $(BANK_VIEWS_FINAL)/jmem_bank_repair.lef $(call BANK_VIEW_LIBS,$(BANK_VIEWS_FINAL)), \
	  $(call bank_views,$(BANK_BUILD)/final.odb,$(BANK_VIEWS_FINAL),1,$(BANK_BUILD)/final,1))
	@$(call bank_views_check,$(BANK_BUILD)/final.odb,$(BANK_VIEWS_FINAL))
