# Power estimate of a placed layout at TT

source flow/lib/flow.tcl
flow_setup
set stage [flow_env FLOW_POWER_STAGE 6_repair]
set mode [flow_env FLOW_POWER_MODE func]
set activity [flow_env FLOW_POWER_ACTIVITY ""]
if {$activity eq "" || ![file exists $activity]} {
    flow_log "power estimate: FAIL no activity file '$activity'"
    exit 1
}

# Read the typical libraries, one file of each cell family as the flow's corners do
set libs {}
foreach vt {LVT SLVT RVT} {
    set families {}
    foreach lib [lsort [glob $flow(platform)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family
        if {$family in $families} {
            continue
        }
        lappend families $family
        lappend libs $lib
    }
}
lappend libs $flow(platform)/lib/NLDM/fakeram_256x64.lib $flow(platform)/lib/NLDM/fakeram_256x128.lib

# Open the placed layout with placement estimates and the mode's constraints
flow_log "power estimate: opening [flow_db $stage] in $mode with $activity"
read_db [flow_db $stage]
foreach lib $libs {
    read_liberty $lib
}
read_sdc [flow_env FLOW_SDC_DIR constraints]/$flow(top)_$mode.sdc
source $flow(rc_script)
flow_layers
estimate_parasitics -placement

# Set the workload's activity on every pin and port that it names, then report
# The activity comes from a gate-level run of another netlist, so pins that it does not name take the activity
# that the tool propagates from those that it does.
# The file gives toggles a second, and set_power_activity takes them per cycle of the fastest clock.
set cycle [expr {[get_property [get_clocks clk] period] * 1e-12}]
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin toggles duty} {
    set_power_activity -pins $pin -activity [expr {$toggles * $::cycle}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port toggles duty} {
    set_power_activity -input_ports $port -activity [expr {$toggles * $::cycle}] -duty $duty
}
source $activity
set report $flow(build)/reports/$stage.$mode.power.rpt
report_power > $report
flow_log "power estimate: written to $report"
