# HDC engine low-power revision, ECO settings

source flow/hdc_engine/eco.tcl
