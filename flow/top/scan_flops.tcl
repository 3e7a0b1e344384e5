source $::env(COMMON_FLOW_DIR)/scan.tcl

# scan flops ahead of the grid
swap_scan_flops scan_en
