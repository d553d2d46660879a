# Worst setup path of each path class

source flow/lib/flow.tcl
flow_setup
set mode [flow_env CLASS_MODE func]
set db_file [flow_env CLASS_DB [flow_db 6_repair]]
set spef [flow_env CLASS_SPEF ""]
set report [flow_env CLASS_REPORT $flow(build)/reports/classes.$mode.rpt]
set flow(sdc) [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc

# Open the layout at the slow corner
# A routed layout is timed on its extraction with the tree's clocks, a placed one on placement estimates.
if {$spef ne ""} {
    set ::clock_tree_built 1
}
flow_log "classes: opening $db_file"
read_db $db_file
flow_read_libraries
flow_timing
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    flow_layers
    estimate_parasitics -placement
}

# Sort the register data pins and outputs into classes by name
set classes {
    output       {^u_residual_out\.|^m_axis_}
    accumulate   {u_mac\.acc\[}
    requantizer  {u_requantizer\.rounded\[}
    scheduler    {^u_scheduler\.}
    multiply_1   {u_mac\.product_(sum|carry)\[}
    multiply_2   {u_mac\.product\[}
    gather       {u_crossbar\.}
}
set members {}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction==input"] [all_outputs]] {
    set name [get_full_name $pin]
    foreach {class pattern} $classes {
        if {[regexp $pattern $name]} {
            dict lappend members $class $pin
            break
        }
    }
}

# Macro inputs, the ends of the BIST selects
set macro_pins {}
foreach cell [get_cells *] {
    if {[string match fakeram_* [get_property $cell ref_name]]} {
        lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction==input"]
    }
}
set macros [get_cells -filter "ref_name=~fakeram_*" *]

# Enables of the clock gates, whose gating checks form a class of their own
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"]

# Worst path of a set: $(class_worst OPTIONS)
proc class_worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Report each class
set rows {}
foreach {class pattern} $classes {
    if {![dict exists $members $class]} {
        error "classes: no endpoint matches $class ($pattern)"
    }
    set options [list -to [dict get $members $class]]
    if {$class eq "gather"} {
        lappend options -from $macros
    }
    lappend rows [list $class {*}[class_worst {*}$options]]
}
lappend rows [list bist_select {*}[class_worst -to $macro_pins]]
lappend rows [list clock_gating {*}[class_worst -to $gate_enables]]
lappend rows [list stream_in {*}[class_worst -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]]]
lappend rows [list crossing_out {*}[class_worst -from [get_clocks clk] -to [get_clocks {ring_clk tck}]]]
lappend rows [list crossing_in {*}[class_worst -from [get_clocks {ring_clk tck}] -to [get_clocks clk]]]
lappend rows [list all {*}[class_worst]]

set channel [open $report w]
puts $channel [format "%-14s %9s  %s" class slack_ps path]
foreach row $rows {
    lassign $row class slack from to
    if {$slack eq ""} {
        error "classes: no path in class $class"
    }
    puts $channel [format "%-14s %9.1f  %s -> %s" $class $slack $from $to]
}
close $channel
flow_log "classes: written to $report"
