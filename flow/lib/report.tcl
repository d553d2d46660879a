# Placed design report in one mode

source flow/lib/flow.tcl
flow_setup
set stage [flow_env FLOW_REPORT_STAGE 6_repair]
set mode [flow_env FLOW_REPORT_MODE func]
set flow(sdc) [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc

# Time the stage at the slow corner
flow_open $stage
estimate_parasitics -placement
flow_report_area $stage.$mode
flow_report_timing $stage.$mode
