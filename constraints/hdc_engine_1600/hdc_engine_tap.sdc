# HDC engine 1.6 GHz grade, TAP ports and crossings

set tck_arrival [at_mean_arrival tck]
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]

# TMS and TDI
set_input_delay {*}$tck_arrival -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_arrival -min 0 [get_ports {tms tdi}]

# TDO
# TDO is launched on the falling edge and taken by the next TAP on the rising edge, so it has half a period less the budget.
set_output_delay {*}$tck_arrival -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0 [get_ports tdo]

# TAP reset
# trst_n clears the TAP registers asynchronously in every mode. Bound its delay by one clk period to keep recovery in view.
set_max_delay 625 -ignore_clock_latency -from [get_ports trst_n]
# Remove the removal check on trst_n, because the pin has no phase relation to tck.
set_false_path -hold -from [get_ports trst_n]

# Crossings into tck
# The TAP reads clk and ring_clk status through its own synchronizers. Bound each crossing by one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks {clk ring_clk}] -to [get_clocks tck]
# Remove hold on those crossings, because tck is asynchronous to both clocks.
set_false_path -hold -from [get_clocks {clk ring_clk}] -to [get_clocks tck]

# Crossings out of tck
# MBIST_CTRL.RUN is synchronized in clk and test_mode is static while the engine runs. Bound each crossing by one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk ring_clk}]
# Remove hold on those crossings, because tck is asynchronous to both clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk ring_clk}]
