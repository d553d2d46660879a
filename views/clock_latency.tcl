# Clock latency and port timing

source views/views.tcl
set corner $::env(VIEWS_CORNER)
views_open $corner

# Read the sign-off parasitics of this corner
set spef [views_env VIEWS_SPEF build/signoff/$views(top)/parasitics/$corner.spef]
if {![file exists $spef]} {
    error "clock latency: no parasitics at $spef"
}
views_log "reading $spef"
read_spef $spef

# Check that every driven wire has parasitics
# Parasitics of another layout match few nets, and the latencies would then leave out most wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr bare
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare > 0} {
    error "clock latency: $bare driven nets have no parasitics in $spef"
}

# Time the functional mode without derates
# The chip's own timing derates the block's paths, so the figures here are nominal.
views_read_sdc [views_env FLOW_SDC_DIR constraints]/$views(top)_func.sdc
unset_timing_derate
set clocks {clk ring_clk tck}
set interfaces {
    clk {s_axis_* m_axis_*}
    ring_clk {ring_in_* ring_out_*}
    tck {tms tdi tdo}
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Edge times of each clock
foreach clock $clocks {
    lassign [[lindex [get_clocks $clock] 0] waveform] rise fall
    set edge_time($clock,^) [ps $rise]
    set edge_time($clock,v) [ps $fall]
}

# Find the transition that clocks a register at its pin
# Clock gates pass the clock on and are left out.
proc active_transition {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set transition ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
            continue
        }
        if {[sta::is_clock [$edge to_pin]]} {
            set transition ""
            break
        }
        set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $transition
}

# Latency of each register clock pin
# The arrival lines name the source edge, so a register behind an inverted clock is measured from the falling edge.
proc sink_latency {clock pin} {
    set transition [active_transition $pin]
    if {$transition eq ""} {
        return {}
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text \n] {
        set pattern {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
        if {![regexp $pattern $line -> name edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set early [expr {$transition eq "rise" ? $rise_early : $fall_early}]
        set late [expr {$transition eq "rise" ? $rise_late : $fall_late}]
        if {$early ne "---"} {
            set time $::edge_time($clock,$edge)
            return [list $edge [expr {$early - $time}] [expr {$late - $time}]]
        }
    }
    error "clock latency: no $clock arrival at [get_full_name $pin]"
}

foreach clock $clocks {
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latency [sink_latency $clock $pin]
        if {$latency ne ""} {
            set sink($clock,[get_full_name $pin]) $latency
            incr count
        }
    }
    views_log "$clock: $count register clock pins"
}

# Collect the port registers of each interface
# Inputs are followed to the registers that capture them and outputs back to those that launch them, on enabled arcs.
proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

foreach clock $clocks {
    set port_pins($clock) {}
    foreach port [get_ports [dict get $interfaces $clock]] {
        if {[get_property $port direction] eq "input"} {
            foreach end [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
                lappend port_pins($clock) [clock_pin [$end instance]]
            }
        } else {
            foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
                lappend port_pins($clock) [get_full_name $start]
            }
        }
    }
    set port_pins($clock) [lsort -unique [lsearch -all -inline -not -exact $port_pins($clock) ""]]
    foreach name $port_pins($clock) {
        if {![info exists sink($clock,$name)]} {
            error "clock latency: port register $name is not clocked by $clock"
        }
    }
}

# Measure the delay of the driving cell at each clock port
# The constraints put a driving cell before each clock port. Its delay lies inside every latency below.
foreach clock $clocks {
    set inputs [get_ports [dict get $interfaces $clock] -filter "direction == input"]
    set end [lindex [find_timing_paths -from $inputs -path_delay min -group_path_count 1] 0]
    if {$end eq ""} {
        error "clock latency: no path from the $clock ports"
    }
    set start [[$end target_clk_path] start_path]
    set driver($clock) [expr {[ps [$start arrival]] - [ps [$end target_clk_time]]}]
}

# Print the latency table
file mkdir $views(out)
set report_file $views(out)/clock_latency_$corner.txt
set report [open $report_file w]
proc report_line {text} {
    puts $text
    puts $::report $text
}

report_line "clock latency at $corner, ps from the clock source"
report_line [format "%-9s %8s %8s %8s %8s %8s %8s %8s %8s %8s" clock driver sinks min mean max ports min max skew]
foreach clock $clocks {
    set early {}
    set late {}
    set middle {}
    foreach name [array names sink $clock,*] {
        lassign $sink($name) edge first last
        lappend early $first
        lappend late $last
        lappend middle [expr {($first + $last) / 2.0}]
    }
    set port_early {}
    set port_late {}
    foreach name $port_pins($clock) {
        lassign $sink($clock,$name) edge first last
        lappend port_early $first
        lappend port_late $last
    }
    set port_min [tcl::mathfunc::min {*}$port_early]
    set port_max [tcl::mathfunc::max {*}$port_late]
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set row [list $clock $driver($clock) [llength $early] [tcl::mathfunc::min {*}$early] $mean \
        [tcl::mathfunc::max {*}$late] [llength $port_pins($clock)] $port_min $port_max [expr {$port_max - $port_min}]]
    report_line [format "%-9s %8.1f %8d %8.1f %8.1f %8.1f %8d %8.1f %8.1f %8.1f" {*}$row]
}

# Time the ring and TAP ports
# Output times count from the launching edge and input times from the capturing edge, both at the clock source.
proc output_times {port} {
    set times {}
    foreach delay {max min} {
        set end [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
        if {$end eq ""} {
            error "clock latency: no path to [get_full_name $port]"
        }
        set clock [get_name [$end target_clk]]
        set launch [clock_pin [[$end startpoint] instance]]
        set edge [lindex $::sink($clock,$launch) 0]
        lappend times [expr {[ps [$end data_arrival_time]] - $::edge_time($clock,$edge)}]
    }
    list $edge {*}$times
}

proc input_times {port} {
    set times {}
    foreach delay {max min} {
        set end [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1] 0]
        if {$end eq ""} {
            error "clock latency: no path from [get_full_name $port]"
        }
        set wire [expr {[ps [$end data_arrival_time]] - [ps [[lindex [$end points] 0] arrival]]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "^" : "v"}]
        if {$delay eq "max"} {
            lappend times [expr {$wire + $margin - $latency}]
        } else {
            lappend times [expr {$latency + $margin - $wire}]
        }
    }
    list $edge {*}$times
}

report_line ""
report_line "ring and TAP port timing at $corner, ps from the clock edge at the source"
report_line [format "%-16s %-9s %4s %8s %8s %8s %8s" ports clock edge out_max out_min setup hold]
foreach {group clock} {ring_out_* ring_clk ring_in_* ring_clk tdo tck tdi tck tms tck} {
    set rows {}
    foreach port [get_ports $group] {
        if {[get_property $port direction] eq "input"} {
            lassign [input_times $port] edge setup hold
            lappend rows [list $edge "" "" $setup $hold]
        } else {
            lassign [output_times $port] edge out_max out_min
            lappend rows [list $edge $out_max $out_min "" ""]
        }
    }
    set edges [lsort -unique [lmap row $rows {lindex $row 0}]]
    set cells [list $group $clock [join $edges /]]
    foreach {column pick} {1 max 2 min 3 max 4 max} {
        set values [lsearch -all -inline -not -exact [lmap row $rows {lindex $row $column}] ""]
        lappend cells [expr {[llength $values] ? [format %.1f [tcl::mathfunc::$pick {*}$values]] : "-"}]
    }
    report_line [format "%-16s %-9s %4s %8s %8s %8s %8s" {*}$cells]
}
close $report
views_log "wrote $report_file"
