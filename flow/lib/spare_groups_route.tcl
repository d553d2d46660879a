# Spare groups: route the tie nets with every routed wire held

source flow/lib/flow.tcl
flow_setup
set stage 10_3_spares
set scratch $flow(build)/$stage.scratch.def

# Read the scratch layout, in which only the tie nets are regular nets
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
detailed_route -output_drc $drc_report -bottom_routing_layer $flow(route_bottom_layer) \
    -top_routing_layer $flow(route_top_layer) -verbose 1 {*}[flow_tool_options detailed_route]
set violations [flow_report_drc $stage $drc_report]
if {$violations > 0} {
    error "$stage: $violations router violations beside the held wires"
}
write_def $flow(build)/$stage.routed.def
flow_log "$stage: wrote $flow(build)/$stage.routed.def"
