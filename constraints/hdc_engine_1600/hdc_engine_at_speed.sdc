# HDC engine 1.6 GHz grade, ports and crossings at speed

set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Stream in
set stream_in_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$clk_arrival -max 320 $stream_in_inputs
set_input_delay {*}$clk_arrival -min 0 $stream_in_inputs
set_output_delay {*}$clk_arrival -max 320 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_tready]

# Stream out
set stream_out_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$clk_arrival -max 285 $stream_out_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_out_outputs
set_input_delay {*}$clk_arrival -max 285 [get_ports m_axis_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_tready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_header ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_header ring_out_data*}]
set_input_delay {*}$ring_arrival -max 2000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 2000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Scan ports, idle at speed
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_arrival -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0 [get_ports scan_out*]

# Datapath and ring resets
# rst_n and ring_rst_n are asynchronous pins that enter two-flop reset synchronizers. Bound their delay by one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Remove the hold check on both resets, because they have no phase relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Every crossing between clk and ring_clk ends in a synchronizer or in data held until its synchronized request arrives. Bound each by one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Remove hold on that crossing, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings from ring_clk to clk in the same way.
set_max_delay 625 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Remove hold on that crossing, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
