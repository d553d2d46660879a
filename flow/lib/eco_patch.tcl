# Functional ECO: patch, place and stitch

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco1.tcl
set stage 1_patch

# Open the released database
set ::clock_tree_built 1
flow_log "opening $eco1(base_db)"
read_db $eco1(base_db)
flow_read_libraries $flow(corners)
flow_timing
flow_layers
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Nets whose pins change are routed again at the end
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

# Note every placed cell before the patch
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Apply the plan
set added {}
set registers {}
set moved_from {}

proc eco_new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_add {name master_name pins} {
    global added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
    foreach {pin net} $pins {
        touch $net
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect $net
    }
    lappend added $inst
    return $inst
}

proc eco_register {name master_name clock pins} {
    global registers
    set inst [eco_add $name $master_name $pins]
    lappend registers [list $inst $clock]
}

proc eco_move {name pin net} {
    global moved_from
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    touch $net
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        lappend moved_from $old
    }
}

set branches {}
proc eco_branches {name nets} {
    global branches
    dict set branches $name $nets
}

proc eco_connect {name pin net} {
    global moved_from
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    touch $net
    $iterm disconnect
    $iterm connect $net
    lappend moved_from $old
}

flow_log "applying $eco1(plan) at [clock format [clock seconds] -format %T]"
source $eco1(plan)
flow_log [format "%s: %d cells added, %d of them registers, %d register inputs moved" \
    $stage [llength $added] [llength $registers] [llength $moved_from]]

# Remove the logic that no longer drives anything
# Only cells whose every output net has lost its last load go, and their inputs are looked at in turn.
set removed {}
set work $moved_from
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$net getName}]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        continue
    }
    set alive 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
                set alive 1
            }
        }
    }
    if {$alive} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend inputs [$iterm getNet]
            touch [$iterm getNet]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend work {*}$inputs
}
flow_log "$stage: [llength $removed] cells of the old cones removed"

# Upsize the driver of each released net that takes several new loads
# A sign of the residual sum now also drives the clamp gates of its channel, and its released driver was sized for
# the loads that it had.
set new_loads {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![$iterm isSpecial]} {
            dict incr new_loads [$net getName]
        }
    }
}
set resized {}
dict for {name count} $new_loads {
    set net [$block findNet $name]
    if {$count < $eco1(upsize_loads) || $net eq "NULL" || [string match ${eco1(prefix)}_* $name]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> family size suffix corner]} {
            continue
        }
        # Keep port buffers as they are, since the port timing and the models hold them next to their pins
        set port_buffer 0
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
                set port_buffer 1
            }
        }
        if {$port_buffer} {
            continue
        }
        # Scale the drive with the loads, to the next size the family has, or its largest
        set loads [expr {[llength [$net getITerms]] - 1}]
        set aim [expr {$size * double($loads) / max(1, $loads - $count)}]
        set bigger ""
        foreach larger {2 3 4 5 6 8 10 12 16} {
            if {$larger <= $size} {
                continue
            }
            set candidate [$db findMaster ${family}x$larger$suffix$corner]
            if {$candidate ne "NULL"} {
                set bigger $candidate
                if {$larger >= $aim} {
                    break
                }
            }
        }
        if {$bigger ne ""} {
            $driver swapMaster $bigger
            lappend resized $driver
            foreach other [$driver getITerms] {
                touch [$other getNet]
            }
            flow_log "$stage: [plain_name [$driver getName]] from $master to [$bigger getName] for $count new of $loads loads"
        }
    }
}

# Find the target of each new cell from the pins that it connects to
proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set targets {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $new_names $other_name]} {
                    if {![dict exists $targets $other_name]} {
                        continue
                    }
                    lassign [dict get $targets $other_name] x y
                } else {
                    lassign [pin_point $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set targets [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
# Take each input from the branch of its buffer tree nearest to the target
set moved_inputs 0
foreach inst $added {
    if {![dict exists $targets [$inst getName]]} {
        continue
    }
    lassign [dict get $targets [$inst getName]] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $branches [$net getName]]} {
            continue
        }
        set best ""
        set best_gap 1e18
        foreach name [dict get $branches [$net getName]] {
            set branch [$block findNet $name]
            if {$branch eq "NULL"} {
                continue
            }
            foreach other [$branch getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [pin_point $other] bx by
                    set gap [expr {abs($bx - $x) + abs($by - $y)}]
                    if {$gap < $best_gap} {
                        set best_gap $gap
                        set best $branch
                    }
                }
            }
        }
        if {$best ne "" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr moved_inputs
        }
    }
}
flow_log "$stage: $moved_inputs inputs taken from a nearer branch of their buffer tree"

