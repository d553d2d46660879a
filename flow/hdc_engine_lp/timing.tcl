# HDC engine low-power revision, timing settings of the flow

source flow/hdc_engine/timing.tcl
