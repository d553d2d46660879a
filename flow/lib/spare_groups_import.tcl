# Spare groups: the spliced layout as the stage's database

source flow/lib/flow.tcl
flow_setup
set stage 10_3_spares
set ::clock_tree_built 1

# Read the routed layout with the tie nets' wiring spliced in
flow_read_lefs
read_def $flow(build)/$stage.spliced.def

# Give the supply rules again, which a layout file does not carry, so that the final stage's fill connects
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
flow_read_libraries $flow(corners)
flow_timing
flow_layers
set block [ord::get_db_block]

# Set dont_touch on the spares again, which a layout file does not carry either
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
flow_log "$stage: $spares spare cells set dont_touch"

# Check the design rules in 20 um tiles over each routed net's wires
# The router sees the held wires as fixed shapes and leaves out some rules between them and the new wires, so the
# spliced layout is checked again with every net regular.
set tile [flow_dbu 20.0]
set margin [flow_dbu 1.0]
set tiles {}
set channel [open $flow(build)/reports/$stage.route_nets.rpt r]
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
set part $flow(build)/reports/$stage.tile.rpt
foreach key [dict keys $tiles] {
    lassign $key x y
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
file delete $part
flow_log "$stage: $violations design rule violations in [dict size $tiles] tiles around the routed nets"
if {$violations > 0} {
    error "$stage: $violations design rule violations beside the routed nets, see $drc_report"
}

# Check the antennas
set antennas [check_antennas -report_file $flow(build)/reports/$stage.antenna.rpt]
if {$antennas > 0} {
    error "$stage: $antennas antenna violations"
}

# Save, then time the stage on extracted parasitics
flow_save $stage
flow_extract $stage
flow_report_area $stage
