# HDC engine metal-only ECO settings (release 1.3)

# Start
# The ECO starts from the release 1.2 routed and filled database, which the release 1.2 ECO rebuilds unchanged.
set eco3(base_db) [flow_env ECO3_BASE_DB build/eco2/layout/11_final.odb]
set eco3(plan) [flow_env ECO3_PLAN build/eco3/layout/eco3.plan.tcl]

# Routing
# New wiring stays on M1 to M4, so that M5 and above and their vias keep release 1.2's masks. The router's own layer
# range stays as released, because a net with wire above the top layer would be routed anew.
set eco3(new_layers) M2-M4
set eco3(route_layers) {M2 M7}
