# HDC engine low-power revision layout settings

# Release 1.x settings
# The revision keeps the period, outline, macro rows, band, grid, bumps, routing layers and thread counts of release 1.x.
source flow/hdc_engine/setup.tcl

# Design
set flow(sdc) [flow_env FLOW_SDC constraints/hdc_engine_lp/hdc_engine_flow.sdc]
set flow(build) [flow_env FLOW_BUILD build/lp/layout]

# Repair
# Keep the buffer on every port. A rebuild from synthesis (release 2.0) saw repair after the tree take out the buffer
# on rst_n, which then met the reset bypass directly, and sign-off wants a buffer between every port and its logic.
set flow(keep_port_buffers) 1
