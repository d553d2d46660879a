# Layout tool hooks

# Clock trees
# The tree builder spends skew on timing unless a bound is given, and aims at the libraries' slew unless told.
proc tool_options_clock_tree {} {
    return [list -max_skew $::flow(cts_max_skew) -max_slew $::flow(cts_max_slew)]
}

# Repair from the clock tree on
# Close the ends within reach even where a few cannot meet, and let repair spend more area on each point of period.
# Where the block's settings ask for it, repair keeps the buffer on each port.
proc tool_step_repair_setup {} {
    set_opt_config -close_reachable 1 -area_per_period $::flow(repair_area_per_period)
    if {[info exists ::flow(keep_port_buffers)] && $::flow(keep_port_buffers)} {
        set_opt_config -keep_port_buffers 1
    }
}

# Design rule check of one area
# The layout tool keeps the router's rule check in its own namespace.
proc tool_step_check_drc {box file} {
    drt::check_drc -box $box -output_file $file
}
