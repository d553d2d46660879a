# Routed design report in one mode

source flow/lib/flow.tcl
flow_setup
set stage [flow_env FLOW_REPORT_STAGE 11_final]
set mode [flow_env FLOW_REPORT_MODE func]

# Read the routed design with the mode's constraints
set ::clock_tree_built 1
flow_log "opening [flow_db $stage] in $mode"
read_db [flow_db $stage]
flow_read_libraries $flow(corners)
read_sdc [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc
source $flow(rc_script)
set_propagated_clock [all_clocks]

# Extract and time every corner
extract_parasitics -ext_model_file $flow(rc_rules)
write_spef $flow(build)/$stage.$mode.spef
flow_read_parasitics $stage.$mode
set report [open $flow(build)/reports/$stage.$mode.summary.rpt w]
foreach corner $flow(corners) {
    set line [format "%s %s setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts $report $line
    flow_log $line
}
puts $report [format "%s setup TNS %.1f ps" $mode [total_negative_slack -max]]
close $report
