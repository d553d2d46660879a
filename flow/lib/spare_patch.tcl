# Spare cell ECO: place, tie and route

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco2.tcl
set stage 1_spares

# Open the released database
set ::clock_tree_built 1
flow_log "opening $eco2(base_db)"
read_db $eco2(base_db)
flow_read_libraries $flow(corners)
flow_timing
flow_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

# Read the plan
set cells {}
set disconnects {}
set connects {}
set spares {}
proc eco2_cell {name master x y orient} {
    lappend ::cells [list $name $master $x $y $orient]
}
proc eco2_disconnect {name pin} {
    lappend ::disconnects [list $name $pin]
}
proc eco2_connect {name pin net} {
    lappend ::connects [list $name $pin $net]
}
proc eco2_spare {name} {
    lappend ::spares $name
}
source $eco2(plan)
flow_log "$stage: plan of [llength $cells] cells, [llength $spares] of them spares, from $eco2(plan)"

# Take the fill out from under each new cell
# Only the sites that a new cell takes are cleared. Refill closes the gaps left beside them.
set boxes {}
foreach cell $cells {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco2: no master $master_name"
    }
    dict lappend boxes $y [list $x [expr {$x + [$master getWidth]}]]
}
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $boxes $y]} {
        continue
    }
    foreach span [dict get $boxes $y] {
        lassign $span x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}
flow_log "$stage: $fillers_removed fillers removed under [llength $cells] new cells"

# Place the new cells on the sites that the plan found
set added {}
foreach cell $cells {
    lassign $cell name master_name x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco2: cannot create $name"
    }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set added $name $inst
}

# Legalize with every released cell held
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement 2
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach cell $cells {
    lassign $cell name master_name x y orient
    lassign [[dict get $added $name] getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        incr moved
        flow_log "$stage: $name legalized from ($x $y) to ($new_x $new_y)"
    }
}
flow_log "$stage: $moved of [llength $cells] new cells moved by the legalizer"

# Connect the ties, the revision selects and the register inputs
# A released net that gains or loses a pin is routed again, and every new net is routed.
set to_route {}
foreach record $disconnects {
    lassign $record name pin
    set iterm [[find_inst $name] findITerm $pin]
    dict set to_route [[$iterm getNet] getName] released
    $iterm disconnect
}
foreach record $connects {
    lassign $record name pin net_name
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set to_route $net_name new
    } elseif {![dict exists $to_route $net_name]} {
        dict set to_route $net_name released
    }
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $name has no pin $pin"
    }
    $iterm connect $net
}
global_connect

# Keep repair away from the spares
# dont_touch refuses new connections, so it is set once the ties are connected. A metal ECO clears it first.
foreach name $spares {
    [find_inst $name] setDoNotTouch 1
}
set released [llength [lsearch -all [dict values $to_route] released]]
flow_log "$stage: [dict size $to_route] nets to route, $released of them released nets whose pins changed"
flow_report_area $stage
flow_save $stage

# List the nets to route
set channel [open $flow(build)/reports/$stage.route_nets.rpt w]
puts $channel "# Nets that the spare cell ECO routes, written by flow/lib/spare_patch.tcl"
dict for {name kind} $to_route {
    puts $channel "$kind $name"
}
close $channel
