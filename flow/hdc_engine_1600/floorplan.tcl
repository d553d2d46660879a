# HDC engine 1.6 GHz grade, floorplan

source flow/hdc_engine/floorplan.tcl