foreach inst $added {
    if {![dict exists $targets [$inst getName]]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_roots
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set root [plain_name [$driver getName]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_roots($key) $root
    return $root
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Collect the scan flops with their clock roots
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# Swap each new flop for its scan twin, on the clock leaf and scan enable net of the nearest flop of its clock
set scan_enable_port [$block findBTerm $flow(scan_enable_port)]
set swapped {}
foreach record $registers {
    lassign $record inst clock
    set name [$inst getName]
    set twin [flow_scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        error "eco: no scan twin for $name"
    }
    set nearest ""
    set best 1e18
    foreach flop $scan_flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {[clock_root $leaf] ne $clock} {
            continue
        }
        set gap [distance $flop $inst]
        if {$gap < $best} {
            set best $gap
            set nearest $flop
        }
    }
    if {$nearest eq ""} {
        error "eco: no scan flop on clock $clock for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    # Move a flop whose nearest flop of its clock lies beyond reach next to that flop, on its leaf
    if {$best > [flow_dbu $eco1(clock_reach)]} {
        lassign [centre $nearest] x y
        $inst setLocation $x $y
        dict set targets $name [list $x $y]
        flow_log [format "%s: %s moved beside %s, %.1f um away, to stay on a short clock leaf" $stage \
            [plain_name $name] [plain_name [$nearest getName]] [flow_um $best]]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$scan_flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    touch [[$nearest findITerm CLK] getNet]
    touch [[$nearest findITerm SE] getNet]
    lappend swapped [list $scan_flop $clock]
    flow_log [format "%s: %s as %s on leaf %s, %.1f um from %s" $stage [plain_name $name] [$twin getName] \
        [[[$nearest findITerm CLK] getNet] getName] [flow_um $best] [plain_name [$nearest getName]]]
}

set added [lmap name [dict keys $new_names] {$block findInst $name}]

# Take the fillers out of a window around each target, and legalize the new cells with every other cell held
set fillers_removed {}
set window [flow_dbu $eco1(window)]
set boxes {}
dict for {name point} $targets {
    lassign $point x y
    lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
# A resized cell grows in place, so its window is wider, to let it stay where it stands
set resize_window [flow_dbu $eco1(resize_window)]
foreach inst $resized {
    lassign [centre $inst] x y
    lappend boxes [list [expr {$x - $resize_window}] [expr {$y - $resize_window}] \
        [expr {$x + $resize_window}] [expr {$y + $resize_window}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
        lassign $window_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
flow_log [format "%s: %d fillers removed in windows of %.1f um around %d targets" \
    $stage [llength $fillers_removed] $eco1(window) [dict size $targets]]

set movable $new_names
foreach inst $resized {
    dict set movable [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement [expr {round($eco1(window))}]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far the legalizer took the new cells from their targets
set farthest 0
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    lassign [centre $inst] cx cy
    set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
}
flow_log [format "%s: new cells legalized at most %.1f um from their targets" $stage [flow_um $farthest]]

# Read the released chains, for each flop's chain
set chain_of {}
set chain_length {}
set channel [open $eco1(base_chains) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
        dict set chain_length $chain $length
        set current $chain
    } elseif {[regexp {^flop \d+ (\S+) } $line -> name]} {
        dict set chain_of $name $current
    }
}
close $channel

# Find the flop that feeds a scan input, through hold buffers
proc shift_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Stitch each new flop between two flops of its own clock
# The link with the least detour is found, and among the links within the detour slack of it the shortest chain wins.
# A synchronizer's first stage keeps its second stage as its successor.
foreach record $swapped {
    lassign $record flop clock
    set name [plain_name [$flop getName]]
    set links {}
    foreach next $scan_flops {
        if {[clock_root [[$next findITerm CLK] getNet]] ne $clock} {
            continue
        }
        set next_name [plain_name [$next getName]]
        if {![dict exists $chain_of $next_name]} {
            continue
        }
        set previous [shift_source [$next findITerm SI]]
        if {$previous eq "" || [clock_root [[$previous findITerm CLK] getNet]] ne $clock} {
            continue
        }
        if {[string match *.sample* [plain_name [$previous getName]]]} {
            continue
        }
        set detour [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
        lappend links [list $detour $next $previous]
    }
    if {![llength $links]} {
        error "eco: no link of clock $clock for $name"
    }
    set links [lrange [lsort -real -index 0 $links] 0 [expr {$eco1(stitch_candidates) - 1}]]
    set bound [expr {[lindex $links 0 0] + [flow_dbu $eco1(stitch_detour_slack)]}]
    set choice ""
    foreach link $links {
        lassign $link detour next previous
        if {$detour > $bound} {
            break
        }
        set chain [dict get $chain_of [plain_name [$next getName]]]
        if {$choice eq "" || [dict get $chain_length $chain] < [dict get $chain_length [lindex $choice 0]]} {
            set choice [list $chain $link]
        }
    }
    lassign $choice chain link
    lassign $link detour next previous
    set shift_in [$next findITerm SI]
    set feed [$shift_in getNet]
    touch $feed
    touch [[$flop findITerm QN] getNet]
    $shift_in disconnect
    [$flop findITerm SI] connect $feed
    $shift_in connect [[$flop findITerm QN] getNet]
    dict incr chain_length $chain
    dict set chain_of $name $chain
    lappend scan_flops $flop
    flow_log [format "%s: %s stitched into chain %d between %s and %s, %.1f um of detour" $stage $name $chain \
        [plain_name [$previous getName]] [plain_name [$next getName]] [flow_um $detour]]
}
set lengths [dict values $chain_length]
flow_log [format "%s: chains of %d to %d flops" $stage [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
global_connect

# List the changes
set channel [open $flow(build)/reports/$stage.changes.rpt w]
puts $channel "# Cells of the functional ECO patch, written by flow/lib/eco_patch.tcl"
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $channel "added [plain_name [$inst getName]] [[$inst getMaster] getName]"
    }
}
foreach name $removed {
    puts $channel "removed [plain_name $name]"
}
foreach name $fillers_removed {
    puts $channel "filler_removed [plain_name $name]"
}
close $channel
flow_report_area $stage
flow_save $stage

# Route the touched nets again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
flow_log "$stage: $rerouted nets to route"
global_route -end_incremental
set stage 2_route
set drc_report $flow(build)/reports/$stage.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $flow(route_bottom_layer) \
    -top_routing_layer $flow(route_top_layer) -verbose 1 {*}[flow_tool_options detailed_route]
set antennas [check_antennas -report_file $flow(build)/reports/$stage.antenna.rpt]
if {$antennas > 0} {
    error "$stage: $antennas antenna violations left"
}
flow_report_drc $stage $drc_report
flow_save $stage
flow_extract $stage
flow_report_area $stage
