# HDC engine 1.6 GHz grade, timing settings of the flow

source flow/hdc_engine/timing.tcl
