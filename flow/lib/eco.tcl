# ECO stage

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco.tcl
set stage [flow_env FLOW_ECO_STAGE 10_eco]
set from [flow_env FLOW_ECO_FROM 9_detail_route]

# Read the mode's constraints, or the flow's
# A test mode repairs hold alone, since its clocks are slow and its setup is far from binding.
set mode [flow_env FLOW_ECO_MODE ""]
if {$mode ne ""} {
    set flow(sdc) [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc
}
set ::clock_tree_built 1
flow_open $from $flow(corners)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed design on its extraction
set limits [flow_read_parasitics $from $stage.before]
set setup [worst_slack -max -corner slow]
set hold [tcl::mathfunc::min {*}[lmap corner $flow(corners) {worst_slack -min -corner $corner}]]
flow_log [format "%s: setup %.1f ps, hold %.1f ps, %d slew and load violations before repair" $stage $setup $hold $limits]
set setup_missed [expr {$mode eq "" && $setup < $flow(eco_setup_target)}]
if {!$setup_missed && $hold >= $flow(eco_hold_target) && $limits == 0} {
    flow_log "$stage: nothing to repair"
    flow_save $stage
    file copy -force $flow(build)/$from.spef $flow(build)/$stage.spef
    exit
}

# Note every cell's place and master
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair and legalize
global_route -start_incremental
flow_tool_step repair_setup
repair_design -max_utilization $flow(max_utilization)
if {$mode eq ""} {
    repair_timing -setup -setup_margin [flow_env FLOW_ECO_SETUP_MARGIN $flow(eco_setup_margin)] \
        -max_utilization $flow(max_utilization)
}
set before [flow_instance_names]
unset_dont_use $flow(hold_cells)
repair_timing -hold -hold_margin $flow(eco_hold_margin) -max_utilization $flow(max_utilization)
set_dont_use $flow(hold_cells)
flow_report_hold_cells $stage $before
# Repair slew and load again, because a delay cell from hold repair can drive a net that the router made long.
repair_design -max_utilization $flow(max_utilization)
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
flow_log "$stage: [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental
set drc_report $flow(build)/reports/$stage.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $flow(route_bottom_layer) \
    -top_routing_layer $flow(route_top_layer) -verbose 1 {*}[flow_tool_options detailed_route]
set antennas [check_antennas -report_file $flow(build)/reports/$stage.antenna.rpt]
if {$antennas > 0} {
    error "$stage: $antennas antenna violations left"
}

# Report
flow_report_drc $stage $drc_report
flow_save $stage
flow_extract $stage
flow_report_area $stage
