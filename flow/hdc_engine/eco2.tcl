# HDC engine spare cell ECO settings (release 1.2)

# Start
# The ECO starts from the release 1.1 routed and filled database, which the release 1.1 ECO rebuilds unchanged.
set eco2(base_db) [flow_env ECO2_BASE_DB build/eco1/layout/11_final.odb]
set eco2(plan) [flow_env ECO2_PLAN build/eco2/layout/eco2.plan.tcl]

# Routing
# Only the new nets and the released nets that gain or lose a pin are routed. Every other signal net keeps its wires,
# held as a special net while the router runs, so that no released wire moves.
set eco2(route_layers) {M2 M7}
