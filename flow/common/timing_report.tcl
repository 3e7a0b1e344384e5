source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_equals TIMING_PARASITICS placement]} {
  estimate_parasitics -placement
}

# summary by corner
foreach corner $::env(CORNERS) {
  puts [format "summary %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# paths
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
