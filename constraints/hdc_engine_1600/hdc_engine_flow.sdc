# HDC engine 1.6 GHz grade, timing for synthesis and layout

# Clocks
create_clock -name clk -period 625 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
source constraints/hdc_engine_margins.sdc

# Ports and crossings
# scan_en and test_mode are left free here, so that layout also repairs hold on the shift paths.
source constraints/hdc_engine_drive.sdc
source /opt/signoff/sdc.tcl
source constraints/hdc_engine_1600/hdc_engine_at_speed.sdc
source constraints/hdc_engine_1600/hdc_engine_tap.sdc
