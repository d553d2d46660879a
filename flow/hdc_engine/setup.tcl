# HDC engine layout settings

# Design
set flow(top) hdc_engine
set flow(netlist) [flow_env FLOW_NETLIST build/synth/hdc_engine.synth.v]
set flow(sdc) [flow_env FLOW_SDC constraints/hdc_engine_flow.sdc]
set flow(build) [flow_env FLOW_BUILD build/hdc_engine]
set flow(threads) [flow_env FLOW_THREADS 4]

# Libraries
# The slow corner is read alone up to placement, which is timed at SS. RVT is read for the clock gates that the RTL
# instantiates and the port drivers that the SDC names, and is barred from repair below.
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(tech_lef) $flow(platform)/lef/asap7_tech_1x_201209.lef
set flow(cell_lefs) [list \
    $flow(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $flow(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $flow(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set flow(macro_lefs) [list \
    $flow(platform)/lef/fakeram_256x64.lef \
    $flow(platform)/lef/fakeram_256x128.lef]
# From the clock tree on, the stages time SS and FF together. The macros have one view, which both corners read.
set flow(corners) {slow fast}
foreach {corner kit_corner} {slow SS fast FF} {
    set flow(libs_$corner) {}
    # Take one file of each cell family, because the kit gives SIMPLE RVT FF under two dates.
    foreach vt {LVT SLVT RVT} {
        set families {}
        foreach lib [lsort [glob $flow(platform)/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]] {
            regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family
            if {$family in $families} {
                continue
            }
            lappend families $family
            lappend flow(libs_$corner) $lib
        }
    }
    lappend flow(libs_$corner) \
        $flow(platform)/lib/NLDM/fakeram_256x64.lib \
        $flow(platform)/lib/NLDM/fakeram_256x128.lib
}
set flow(libs) $flow(libs_slow)
set flow(rc_script) $flow(platform)/setRC.tcl
set flow(rc_rules) $flow(platform)/rcx_patterns.rules
set flow(site) asap7sc7p5t
set flow(tracks_script) $flow(platform)/openRoad/make_tracks.tcl

# Barred cells
# Repair keeps to full-size LVT and SLVT cells, with flops and latches in LVT alone. DFFHQx4 and DFFLQx4 have no scan twin.
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Floorplan outline
set flow(utilization) 0.63
set flow(aspect) 1.5
set flow(core_height_min) 186.0
set flow(core_margin) {2.052 1.35}
# Cell area growth from the scan netlist to the routed design: clock trees, hold buffers and repair.
set flow(cell_growth) 0.10
# Fixed outline, {core width, core height} in um, frozen with the RTL. Empty: size from the netlist.
set flow(core_size) {291.222 194.130}

# Macro rows and band
set flow(macro_64) fakeram_256x64
set flow(macro_128) fakeram_256x128
set flow(channel_width) 11.0
set flow(macro_halo) 2.0
set flow(ring_order) {u_in_ring u_l1_ring u_l2_ring}
set flow(weight_joint) {u_layer1 1 u_layer2 3 u_layer3 5}

# Pins
set flow(pin_layer_horizontal) M4
set flow(pin_layer_vertical) M5
set flow(pin_centre_span) 6.0

# Routing layers
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(m7_band_count) 8
set flow(m7_reserved_share) [expr {1.0 / 3.0}]

# Taps
set flow(tap_cell) TAPCELL_ASAP7_75t_L
set flow(tap_distance) 25
set flow(tap_limit) 30.0

# Power grid
set flow(rail_width) 0.018
set flow(m5_strap) {0.12 0.072 2.16}
set flow(macro_m5_strap) {0.12 0.072 2.16}
set flow(m6_strap) {0.288 0.096 4.32}
set flow(m7_strap) {0.544 0.544 2}
set flow(m8_strap) {2.0 1.0 6.25}
set flow(m9_strap) {2.0 1.0 6.25}
# Via cut pitches above M6, so that the arrays keep the deck's cut spacing.
set flow(m6_m7_cut_pitch) {0.34 0.08}
set flow(m8_m9_cut_pitch) 0.114

# Bumps
set flow(bump_pitch) 50.0
set flow(bump_offset) 25.0
set flow(bump_size) 20.0

# Scan swap
# The reset synchronizers stay plain flops, because their flops take the raw reset pin.
set flow(scan_clocks) {clk ring_clk}
set flow(scan_keep) {u_clk_reset.* u_ring_reset.*}
set flow(scan_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set flow(scan_enable_port) scan_en
set flow(scan_tie_cell) scan_tie_cell
set flow(scan_tie_net) scan_tie_lo

# Global placement
set flow(place_density) 0.62
set flow(place_pad) 1
set flow(route_adjustment) 0.25

# Repair
set flow(port_buffer) BUFx4_ASAP7_75t_L
set flow(setup_margin) 0.0
set flow(max_utilization) 90
# From the clock tree on, repair may spend more area on each point of period, and hold repair may use the kit's HB
# delay cells, which the flow bars elsewhere.
set flow(repair_area_per_period) 10
set flow(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set flow(hold_area_limit_pct) 7.0
set flow(slvt_limit_pct) 35.0

# Clock slew
# Sign-off allows 60 ps at clock pins at the typical corner. The flow reports every pin over it at SS.
set flow(clock_slew_limit) 60

# Global routing
# Capacity cuts of each layer range, in order. The last word on a layer wins.
# The first route overflowed M6 by three tracks west of the layer-2 weight macro, where every route across the
# macro must take M6, so the upper layers keep more of their tracks.
set flow(route_adjustments) {M2-M7 0.25 M6-M7 0.15}
set flow(route_allow_congestion) 0
set flow(route_setup_margin) 5
set flow(route_hold_margin) 4

# Detailed routing
set flow(route_bottom_layer) M2
set flow(route_top_layer) M7
# The kit has no antenna rules and no diode cell.
set flow(antenna_diode) {}

# Final views
# Each Vt has its own fill cells, and a gap takes those of its neighbours.
set flow(fill_cells) {}
foreach vt {L SL R} {
    lappend flow(fill_cells) FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set flow(netlist_skip_cells) {FILLER* TAPCELL*}
set flow(layer_map) $flow(platform)/KLayout/asap7.lyt
set flow(cell_gds) [glob $flow(platform)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds]
# The kit's SRAM macros have no layout, so they stream as their LEF pins alone.
set flow(gds_empty_cells) {fakeram_256x64 fakeram_256x128}

# Pictures
set flow(picture_width) 900

# Early IR
# BIST case, the higher workload: all 25 macros accessed every cycle.
set flow(ir_power_total) 0.110
set flow(ir_power_macro) 0.0038
set flow(ir_voltage) 0.70
set flow(ir_limit_pct) 2.4
set flow(m8_m9_resistance) 0.01
