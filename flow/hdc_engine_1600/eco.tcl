# HDC engine 1.6 GHz grade, ECO settings

source flow/hdc_engine/eco.tcl
