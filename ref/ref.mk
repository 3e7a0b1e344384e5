TCLSH ?= tclsh
REF_SCRATCH := build/ref

.PHONY: cases cases-check ref-selftest refcheck

cases:
	$(TCLSH) ref/gen_cases.tcl tests/cases

# regenerate into scratch and compare with the committed files
cases-check:
	rm -rf $(REF_SCRATCH)/cases-check
	$(TCLSH) ref/gen_cases.tcl $(REF_SCRATCH)/cases-check
	diff -r --exclude=README.rst tests/cases $(REF_SCRATCH)/cases-check
	@echo "cases-check: tests/cases matches ref/gen_cases.tcl"

ref-selftest:
	$(TCLSH) ref/jmem_ref.tcl selftest

refcheck:
	$(TCLSH) ref/check_r4.tcl $(R4_FLAGS)
