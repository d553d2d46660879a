# Worst paths of a routed layout

source flow/lib/flow.tcl
flow_setup
set mode [flow_env PATHS_MODE func]
set corner [flow_env PATHS_CORNER SS]
set check [flow_env PATHS_CHECK [expr {$corner eq "FF" ? "hold" : "setup"}]]
set layout [flow_env PATHS_LAYOUT $flow(build)/$flow(top).final.def]
set spef [flow_env PATHS_SPEF build/signoff/$flow(top)/parasitics/$corner.spef]
set count [flow_env PATHS_COUNT [expr {$check eq "setup" ? 10 : 5}]]
set report [flow_env PATHS_REPORT build/paths/$mode.$corner.$check.rpt]
set label "worst_paths: $mode $corner $check"

# Remove the last run's table, so that a failed run leaves none behind
file delete -force $report [file rootname $report].paths

proc fail {message} {
    puts "worst_paths: FAIL $message"
    exit 1
}

# Check the inputs
set sdc [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc
set corner_names {SS slow FF fast}
if {![dict exists $corner_names $corner]} {
    fail "no libraries for corner $corner, only for [dict keys $corner_names]"
}
if {$check ni {setup hold}} {
    fail "PATHS_CHECK is $check, not setup or hold"
}
foreach file [list $layout $spef $sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {[file mtime $spef] < [file mtime $layout]} {
    fail "$spef is older than $layout, so it was extracted from an earlier layout"
}
file mkdir [file dirname $report]

# Read the corner's libraries
# The timer drops the unconditional clock arc of a clock gate whenever the condition of its falling arc holds, so in
# shift, with SE high, no rising edge would pass any clock gate and the gated registers would go untimed. Take that
# condition off in a copy of the library.
set library_dir [file rootname $report].liberty
file mkdir $library_dir
set patched 0
foreach lib $flow(libs_[dict get $corner_names $corner]) {
    set channel [open $lib rb]
    if {[file extension $lib] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set removed [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$removed == 0} {
        read_liberty $lib
        continue
    }
    set copy $library_dir/[regsub {\.gz$} [file tail $lib] {}]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
    incr patched $removed
}
puts "$label: condition taken off $patched clock gate arcs"

# Read the layout
puts "$label: reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    flow_read_lefs
    read_def $layout
}

# Read the parasitics ahead of the constraints
# The port budgets refer to the register whose clock arrival is nearest the tree's mean, and that choice must be
# made on the extracted wires. A parasitics file of another layout leaves nets unannotated, so stop on any.
puts "$label: reading $spef"
read_spef $spef
report_parasitic_annotation -report_unannotated > $report.annotation
set channel [open $report.annotation]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no count of unannotated drivers in $report.annotation"
}

# Allow only drivers of nets without loads
# Spare outputs, such as the carry of a full adder whose sum alone is used, have no wires to extract.
set loaded 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
        if {$net eq "NULL" || [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                              [get_ports -quiet -of_objects $net]]] == 0} {
            continue
        }
    } elseif {[get_ports -quiet $name] eq ""} {
        fail "no pin $name, which $report.annotation lists"
    }
    incr loaded
}
if {$loaded > 0} {
    fail "$loaded drivers of loaded nets have no parasitics in $spef, see $report.annotation"
}

# Apply the mode on the propagated tree
puts "$label: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Limit the paths to some start or end points
# Each pattern names instances or ports, for example *u_macro for the SRAM macros.
set limits {}
foreach {option variable} {-from PATHS_FROM -to PATHS_TO} {
    set patterns [flow_env $variable ""]
    if {$patterns eq ""} {
        continue
    }
    set objects [concat [get_cells -quiet $patterns] [get_ports -quiet $patterns]]
    if {[llength $objects] == 0} {
        fail "$variable matches nothing: $patterns"
    }
    lappend limits $option $objects
    puts "$label: $variable $patterns, [llength $objects] instances and ports"
}

# Report the worst paths in full
set side [expr {$check eq "setup" ? "max" : "min"}]
set paths_file [file rootname $report].paths
report_checks -path_delay $side {*}$limits -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 4 > $paths_file
set channel [open $paths_file]
set text [read $channel]
close $channel

