# HDC engine 1.6 GHz grade layout settings

# Release 1.x settings
# The grade keeps the outline, macro rows, band, pins, grid, bumps and routing layers of release 1.x.
source flow/hdc_engine/setup.tcl

# Design
set flow(sdc) [flow_env FLOW_SDC constraints/hdc_engine_1600/hdc_engine_flow.sdc]
set flow(build) [flow_env FLOW_BUILD build/grade/layout]
