# HDC engine low-power revision, floorplan

source flow/hdc_engine/floorplan.tcl

# Fix the pins where release 1.3 has them
# The pin placer follows the netlist's connections, so a new netlist would move pins. Every pin takes its release 1.3
# layer, shape and place from the pin table of release 1.3's LEF.
source flow/hdc_engine_1600/pins.tcl
flow_log "floorplan: [llength [get_ports *]] ports, pins fixed from the pin table of release 1.3"