# Split one path of the report into its parts
# Every line between the header and the slack must be known, and the parts must add up to the arrival and the
# required time that the report prints, or the table would be wrong without a sign of it.
proc pin_instance {pin} {
    set slash [string last / $pin]
    return [expr {$slash < 0 ? "" : [string range $pin 0 $slash-1]}]
}

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return [expr {[string first / $name] < 0 && [get_ports -quiet $name] ne "" ? "port" : "top"}]
}

proc is_macro {cell} {
    set master [[ord::get_db] findMaster $cell]
    return [expr {$master ne "NULL" && [$master isBlock]}]
}

proc parse_path {lines} {
    set path [dict create start "" end "" launch_edge 0.0 capture_edge 0.0 launch_latency 0.0 capture_latency 0.0 \
        crpr 0.0 uncertainty 0.0 library 0.0 input_delay 0.0 output_delay 0.0 cell 0.0 wire 0.0 macro "" depth 0 arrival "" required "" slack ""]
    set section launch
    set clock_rows {}
    set data_rows {}
    set capture_rows {}
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set path start $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {[regexp {^\s+\(.*\)$} $line] || [regexp {^(Path Group|Path Type):} $line]
                  || [regexp {^\s*Delay\s+Time\s+Description\s*$} $line] || [regexp {^-+$} $line]
                  || [string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time edge pin cell]} {
            set row [list $delay $time $pin $cell]
            if {$section eq "capture"} {
                lappend capture_rows $row
            } elseif {$section eq "launch" && [pin_instance $pin] ne [dict get $path start]} {
                lappend data_rows $row
                set section data
            } elseif {$section in {launch clock}} {
                lappend clock_rows $row
                if {[pin_instance $pin] eq [dict get $path start]} {
                    set section data
                }
            } else {
                lappend data_rows $row
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $line -> delay time]} {
            dict set path [expr {$section eq "capture" ? "capture_edge" : "launch_edge"}] $time
            if {$section eq "launch"} {
                set section clock
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock source latency\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?input external delay\s*$} $line -> delay time]} {
            dict set path input_delay $delay
            set section data
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time\s*$} $line -> time]} {
            if {[dict get $path arrival] eq ""} {
                dict set path arrival $time
            }
            set section capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(max_delay|min_delay)\s*$} $line -> delay time]} {
            dict set path capture_edge $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty\s*$} $line -> delay]} {
            dict set path uncertainty $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism\s*$} $line -> delay]} {
            dict set path crpr $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library (setup|hold|recovery|removal) time|clock gating (setup|hold) time)\s*$} $line -> delay]} {
            dict set path library $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?output external delay\s*$} $line -> delay]} {
            dict set path output_delay $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time\s*$} $line -> time]} {
            if {[dict get $path required] eq ""} {
                dict set path required $time
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict set path slack $slack
        } else {
            fail "unknown line in the report of [dict get $path end]: '$line'"
        }
    }
    foreach key {start end arrival required slack} {
        if {[dict get $path $key] eq ""} {
            fail "no $key in the report of a path to [dict get $path end]"
        }
    }

    # Clock latencies
    # A path from a port takes the latency of the register that its input delay refers to.
    if {[llength $clock_rows]} {
        dict set path launch_latency [expr {[lindex $clock_rows end 1] - [dict get $path launch_edge]}]
    }
    if {[llength $capture_rows]} {
        dict set path capture_latency [expr {[lindex $capture_rows end 1] - [dict get $path capture_edge]}]
    }

    # Cell and wire delay of the data path
    # The first row is the launching arc. After it, a row on the instance of the row before is a cell arc, and any
    # other row is a wire.
    set previous ""
    foreach row $data_rows {
        lassign $row delay time pin cell
        set instance [pin_instance $pin]
        if {$previous eq ""} {
            dict set path cell [expr {[dict get $path cell] + $delay}]
            if {[is_macro $cell]} {
                dict set path macro $delay
            }
        } elseif {$instance ne "" && $instance eq $previous} {
            dict set path cell [expr {[dict get $path cell] + $delay}]
            dict incr path depth
        } else {
            dict set path wire [expr {[dict get $path wire] + $delay}]
        }
        set previous [expr {$instance eq "" ? "-" : $instance}]
    }
    if {$previous eq ""} {
        fail "no data path in the report of [dict get $path end]"
    }
    dict set path start_pin [lindex $data_rows 0 2]
    dict set path end_pin [lindex $data_rows end 2]
    dict set path skew [expr {[dict get $path capture_latency] - [dict get $path launch_latency]}]

    # Check that the parts add up
    set arrival [expr {[dict get $path launch_edge] + [dict get $path launch_latency] + [dict get $path input_delay] \
        + [dict get $path cell] + [dict get $path wire]}]
    set required [expr {[dict get $path capture_edge] + [dict get $path capture_latency] + [dict get $path crpr] \
        + [dict get $path uncertainty] + [dict get $path library] + [dict get $path output_delay]}]
    if {abs($arrival - [dict get $path arrival]) > 0.01 || abs($required - [dict get $path required]) > 0.01} {
        fail [format "the parts of the path to %s give %.4f arrival and %.4f required, the report %.4f and %.4f" \
            [dict get $path end] $arrival $required [dict get $path arrival] [dict get $path required]]
    }
    dict set path edge [expr {[dict get $path capture_edge] - [dict get $path launch_edge]}]
    dict set path external [expr {[dict get $path input_delay] - [dict get $path output_delay]}]
    return $path
}

