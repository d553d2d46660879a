# Port buffer stage

source flow/lib/flow.tcl
flow_setup
set stage [flow_env FLOW_PORT_STAGE 10_4_port_buffers]
set from [flow_env FLOW_PORT_FROM 10_3_spares]
set ::clock_tree_built 1
flow_open $from $flow(corners)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $flow(port_buffer)]

# Find the input ports whose net reaches a cell that is not a buffer or delay cell
# Repair before the clock tree can move loads of a port's buffer onto the port's own net, and sign-off wants a buffer
# between each port and its logic. The clock ports have their own buffers from the tree stage.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set fixes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
        set load [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $load] && ![string match HB* $load]} {
            lappend logic $iterm
        }
    }
    if {[llength $logic] > 0} {
        dict set fixes $bterm $logic
    }
}
flow_log "$stage: [dict size $fixes] input ports drive logic without a buffer between"

# Put one buffer at each such port, driving the logic that the port drove
global_route -start_incremental
set touched {}
dict for {bterm logic} $fixes {
    set name [$bterm getName]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set buffered [odb::dbNet_create $block port_net_$name]
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    flow_log "$stage: $name drives [$buffer getName], which drives [llength [$buffered getITerms]] pins"
}

# Legalize the buffers among the routed cells, then route the changed nets
# Every other cell is locked so that only the new buffers move.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
global_connect
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach bterm [dict keys $fixes] {
    foreach net [list [$bterm getNet] [$block findNet port_net_[$bterm getName]]] {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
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
