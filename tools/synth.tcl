# HDC engine synthesis

# Read the command line: -out DIR -top NAME -sdc FILE [-param NAME=VALUE] sources
set out_dir build/synth
set top hdc_engine
set sdc_file constraints/hdc_engine_flow.sdc
set parameters {}
set sources {}
set words $argv
while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
        -out { set words [lassign $words out_dir] }
        -top { set words [lassign $words top] }
        -sdc { set words [lassign $words sdc_file] }
        -param { set words [lassign $words parameter]; lappend parameters $parameter }
        default { lappend sources $word }
    }
}
file mkdir $out_dir
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the libraries
# LVT comes first and SLVT is allowed. RVT is read only for the port drivers that the constraints name and for cells
# that the source places, and is barred from mapping below.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# Read the wire models
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# Bar cells
# Scan flops and clock gates are placed later or by hand. DFFHQx4 and DFFLQx4 have no scan twin, so no flop may map
# to them. Flops and latches stay in LVT, where the scan swap finds their twins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Keep register names
# Registers keep their source names and polarity, so that the constraints, scan and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Read the design
set options [list -top $top]
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$sources
link_design

# Keep instantiated clock gates
# A gate whose enable is constant would otherwise be removed with its test enable.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [string match ICG* [get_name $master]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

# Keep instantiated tie cells
# A revision bit holds a tie cell of each polarity, one of them unconnected, so that a metal change can move the bit.
set ties {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [string match TIE* [get_name $master]]} { lappend ties $cell }
}
if {[llength $ties]} { set_dont_touch $ties }
puts "synth: [llength $ties] tie cells kept"

# Read the constraints
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# Synthesize
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and register record
write_netlist $out_dir/$top.synth.v
write_register_record $out_dir/$top.registers.tsv

# Write the reports
report_results > $out_dir/$top.results.rpt
report_cell_usage > $out_dir/$top.cells.rpt
report_estimate > $out_dir/$top.estimate.rpt

# Rank the units by worst setup slack
# Group every timed endpoint by its top-level instance, so that each unit's worst path is reported once.
set units [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    set name [get_full_name $pin]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        set failing [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] : 0}]
        dict set units $unit [list $slack $pin $failing]
    }
    if {$slack < 0} { dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]] }
}
set ranked [lsort -real -index 1 [lmap {unit entry} $units { list $unit [lindex $entry 0] [lindex $entry 2] [get_full_name [lindex $entry 1]] }]]
set report [open $out_dir/$top.units.rpt w]
puts $report [format "%-20s %10s %8s  %s" unit slack_ps failing worst_endpoint]
foreach row $ranked { puts $report [format "%-20s %10.1f %8d  %s" {*}$row] }
close $report

# Report the worst path of each failing unit
report_checks -path_count 1 > $out_dir/$top.paths.rpt
foreach {unit entry} $units {
    if {[lindex $entry 0] < 0} { report_checks -to [lindex $entry 1] >> $out_dir/$top.paths.rpt }
}

# Count cells by kind and threshold voltage
set counts [dict create all 0 macro 0 buffer 0 tie 0 logic 0 sequential 0 L 0 SL 0 R 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    if {[string match fakeram_* $master]} {
        dict incr counts macro
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr counts $flavour
    if {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffer
    } elseif {[string match TIE* $master]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} { dict incr counts sequential }
}
set standard [expr {[dict get $counts all] - [dict get $counts macro]}]
set slvt_share [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]

# Write the summary
set report [open $out_dir/$top.counts.rpt w]
puts $report "cells_all               [dict get $counts all]"
puts $report "cells_macro             [dict get $counts macro]"
puts $report "cells_logic             [dict get $counts logic]"
puts $report "cells_buffer            [dict get $counts buffer]"
puts $report "cells_tie               [dict get $counts tie]"
puts $report "cells_sequential        [dict get $counts sequential]"
puts $report "cells_lvt               [dict get $counts L]"
puts $report "cells_slvt              [dict get $counts SL]"
puts $report "cells_rvt               [dict get $counts R]"
puts $report [format "slvt_share_pct          %.1f" $slvt_share]
puts $report [format "cell_area_um2           %.1f" $area]
puts $report [format "macro_area_um2          %.1f" $macro_area]
puts $report [format "worst_slack_ps          %.1f" [worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $report
puts "synth: [dict get $counts all] cells, [dict get $counts logic] logic, [format %.1f $slvt_share]% SLVT, [format %.0f $area] um2 of cells"
