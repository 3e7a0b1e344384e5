# flat antenna check of the top's merged GDS
.PHONY: check-antenna-flat check-antenna-flat-bad

ANTENNA_GDS ?= build/jmem/final.gds
ANTENNA_TOPCELL ?= jmem
ANTENNA_TOP_DEF ?= build/jmem/final.def
ANTENNA_BANK_DEF ?= build/jmem_bank/final.def
ANTENNA_BANK_CELL ?= jmem_bank
ANTENNA_OUT ?= build/checks/antenna
ANTENNA_CPUS ?= 0-1
ANTENNA_THREADS ?= $(shell taskset -c $(ANTENNA_CPUS) nproc)
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
ANTENNA_PYTHON ?= $(PYTHON_EXE)
ANTENNA_MAP = taskset -c $(ANTENNA_CPUS) $(ANTENNA_PYTHON) checks/antenna/map_markers.py \
  --gds $(ANTENNA_GDS) --topcell $(ANTENNA_TOPCELL) --top-def $(ANTENNA_TOP_DEF) \
  --bank-def $(ANTENNA_BANK_DEF) --bank-cell $(ANTENNA_BANK_CELL) --lef $(ANTENNA_LEFS)

# The kit's deck sets has_diode once every layer is joined, so a net whose driver is
# reached only on a high metal passes. The copy clears that flag and gives a layer a
# ratio of 0 only where the diode region is already joined at that layer. The copy is
# replaced only when its text changes, so that an edit elsewhere in this file does not
# run the deck again.
$(ANTENNA_OUT)/antenna_strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc checks/antenna/antenna.mk
	@mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	  -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_KIT_DECKS)'|" \
	  $< > $@.tmp
	@test "$$(grep -c "put('has_diode', 0)" $@.tmp)" = 1 && \
	  test "$$(grep -c '{ "d" => diode, var => ' $@.tmp)" = 1 && \
	  test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.tmp)" = 1 && \
	  test "$$(grep -c "script_dir = '$(ANTENNA_KIT_DECKS)'" $@.tmp)" = 1 && \
	  ! grep -q 'area(d) > 0.16 ? 1' $@.tmp || \
	  { echo "check-antenna-flat: the kit's antenna.drc no longer takes the edit, see $@.tmp"; exit 1; }
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# The report is moved into place only once the deck has run to its end. Paths are
# absolute because klayout takes a relative report path from the layout's folder, and
# exits with 0 when it cannot write there.
$(ANTENNA_OUT)/antenna.lyrdb: $(ANTENNA_GDS) $(ANTENNA_OUT)/antenna_strict.drc
	@rm -f $@ $@.tmp $(ANTENNA_OUT)/klayout.log
	@echo "antenna deck on $(ANTENNA_GDS) ($(ANTENNA_TOPCELL)), $(ANTENNA_THREADS) threads on CPUs $(ANTENNA_CPUS)"
	@start=$$(date +%s); \
	taskset -c $(ANTENNA_CPUS) /usr/bin/time -v klayout -b -r $(abspath $(ANTENNA_OUT)/antenna_strict.drc) \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOPCELL) -rd report=$(abspath $@.tmp) \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/klayout.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> $(ANTENNA_OUT)/klayout.log; \
	if [ $$status != 0 ] || ! grep -q 'Executing rule Ant.i' $(ANTENNA_OUT)/klayout.log || \
	    grep -q '^ERROR' $(ANTENNA_OUT)/klayout.log || [ ! -s $@.tmp ]; then \
	  echo "check-antenna-flat: the deck did not run to its end (exit $$status), see $(ANTENNA_OUT)/klayout.log"; \
	  tail -5 $(ANTENNA_OUT)/klayout.log; exit 1; \
	fi
	@mv $@.tmp $@

# layout first, so that a GDS without the partitions or macros stops before the long run
ANTENNA_WHOLE ?= 1
check-antenna-flat:
	@mkdir -p $(ANTENNA_OUT)
	@if [ "$(ANTENNA_WHOLE)" = 0 ]; then echo "antenna layout: not checked, $(ANTENNA_GDS) is a clip"; \
	elif ! $(ANTENNA_MAP) --check-gds --report none --table /dev/null > $(ANTENNA_OUT)/layout.log 2>&1; then \
	  cat $(ANTENNA_OUT)/layout.log; \
	  echo "check-antenna-flat: FAIL, $(ANTENNA_GDS) lacks layout, see $(ANTENNA_OUT)/layout.log"; exit 1; \
	else cat $(ANTENNA_OUT)/layout.log; fi
	@$(MAKE) --no-print-directory $(ANTENNA_OUT)/antenna.lyrdb ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_OUT=$(ANTENNA_OUT) \
	  ANTENNA_TOPCELL=$(ANTENNA_TOPCELL) ANTENNA_CPUS=$(ANTENNA_CPUS) || \
	  { echo "check-antenna-flat: FAIL, no report from the deck"; exit 1; }
	@grep '^wall' $(ANTENNA_OUT)/klayout.log | tail -1 | sed 's/^/antenna deck: /'
	@$(ANTENNA_MAP) --report $(ANTENNA_OUT)/antenna.lyrdb --table $(ANTENNA_OUT)/markers.txt \
	  > $(ANTENNA_OUT)/map.log 2>&1; status=$$?; \
	  grep -E '^(ANTENNA FAIL|check-antenna-flat)' $(ANTENNA_OUT)/map.log || \
	  { tail -5 $(ANTENNA_OUT)/map.log; echo "check-antenna-flat: FAIL, the report was not read, see $(ANTENNA_OUT)/map.log"; exit 1; }; \
	  exit $$status

