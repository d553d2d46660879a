# Engine row fit

source views/views.tcl
source flow/lib/flow.tcl
source flow/hdc_engine/setup.tcl
views_log "reading $views(database)"
read_db $views(database)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [flow_um [$die dx]]
set die_height [flow_um [$die dy]]

# Pick the pitch
# VDD and VSS bumps alternate, so an engine keeps its VDD bumps on the chip's VDD bumps only when it moves by two bump
# pitches at a time.
set rail_period [expr {2 * $flow(bump_pitch)}]
set pitch [expr {ceil($die_width / $rail_period) * $rail_period}]
file mkdir $views(out)
set report_file $views(out)/engine_row.txt
set report [open $report_file w]
proc report_line {text} {
    puts $text
    puts $::report $text
}
report_line [format "die %.3f x %.3f um, pitch %.1f um, gap %.3f um" $die_width $die_height $pitch \
    [expr {$pitch - $die_width}]]

# List the south pins of the ring and the TAP
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "engine row: no port $name"
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    list [flow_um [$box xMin]] [flow_um [$box xMax]] [flow_um [$box yMin]] [[$box getTechLayer] getName]
}

set chained {ring_clk ring_rst_n ring_in_valid ring_in_header ring_out_valid ring_out_header tck trst_n tms tdi tdo}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend chained "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
report_line [format "%-20s %10s %10s %8s %6s" port x_um width_um y_um layer]
foreach name [lsort -dictionary $chained] {
    lassign [pin_box $name] x1 x2 y layer
    set pin_x($name) [expr {($x1 + $x2) / 2.0}]
    report_line [format "%-20s %10.3f %10.3f %8.3f %6s" $name $pin_x($name) [expr {$x2 - $x1}] $y $layer]
    if {$y > 1.0} {
        error "engine row: $name is not on the south edge"
    }
}

# Measure each wire to the east neighbour
# Every pair is on the south edge, so a wire is the pitch less the output's x plus the input's x.
set pairs {{ring_out_valid ring_in_valid} {ring_out_header ring_in_header} {tdo tdi}}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend pairs [list "ring_out_data\[$bit\]" "ring_in_data\[$bit\]"]
}
set ring_lengths {}
report_line [format "%-20s %-20s %10s" from to length_um]
foreach pair $pairs {
    lassign $pair from to
    set length [expr {$pitch - $pin_x($from) + $pin_x($to)}]
    report_line [format "%-20s %-20s %10.3f" $from $to $length]
    if {$from ne "tdo"} {
        lappend ring_lengths $length
    }
}
report_line [format "ring wires %.3f to %.3f um, TAP wire %.3f um" [tcl::mathfunc::min {*}$ring_lengths] \
    [tcl::mathfunc::max {*}$ring_lengths] [expr {$pitch - $pin_x(tdo) + $pin_x(tdi)}]]

# List the reserved M7 bands of two neighbours
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands [list [flow_um [$box xMin]] [flow_um [$box xMax]] [flow_um [$box yMin]] [flow_um [$box yMax]]]
    }
}
if {[llength $bands] == 0} {
    error "engine row: the layout has no reserved M7 band"
}
set bands [lsort -real -index 0 $bands]
report_line [format "%-6s %4s %10s %10s %10s %10s %12s" engine band x1_um x2_um width_um height_um spacing_um]
set previous ""
foreach engine {0 1} {
    set number 0
    foreach band $bands {
        lassign $band x1 x2 y1 y2
        set x1 [expr {$x1 + $engine * $pitch}]
        set x2 [expr {$x2 + $engine * $pitch}]
        set spacing [expr {$previous eq "" ? "" : [format %.3f [expr {$x1 - $previous}]]}]
        report_line [format "%-6d %4d %10.3f %10.3f %10.3f %10.3f %12s" $engine $number $x1 $x2 [expr {$x2 - $x1}] \
            [expr {$y2 - $y1}] $spacing]
        set previous $x1
        incr number
    }
}

# Check which vertical track grids continue into the neighbour
report_line [format "%-6s %10s %12s %10s" layer pitch_um tracks shift_um]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0 || [$layer getDirection] ne "VERTICAL"} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        continue
    }
    set track_pitch [flow_um [lindex [$grid getGridPatternX 0] 2]]
    set tracks [expr {$pitch / $track_pitch}]
    set shift [expr {($tracks - round($tracks)) * $track_pitch}]
    report_line [format "%-6s %10.3f %12.2f %10.3f" [$layer getName] $track_pitch $tracks [expr {abs($shift)}]]
}
close $report
views_log "wrote $report_file"
