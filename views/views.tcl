# Hand-off view sessions

proc views_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc views_log {message} {
    puts "views: $message"
    flush stdout
}

# Settings of every session
set views(top) hdc_engine
set views(database) [views_env VIEWS_DB build/hdc_engine/hdc_engine.final.odb]
set views(out) [views_env VIEWS_OUT build/views]
set views(clock_tree) [views_env VIEWS_CLOCK_TREE 1]
set views(platform) $::env(FLOW_HOME)/platforms/asap7
set views(rc_rules) $views(platform)/rcx_patterns.rules
set views(spef) $views(out)/$views(top).spef

# Open the database with one corner's libraries
# The macros have a typical view only, which every corner reads.
proc views_open {corner} {
    global views
    views_log "reading $views(database) at $corner"
    read_db $views(database)
    # Read one file of each cell family, because the kit gives SIMPLE RVT FF under two dates.
    foreach vt {LVT SLVT RVT} {
        set families {}
        foreach library [lsort [glob $views(platform)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $library] -> family
            if {$family in $families} {
                continue
            }
            lappend families $family
            read_liberty $library
        }
    }
    read_liberty $views(platform)/lib/NLDM/fakeram_256x64.lib
    read_liberty $views(platform)/lib/NLDM/fakeram_256x128.lib
}

# Read a mode's constraints as the sign-off timing reads them after the clock tree
proc views_read_sdc {sdc} {
    global views
    set ::clock_tree_built $views(clock_tree)
    read_sdc $sdc
    if {$views(clock_tree)} {
        set_propagated_clock [all_clocks]
    }
}
