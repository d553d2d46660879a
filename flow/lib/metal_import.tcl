# Metal-only ECO: the spliced layout as a database

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco3.tcl
set stage 2_route
set ::clock_tree_built 1

# Read the released layout with the new wiring spliced in
flow_read_lefs
read_def $flow(build)/$stage.spliced.def

# Give the supply rules again, which a layout file does not carry either, so that refill connects its cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
flow_read_libraries $flow(corners)
flow_timing
flow_layers
set block [ord::get_db_block]

# Set dont_touch again on the spares that the plan left, which a layout file does not carry
source $eco3(plan)
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact $metal_plan(spares) [$inst getName]] < 0} {
        $inst setDoNotTouch 1
        incr spares
    }
}
flow_log "$stage: $spares spare cells set dont_touch, [llength $metal_plan(spares)] used ones left free"

# Check the design rules around every routed net
# The router sees the held wires as fixed shapes. Its check then leaves out some rules between them and the new wires,
# so the spliced layout is checked again with every net regular, in 20 um tiles over each routed net's wires.
set tile [flow_dbu 20.0]
set margin [flow_dbu 1.0]
set tiles {}
set channel [open $flow(build)/reports/eco3.plan.route_nets.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [llength $line] != 2} {
        continue
    }
    set net [$block findNet [string map {[ \\[ ] \\]} [lindex $line 1]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "$stage: [lindex $line 1] has no wire in the spliced layout"
    }
    set box [[$net getWire] getBBox]
    for {set x [expr {([$box xMin] - $margin) / $tile}]} {$x <= ([$box xMax] + $margin) / $tile} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $tile}]} {$y <= ([$box yMax] + $margin) / $tile} {incr y} {
            dict set tiles "$x $y" 1
        }
    }
}
close $channel
set violations 0
set drc_report $flow(build)/reports/$stage.spliced_drc.rpt
set all [open $drc_report w]
foreach key [dict keys $tiles] {
    lassign $key x y
    set part $flow(build)/reports/$stage.tile.rpt
    set box [list [expr {$x * $tile}] [expr {$y * $tile}] [expr {($x + 1) * $tile}] [expr {($y + 1) * $tile}]]
    if {![flow_tool_step check_drc $box $part]} {
        check_drc -box $box -output_file $part
    }
    set channel [open $part r]
    set text [read $channel]
    close $channel
    puts -nonewline $all $text
    incr violations [regexp -all -line {^\s*violation type:} $text]
}
close $all
file delete $flow(build)/reports/$stage.tile.rpt
flow_log "$stage: $violations design rule violations in [dict size $tiles] tiles around the routed nets"
if {$violations > 0} {
    error "$stage: $violations design rule violations beside the routed nets, see $drc_report"
}

# Check the antennas
set antennas [check_antennas -report_file $flow(build)/reports/$stage.antenna.rpt]
if {$antennas > 0} {
    error "$stage: $antennas antenna violations"
}
flow_save $stage
flow_extract $stage
flow_report_area $stage
