# Spare cell ECO: the spliced layout as a database

source flow/lib/flow.tcl
flow_setup
source $flow(block_dir)/eco2.tcl
set stage [flow_env ECO2_ROUTE_STAGE 2_route]
set ::clock_tree_built 1

# Read the released layout with the new wiring spliced in
flow_read_lefs
read_def $flow(build)/$stage.spliced.def

# Give the supply rules again, which a layout file does not carry either, so that refill connects its cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
flow_read_libraries $flow(corners)
flow_timing
flow_layers
set block [ord::get_db_block]

# Set dont_touch on the spares again, which a layout file does not carry
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
flow_log "$stage: $spares spare cells set dont_touch"

# Check the wiring
set antennas [check_antennas -report_file $flow(build)/reports/$stage.antenna.rpt]
if {$antennas > 0} {
    error "$stage: $antennas antenna violations"
}
flow_save $stage
flow_extract $stage
flow_report_area $stage
