LEF_ANTENNA_OUT := build/lef_antenna
LEF_ANTENNA_DB ?= build/jmem_bank/final.odb
LEF_ANTENNA_LEF ?= build/jmem_bank/views_final/jmem_bank.lef
LEF_ANTENNA_CPUS ?= 2-3

.PHONY: antenna-probe lef-antenna-test

# check_antennas on a macro pin with and without each antenna statement
antenna-probe:
	@mkdir -p $(LEF_ANTENNA_OUT)/probe
	taskset -c $(LEF_ANTENNA_CPUS) openroad -no_init -exit flow/bank/antenna_probe.tcl \
	  > $(LEF_ANTENNA_OUT)/probe/probe.log 2>&1 || { tail -20 $(LEF_ANTENNA_OUT)/probe/probe.log; exit 1; }
	@sed -n '/^variant /,$$p' $(LEF_ANTENNA_OUT)/probe/probe.log

# The annotation must fail on an unrouted database and on a LEF that already has
# antenna statements, and its result must pass the views check.
lef-antenna-test:
	@mkdir -p $(LEF_ANTENNA_OUT)
	ANTENNA_DB=$(LEF_ANTENNA_DB) ANTENNA_LEF=$(LEF_ANTENNA_LEF) ANTENNA_LEF_OUT=$(LEF_ANTENNA_OUT)/jmem_bank.lef \
	  taskset -c $(LEF_ANTENNA_CPUS) openroad -no_init -exit flow/bank/lef_antenna.tcl \
	  > $(LEF_ANTENNA_OUT)/lef_antenna.log 2>&1 || { tail -20 $(LEF_ANTENNA_OUT)/lef_antenna.log; exit 1; }
	@grep '^lef-antenna:' $(LEF_ANTENNA_OUT)/lef_antenna.log
	VIEWS_DB=$(LEF_ANTENNA_DB) VIEWS_LEF=$(LEF_ANTENNA_OUT)/jmem_bank.lef VIEWS_DESIGN=jmem_bank \
	  taskset -c $(LEF_ANTENNA_CPUS) openroad -no_init -exit flow/bank/views_check_lef.tcl \
	  > $(LEF_ANTENNA_OUT)/check_lef.log 2>&1 || { grep -E 'VIEWS FAIL|ERROR|^Error' $(LEF_ANTENNA_OUT)/check_lef.log; exit 1; }
	@if grep -E '^\[WARNING|^Warning' $(LEF_ANTENNA_OUT)/check_lef.log; then echo "lef-antenna-test: read_lef warns on $(LEF_ANTENNA_OUT)/jmem_bank.lef"; exit 1; fi
	@grep '^views:' $(LEF_ANTENNA_OUT)/check_lef.log
	@if ANTENNA_DB=build/jmem_bank/placed.odb ANTENNA_LEF=$(LEF_ANTENNA_LEF) ANTENNA_LEF_OUT=$(LEF_ANTENNA_OUT)/bad/unrouted.lef \
	  taskset -c $(LEF_ANTENNA_CPUS) openroad -no_init -exit flow/bank/lef_antenna.tcl > $(LEF_ANTENNA_OUT)/bad_unrouted.log 2>&1; then \
	  echo "lef-antenna-test: the annotation passed an unrouted database"; exit 1; fi
	@grep -q 'FLW-0940' $(LEF_ANTENNA_OUT)/bad_unrouted.log || { tail -5 $(LEF_ANTENNA_OUT)/bad_unrouted.log; exit 1; }
	@if ANTENNA_DB=$(LEF_ANTENNA_DB) ANTENNA_LEF=$(LEF_ANTENNA_OUT)/jmem_bank.lef ANTENNA_LEF_OUT=$(LEF_ANTENNA_OUT)/bad/twice.lef \
	  taskset -c $(LEF_ANTENNA_CPUS) openroad -no_init -exit flow/bank/lef_antenna.tcl > $(LEF_ANTENNA_OUT)/bad_twice.log 2>&1; then \
	  echo "lef-antenna-test: the annotation passed a LEF that has antenna statements"; exit 1; fi
	@grep -q 'FLW-0941' $(LEF_ANTENNA_OUT)/bad_twice.log || { tail -5 $(LEF_ANTENNA_OUT)/bad_twice.log; exit 1; }
	@grep -h 'FLW-094[01]' $(LEF_ANTENNA_OUT)/bad_unrouted.log $(LEF_ANTENNA_OUT)/bad_twice.log
	@echo "lef-antenna-test: the annotation failed on both bad inputs as expected"
