# Port timing of the block and of its model

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_timing: $name is not set"
    }
    return $::env($name)
}

proc check_log {message} {
    puts "views_timing: $message"
    flush stdout
}

set role [check_env VIEWS_CHECK_ROLE]
set corner [check_env VIEWS_CHECK_CORNER]
set table [check_env VIEWS_CHECK_TABLE]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's libraries of the corner
proc read_corner_libraries {platform corner vts} {
    foreach vt $vts {
        set families {}
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $library] -> family
            if {$family in $families} {
                continue
            }
            lappend families $family
            read_liberty $library
        }
    }
}

# Write the worst setup and hold path of every data port, for each edge at the port
# An input gives the latest and earliest arrival that its port may take, and an output the latest and earliest
# arrival that it shows, both counted from the clock edge at the clock port.
proc write_port_timing {file} {
    set channel [open $file w]
    set count 0
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set port [get_ports $name]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} {
            continue
        }
        foreach kind {setup hold} delay {max min} {
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
                } else {
                    set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
                }
                set worst ""
                foreach path $paths {
                    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                        set worst $path
                    }
                }
                if {$worst eq ""} {
                    puts $channel [join [list $name $direction $kind $edge - - - -] "\t"]
                    continue
                }
                set slack [get_property $worst slack]
                set points [get_property $worst points]
                if {$direction eq "input"} {
                    set arrival [get_property [lindex $points 0] arrival]
                    set figure [expr {$kind eq "setup" ? $arrival + $slack : $arrival - $slack}]
                } else {
                    set figure [get_property [lindex $points end] arrival]
                }
                set clocks {}
                foreach end {startpoint_clock endpoint_clock} {
                    set clock [get_property $worst $end]
                    lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
                }
                puts $channel [join [list $name $direction $kind $edge {*}$clocks [format %.2f $figure] \
                    [format %.2f $slack]] "\t"]
                incr count
            }
        }
    }
    close $channel
    check_log "wrote $count port paths to $file"
}

# Time the routed block as it was signed off
if {$role eq "block"} {
    set database [check_env VIEWS_CHECK_DB]
    set sdc [check_env VIEWS_CHECK_SDC]
    check_log "block at $corner from $database with $sdc"
    read_db $database
    read_corner_libraries $platform $corner {LVT SLVT RVT}
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_spef [check_env VIEWS_CHECK_SPEF]
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    write_port_timing $table
}

# Time the model in a wrapper under the block's port constraints
# The RVT libraries give the port drivers that the constraints name.
if {$role eq "model"} {
    set model [check_env VIEWS_CHECK_MODEL]
    check_log "model at $corner from $model"
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef [check_env VIEWS_CHECK_LEF]
    read_corner_libraries $platform $corner RVT
    read_liberty $model
    read_verilog [check_env VIEWS_CHECK_WRAPPER]
    link_design [check_env VIEWS_CHECK_WRAPPER_TOP]
    read_sdc [check_env VIEWS_CHECK_WRAPPER_SDC]
    write_port_timing $table
}
