# HDC engine 1.6 GHz grade, clock settings

source flow/hdc_engine/clock.tcl
