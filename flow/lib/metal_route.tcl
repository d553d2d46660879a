# Metal-only ECO: route the new pins to their nets' kept wiring, every other wire held

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco3.tcl
set route_hooks [flow_env FLOW_ROUTE_HOOKS ""]
if {$route_hooks ne ""} {
    source $route_hooks
}
set stage 2_route
set scratch $flow(build)/$stage.scratch.def

# Read the scratch layout, in which only the nets that gain a pin are regular nets
flow_read_lefs
read_def $scratch
flow_layers
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend nets [$net getName]
    }
}
flow_log "$stage: [llength $nets] nets to route in $scratch"

# Keep their new wiring on the lower layers
flow_tool_step net_layers $nets $eco3(new_layers)

# Route them
foreach {layers adjustment} $flow(route_adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
set drc_report $flow(build)/reports/$stage.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $eco3(route_layers) 0] \
    -top_routing_layer [lindex $eco3(route_layers) 1] -verbose 1 {*}[flow_tool_options detailed_route]
write_def $flow(build)/$stage.routed.def
flow_log "$stage: wrote $flow(build)/$stage.routed.def"
set violations [flow_report_drc $stage $drc_report]
if {$violations > 0} {
    error "$stage: $violations router violations beside the held wires"
}
