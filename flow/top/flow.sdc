source $::env(TOP_ROOT)/constraints/jmem_func.sdc

# test pins free in the flow
# With scan_en and test_mode free, the shift paths get hold repair from the functional
# clock. The scan enable is static in functional mode and has 24 ns in shift mode, so its
# setup is left to the shift mode rather than built for the functional clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
