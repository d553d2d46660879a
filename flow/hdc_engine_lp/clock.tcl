# HDC engine low-power revision, clock settings

source flow/hdc_engine/clock.tcl

# Bank clock gates
# The tree is built through every bank gate, so each gate drives the root of its own subtree (up to 2,400 flops on a
# MAC array). Each therefore takes the stronger gate cell, as the drain gates do. The macro gates are listed already.
lappend flow(cts_strong_gates) \
    u_layer*.u_mac_gate.u_icg \
    u_layer*.u_requantizer.u_data_gate.u_icg \
    u_layer*.u_crossbar_gate.u_icg \
    u_layer*.u_weight_gate.u_icg \
    u_layer*.u_pack_gate.u_icg \
    u_layer*.u_info_gate.u_icg \
    u_residual_out.u_pix_gate.u_icg \
    u_residual_out.u_request_gate.u_icg \
    u_residual_out.u_response_gate.u_icg \
    u_residual_out.u_input_gate.u_icg \
    u_residual_out.u_out_gate.u_icg \
    u_stream_in.u_data_gate.u_icg \
    *.u_collar.u_access_gate.u_icg \
    u_layer*.u_weight.u_access_gate.u_icg
