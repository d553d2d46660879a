# Route the new nets with every released wire held

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco2.tcl
set stage [flow_env ECO2_ROUTE_STAGE 2_route]
set scratch [flow_env ECO2_SCRATCH $flow(build)/$stage.scratch.def]

# Read the scratch layout, in which only the nets to route are regular nets
flow_read_lefs
read_def $scratch
flow_layers
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr count
    }
}
flow_log "$stage: $count nets to route in $scratch"

# Route them
foreach {layers adjustment} $flow(route_adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
set drc_report $flow(build)/reports/$stage.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $eco2(route_layers) 0] \
    -top_routing_layer [lindex $eco2(route_layers) 1] -verbose 1 {*}[flow_tool_options detailed_route]
set violations [flow_report_drc $stage $drc_report]
if {$violations > 0} {
    error "$stage: $violations router violations beside the held wires"
}
write_def $flow(build)/$stage.routed.def
flow_log "$stage: wrote $flow(build)/$stage.routed.def"