# Bad input: the top net on a partition input loses its partition diode. The pin is
# ANTENNA_BAD_PIN, or if that is empty the first pin of ANTENNA_BAD_BANK whose net fails
# without its diodes. The net, the diodes, the clip around them and the expected marker
# are read from the DEFs, see pick_bad_net.py. Markers on the nets that the clip cuts
# are not judged.
ANTENNA_BAD_OUT ?= $(ANTENNA_OUT)_bad
ANTENNA_BAD_PIN ?=
ANTENNA_BAD_BANK ?= u_bank2
ANTENNA_BAD_DIODES ?= partition_diode_*
ANTENNA_BAD_MARGIN ?= 5
ANTENNA_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# the clip is cut again only when its arguments or the GDS change, and the deck on it
# runs again only after a new cut
$(ANTENNA_BAD_OUT)/jmem_bad.gds: $(ANTENNA_BAD_OUT)/cut.args $(ANTENNA_GDS) checks/antenna/cut_layout.py
	taskset -c $(ANTENNA_CPUS) $(ANTENNA_PYTHON) checks/antenna/cut_layout.py @$<
	@mv $@.tmp $@

check-antenna-flat-bad:
	@mkdir -p $(ANTENNA_BAD_OUT)
	@rm -f $(ANTENNA_BAD_OUT)/expected.txt $(ANTENNA_BAD_OUT)/clip.args
	@taskset -c $(ANTENNA_CPUS) $(ANTENNA_PYTHON) checks/antenna/pick_bad_net.py \
	  --top-def $(ANTENNA_TOP_DEF) --bank-def $(ANTENNA_BANK_DEF) --bank-cell $(ANTENNA_BANK_CELL) \
	  --lef $(ANTENNA_TECH_LEF) $(ANTENNA_LEFS) --rules $(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json \
	  --pin '$(ANTENNA_BAD_PIN)' --bank '$(ANTENNA_BAD_BANK)' --diodes '$(ANTENNA_BAD_DIODES)' \
	  --margin $(ANTENNA_BAD_MARGIN) \
	  --cut-args $(ANTENNA_BAD_OUT)/clip.args --expect $(ANTENNA_BAD_OUT)/expected.txt \
	  > $(ANTENNA_BAD_OUT)/pick.log 2>&1; status=$$?; cat $(ANTENNA_BAD_OUT)/pick.log; \
	  [ $$status = 0 ] && [ -s $(ANTENNA_BAD_OUT)/expected.txt ] || \
	  { echo "check-antenna-flat-bad: FAIL, no bad input on $(or $(ANTENNA_BAD_PIN),the pins of $(ANTENNA_BAD_BANK))"; \
	    exit 1; }
	@{ printf '%s\n' --gds $(ANTENNA_GDS) --topcell $(ANTENNA_TOPCELL) --def $(ANTENNA_TOP_DEF) \
	  --lef $(ANTENNA_LEFS) --out $(ANTENNA_BAD_OUT)/jmem_bad.gds.tmp; cat $(ANTENNA_BAD_OUT)/clip.args; } \
	  > $(ANTENNA_BAD_OUT)/cut.args.tmp
	@if cmp -s $(ANTENNA_BAD_OUT)/cut.args.tmp $(ANTENNA_BAD_OUT)/cut.args; then rm $(ANTENNA_BAD_OUT)/cut.args.tmp; \
	else mv $(ANTENNA_BAD_OUT)/cut.args.tmp $(ANTENNA_BAD_OUT)/cut.args; fi
	@$(MAKE) --no-print-directory $(ANTENNA_BAD_OUT)/jmem_bad.gds ANTENNA_BAD_OUT=$(ANTENNA_BAD_OUT)
	@if $(MAKE) --no-print-directory check-antenna-flat ANTENNA_GDS=$(ANTENNA_BAD_OUT)/jmem_bad.gds \
	    ANTENNA_OUT=$(ANTENNA_BAD_OUT) ANTENNA_WHOLE=0 > $(ANTENNA_BAD_OUT)/check.log 2>&1; then \
	  echo "check-antenna-flat-bad: FAIL, check-antenna-flat passed on $(ANTENNA_BAD_OUT)/jmem_bad.gds"; exit 1; \
	fi; \
	grep '^antenna deck' $(ANTENNA_BAD_OUT)/check.log; \
	grep -F -f $(ANTENNA_BAD_OUT)/expected.txt $(ANTENNA_BAD_OUT)/check.log || \
	  { echo "check-antenna-flat-bad: FAIL, check-antenna-flat failed without the expected line:"; \
	    cat $(ANTENNA_BAD_OUT)/expected.txt; tail -5 $(ANTENNA_BAD_OUT)/check.log; exit 1; }; \
	grep '^check-antenna-flat:' $(ANTENNA_BAD_OUT)/check.log; \
	echo "check-antenna-flat-bad: PASS, the check names the net without its diode at the expected layer"