set paths {}
set lines {}
foreach line [split $text \n] {
    if {[string match Startpoint:* $line] && [llength $lines]} {
        lappend paths [parse_path $lines]
        set lines {}
    }
    if {[string match Startpoint:* $line] || [llength $lines]} {
        lappend lines $line
    }
}
if {[llength $lines]} {
    lappend paths [parse_path $lines]
}
set paths [lrange $paths 0 $count-1]
if {[llength $paths] == 0} {
    fail "no constrained $check path in $paths_file"
}

# Check the first path against the worst slack
if {[llength $limits]} {
    set worst_end [lindex [find_timing_paths -path_delay $side {*}$limits -group_path_count 1 -sort_by_slack] 0]
    set worst [expr {[$worst_end slack] * 1e12}]
} else {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
set first [dict get [lindex $paths 0] slack]
if {abs($worst - $first) > 0.01} {
    fail [format "the first path has %.4f ps of slack and the worst is %.4f ps" $first $worst]
}

# Write the table
# The edge is the capture edge less the launch edge, or the bound of a max_delay. The uncertainty, pessimism
# removal and library columns carry the signs that the report gives them in the required time, and external is
# the input delay less the output delay.
set formula [expr {$check eq "setup"
    ? "slack = edge + skew + crpr + uncertainty + library - external - cell - wire"
    : "slack = cell + wire + external - edge - skew - crpr - uncertainty - library"}]
set heading [format "%4s %8s %8s %7s %6s %6s %6s %6s %6s %6s %6s %5s  %-24s %s" \
    rank slack edge skew crpr uncert library extern cell wire macro depth unit "start / end"]
set channel [open $report w]
set scope ""
foreach {option variable} {from PATHS_FROM to PATHS_TO} {
    if {[flow_env $variable ""] ne ""} {
        append scope " $option [flow_env $variable {}]"
    }
}
puts $channel "Worst $check paths$scope, $mode mode, $corner corner, on [file tail $layout] and [file tail $spef]"
puts $channel "Times in ps. $formula."
puts $channel ""
puts $channel $heading
puts $heading
set rank 0
foreach path $paths {
    incr rank
    set start_unit [unit_of [dict get $path start]]
    set end_unit [unit_of [dict get $path end]]
    set unit [expr {$start_unit eq $end_unit ? $start_unit : "$start_unit>$end_unit"}]
    set macro [expr {[dict get $path macro] eq "" ? "-" : [format %.1f [dict get $path macro]]}]
    set row [format "%4d %8.1f %8.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6s %5d  %-24s %s" \
        $rank [dict get $path slack] [dict get $path edge] [dict get $path skew] [dict get $path crpr] \
        [dict get $path uncertainty] [dict get $path library] [dict get $path external] [dict get $path cell] \
        [dict get $path wire] $macro [dict get $path depth] $unit [dict get $path start_pin]]
    puts $channel $row
    puts $row
    set row [format "%*s%s" [expr {[string length $row] - [string length [dict get $path start_pin]]}] "" [dict get $path end_pin]]
    puts $channel $row
    puts $row
}
close $channel
puts [format "%s: worst slack %.1f ps, %d paths in %s" $label $worst [llength $paths] $report]
