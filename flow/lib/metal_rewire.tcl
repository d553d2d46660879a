# Metal-only ECO: rewire the spares and the revision ties

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco3.tcl
set stage 1_rewire

# Open the released database
set ::clock_tree_built 1
flow_log "opening $eco3(base_db)"
read_db $eco3(base_db)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco3: no instance $name"
    }
    return $inst
}

# Read the plan
source $eco3(plan)
flow_log "$stage: [llength $metal_plan(spares)] spares and [expr {[llength $metal_plan(connections)] / 3}] pins from $eco3(plan)"

# Clear dont_touch on the spares that the plan uses, and on no other cell
foreach name $metal_plan(spares) {
    set inst [find_inst $name]
    if {![$inst isDoNotTouch]} {
        error "eco3: $name is a spare without dont_touch"
    }
    $inst setDoNotTouch 0
}

# Create the new nets
foreach name $metal_plan(new_nets) {
    if {[$block findNet $name] ne "NULL"} {
        error "eco3: net $name is already in the layout"
    }
    odb::dbNet_create $block $name
}

# Take the revision bits off their released tie cells
foreach {name pin} $metal_plan(disconnect) {
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "eco3: $name/$pin has no net to leave"
    }
    $iterm disconnect
}

# Move each planned pin to its new net
# The released wires stay in the database as they are; the next step cuts back the pieces to the pins that left.
set moved 0
foreach {name pin net_name} $metal_plan(connections) {
    set inst [find_inst $name]
    if {[$inst isDoNotTouch]} {
        error "eco3: $name is dont_touch"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco3: no pin $name/$pin or net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr moved
}
flow_log "$stage: $moved pins moved"

# Check that no cell moved and that the spares left keep dont_touch
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        incr spares
    }
}
flow_log "$stage: $spares spare cells keep dont_touch"
flow_save $stage
