source $::env(TOP_ROOT)/constraints/jmem_func.sdc

# test pins free in the flow
# With scan_en and test_mode free, the shift paths get hold repair from the functional
# clock. The scan enable is static in functional mode and has 24 ns in shift mode, where
# sign-off times its setup and hold (constraints/jmem_shift.sdc), so its setup is not
# built for the functional clock here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
