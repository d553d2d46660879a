# Clock gate report

source flow/lib/flow.tcl
flow_setup
set stage [flow_env FLOW_REPORT_STAGE 11_final]
set mode [flow_env FLOW_REPORT_MODE func]
set corner [flow_env FLOW_REPORT_CORNER slow]

# Read the routed design at one corner with the mode's constraints and the parasitics of the routed report
set ::clock_tree_built 1
flow_log "opening [flow_db $stage] in $mode at $corner"
read_db [flow_db $stage]
flow_read_libraries [list $corner]
read_sdc [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc
source $flow(rc_script)
set_propagated_clock [all_clocks]
set spef $flow(build)/$stage.$mode.spef
if {![file exists $spef]} {
    flow_log "gate report: FAIL no $spef, run the routed report first"
    exit 1
}
read_spef -corner $corner $spef

# List each clock gate with its output slew, its sinks and the gating checks at its enable
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set output [get_pins $name/GCLK]
    set enable [get_pins $name/ENA]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set slew [tcl::mathfunc::max [get_property $output slew_max_rise] [get_property $output slew_max_fall]]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    lappend rows [list $slew $setup $hold $sinks $master [string map {\\ {}} $name]]
}
if {[llength $rows] == 0} {
    flow_log "gate report: FAIL no clock gate found"
    exit 1
}

# Write the rows, the slowest output first
set report [open $flow(build)/reports/$stage.$mode.$corner.gates.rpt w]
puts $report [format "%8s %9s %9s %6s %-22s %s" "slew" "setup" "hold" "sinks" "cell" "gate"]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew setup hold sinks master name
    puts $report [format "%8.1f %9.1f %9.1f %6d %-22s %s" $slew $setup \
        $hold $sinks $master $name]
}
set worst_slew [lindex [lsort -real -decreasing -index 0 $rows] 0]
set worst_setup [lindex [lsort -real -increasing -index 1 $rows] 0]
set worst_hold [lindex [lsort -real -increasing -index 2 $rows] 0]
set summary [format "%s %s, %d clock gates: output slew at most %.1f ps (%s), enable setup slack at least %.1f ps (%s), hold slack at least %.1f ps (%s)" \
    $mode $corner [llength $rows] [lindex $worst_slew 0] [lindex $worst_slew 5] \
    [lindex $worst_setup 1] [lindex $worst_setup 5] [lindex $worst_hold 2] \
    [lindex $worst_hold 5]]
puts $report $summary
close $report
flow_log $summary
