# HDC engine 1.6 GHz grade layout settings

# Release 1.x settings
# The grade keeps the outline, macro rows, band, pins, grid, bumps and routing layers of release 1.x.
source flow/hdc_engine/setup.tcl

# Design
set flow(sdc) [flow_env FLOW_SDC constraints/hdc_engine_1600/hdc_engine_flow.sdc]
set flow(build) [flow_env FLOW_BUILD build/grade/layout]

# Repair
# Repair after the tree took out the buffer on rst_n, which then met the reset bypass directly, and sign-off wants a
# buffer between every port and its logic.
set flow(keep_port_buffers) 1
