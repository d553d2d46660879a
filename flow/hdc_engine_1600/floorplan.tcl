# HDC engine 1.6 GHz grade, floorplan

source flow/hdc_engine/floorplan.tcl

# Fix the pins where release 1.3 has them
# The pin placer follows the netlist's connections, so the grade's own netlist would move pins. The grade must fit any
# slot of the engine row, so every pin takes its release 1.3 layer, shape and place from the pin table.
source flow/hdc_engine_1600/pins.tcl
flow_log "floorplan: [llength [get_ports *]] ports, pins fixed from the pin table of release 1.3"
