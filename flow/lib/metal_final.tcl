# Metal-only ECO: final stage

source flow/lib/flow.tcl
flow_setup
flow_open 2_route

# Keep the released fill
# A metal-only ECO leaves every cell of the base layers as it was, fill included, so no refill is run.
global_connect
check_placement -verbose

# Write the final database, layout and netlist
flow_report_area 11_final
flow_save 11_final
file copy -force $flow(build)/11_final.odb $flow(build)/$flow(top).final.odb
file copy -force $flow(build)/11_final.def $flow(build)/$flow(top).final.def
write_verilog -remove_cells $flow(netlist_skip_cells) $flow(build)/$flow(top).final.v
flow_log "final: $flow(build)/$flow(top).final.def and $flow(top).final.v"

# List what the GDS stream reads
set channel [open $flow(build)/$flow(top).stream w]
puts $channel "def $flow(build)/$flow(top).final.def"
puts $channel "gds $flow(build)/$flow(top).final.gds"
puts $channel "layer_map $flow(layer_map)"
puts $channel "lef [concat [list $flow(tech_lef)] $flow(cell_lefs) $flow(macro_lefs)]"
puts $channel "cell_gds $flow(cell_gds)"
puts $channel "empty $flow(gds_empty_cells)"
close $channel
