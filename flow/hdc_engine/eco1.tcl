# HDC engine functional ECO settings (release 1.1)

# Start
# The ECO starts from the release 1.0 routed and filled database, which the flow rebuilds unchanged.
set eco1(base_db) [flow_env ECO_BASE_DB build/hdc_engine/11_final.odb]
set eco1(base_chains) [flow_env ECO_BASE_CHAINS build/hdc_engine/hdc_engine.scan_chains]
set eco1(plan) [flow_env ECO_PLAN build/eco1/layout/eco1.plan.tcl]
set eco1(prefix) eco1

# Drivers
# A released driver that takes this many new loads or more is upsized in proportion to its loads.
set eco1(upsize_loads) 3

# Placement window
# Fillers are taken out only within these distances of each new cell's target and of each resized cell, so that the
# legalizer finds room next to the pins and nowhere else.
set eco1(window) 1.0
set eco1(resize_window) 3.0

# Scan stitch
# A new flop joins a chain between two flops of its own clock. Among the links within the detour bound of the best
# one, the shortest chain is taken, which keeps the chains within their 2% band.
set eco1(stitch_detour_slack) 15.0
set eco1(stitch_candidates) 40

# Clock leaves
# A new flop joins the clock leaf of the nearest flop of its clock. Where that flop lies farther than this, the new flop
# is placed beside it, because a long branch of the leaf would break the clock slew limit.
set eco1(clock_reach) 10.0
