# static IR drop, supply taps and current density of each level at the stated load
.PHONY: report-power report-power-bad

POWER_BANK_RUN ?= build/signoff/jmem_bank
POWER_TOP_RUN ?= build/signoff/jmem
POWER_BANK_DB ?= build/jmem_bank/final.odb
POWER_TOP_DB ?= build/jmem/final.odb
POWER_BANK_CONFIG ?= signoff/jmem_bank.toml
POWER_TOP_CONFIG ?= signoff/jmem.toml
POWER_EM_OUT ?= build/checks/em
POWER_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_OUT ?= build/reports/power
POWER_BAD_OUT ?= build/reports/power_bad
POWER_NETS ?= VDD VSS
POWER_LOAD := 1.25
POWER_SHARE := 0.70
POWER_DROP_LIMIT_MV := 24

# The partition runs first, because the top adds the partition's own worst drop to its
# drop at each partition's pins.
report-power:
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/jmem_bank.figures
	@failed=0; for level in jmem_bank jmem; do \
	  case $$level in \
	    jmem_bank) run=$(POWER_BANK_RUN); db=$(POWER_BANK_DB); config=$(POWER_BANK_CONFIG); partition=;; \
	    *) run=$(POWER_TOP_RUN); db=$(POWER_TOP_DB); config=$(POWER_TOP_CONFIG); partition=jmem_bank;; esac; \
	  POWER_LEVEL=$$level POWER_RUN=$$run POWER_DB=$$db POWER_CONFIG=$$config POWER_PARTITION=$$partition \
	  POWER_PARTITION_FIGURES=$(POWER_OUT)/jmem_bank.figures POWER_EM_LOG=$(POWER_EM_OUT)/$$level.log \
	  POWER_TECH_LEF=$(POWER_TECH_LEF) POWER_OUT=$(POWER_OUT) POWER_NETS="$(POWER_NETS)" POWER_LOAD=$(POWER_LOAD) \
	  POWER_SHARE=$(POWER_SHARE) POWER_DROP_LIMIT_MV=$(POWER_DROP_LIMIT_MV) \
	    openroad -no_splash -threads 1 -exit checks/power/power_report.tcl > $(POWER_OUT)/$$level.log 2>&1 || failed=1; \
	  grep -E '^(POWER FAIL|power |report-power)' $(POWER_OUT)/$$level.log; \
	  if [ $$(grep -c "^report-power $$level " $(POWER_OUT)/$$level.log) != $(words $(POWER_NETS)) ]; then \
	    echo "POWER FAIL: $$level: the report stopped early, see $(POWER_OUT)/$$level.log"; failed=1; \
	  fi; \
	done; exit $$failed

# bad inputs, each a copy of the top's run with one file broken: the VDD voltage file cut
# at half its bytes, the VSS voltage file cut to its first half of lines, the VSS current
# file removed, and the VSS drop eight times over, which takes the sum at each partition
# past the limit
POWER_BAD_FAULTS := truncated shortened missing scaled
report-power-bad:
	@rm -rf $(POWER_BAD_OUT)
	@for fault in $(POWER_BAD_FAULTS); do \
	  mkdir -p $(POWER_BAD_OUT)/$$fault/run/ir; \
	  ln -s $(abspath $(POWER_TOP_RUN))/report.json $(POWER_BAD_OUT)/$$fault/run/report.json; \
	  for file in $(abspath $(POWER_TOP_RUN))/ir/*; do ln -s $$file $(POWER_BAD_OUT)/$$fault/run/ir/; done; \
	done
	rm $(POWER_BAD_OUT)/truncated/run/ir/VDD.voltage.csv
	head -c $$(( $$(stat -c %s $(POWER_TOP_RUN)/ir/VDD.voltage.csv) / 2 )) $(POWER_TOP_RUN)/ir/VDD.voltage.csv \
	  > $(POWER_BAD_OUT)/truncated/run/ir/VDD.voltage.csv
	rm $(POWER_BAD_OUT)/shortened/run/ir/VSS.voltage.csv
	head -n $$(( $$(wc -l < $(POWER_TOP_RUN)/ir/VSS.voltage.csv) / 2 )) $(POWER_TOP_RUN)/ir/VSS.voltage.csv \
	  > $(POWER_BAD_OUT)/shortened/run/ir/VSS.voltage.csv
	rm $(POWER_BAD_OUT)/missing/run/ir/VSS.current.csv
	rm $(POWER_BAD_OUT)/scaled/run/ir/VSS.voltage.csv
	awk -F, -v OFS=, 'NR > 1 { $$6 = sprintf("%.6f", $$6 * 8) } { print }' $(POWER_TOP_RUN)/ir/VSS.voltage.csv \
	  > $(POWER_BAD_OUT)/scaled/run/ir/VSS.voltage.csv
	@failed=0; for check in "truncated:jmem VDD: truncated voltage file" "shortened:jmem VSS: truncated voltage file" \
	    "missing:jmem VSS: missing current file" "scaled:jmem VSS: sum over $(POWER_DROP_LIMIT_MV) mV"; do \
	  fault=$${check%%:*}; reason=$${check#*:}; \
	  if $(MAKE) --no-print-directory -f checks/power/power.mk report-power POWER_TOP_RUN=$(POWER_BAD_OUT)/$$fault/run \
	      POWER_OUT=$(POWER_BAD_OUT)/$$fault/out POWER_TECH_LEF=$(POWER_TECH_LEF) > $(POWER_BAD_OUT)/$$fault/check.log 2>&1; then \
	    echo "report-power passed with the $$fault input"; failed=1; \
	  elif grep -q "^POWER FAIL: $$reason" $(POWER_BAD_OUT)/$$fault/check.log; then \
	    grep -m 1 "^POWER FAIL: $$reason" $(POWER_BAD_OUT)/$$fault/check.log; \
	  else \
	    echo "report-power failed on the $$fault input, but not on '$$reason'"; \
	    grep '^POWER FAIL' $(POWER_BAD_OUT)/$$fault/check.log | head -5; failed=1; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then echo "report-power-bad: report-power fails on each of $(POWER_BAD_FAULTS), as it must"; fi; \
	exit $$failed
