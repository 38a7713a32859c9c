# DESIGN
set design_top pwc
set design_macros {fakeram7_64x256 fakeram7_256x32}
set bank_macro fakeram7_64x256
set hint_macro fakeram7_256x32
set sdc_files(func) {constraints/pwc_func.sdc constraints/pwc_ports.sdc}
set sdc_files(mbist) {constraints/pwc_mbist.sdc constraints/pwc_ports.sdc}
set sdc_files(shift) {constraints/pwc_shift.sdc constraints/pwc_ports.sdc}

# SYNTHESIS
# The first flavour gives the flops. DFFHQx4 has no scan twin, so flops map
# to DFFHQN, which SDFH replaces at scan insertion.
set vt_flavours {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synth_period 1176

# FLOORPLAN
# The core is sized for the cell area expected after scan, clock tree and
# repair, since the 53% is a target for the finished block. The routed
# layout of run route3 held 1.15 times the synthesized cell area, taps
# included.
set target_utilization 0.53
set aspect_ratio 4.0
set cell_growth 1.15
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
set pair_channel 20.0
set pair_gap 6.0
set hint_channel_min 8.0
set tap_distance 25
set row_min_width 3.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set fill_pin_span 40.0
set mnt_pin_span 30.0

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set top_width 1.6
set top_pitch 10.8

# PLACEMENT
set routing_layer_min M2
set routing_layer_max M7
set place_density 0.62
set upper_padding 1
set tie_separation 2.0
set setup_margin 0

# CLOCK TREE
# BUFx12f leaves and BUFx24 branches, timed on M5 wire. The macros get a
# spine of their own after the tree is built, hung where the tree leads the
# registers that feed them by the plan's 80 ps. Clock gates, early macros and
# the roots of ahb_clk and tck get delay buffers until they meet their
# arrival.
set clock_wire_layer M5
set clock_root_buffer BUFx24
set clock_buffers {BUFx12f}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_delay_buffer BUFx4f
set gate_balance_tolerance 10
set gate_delay_limit 3
set macro_spine_buffer BUFx12f
set macro_clock_lead 80
set macro_clock_tolerance 10
set macro_tap_weight 0.2
set macro_delay_limit 8
set clock_balance_tolerance 10
set clock_delay_limit 40
set clock_setup_margin 10
set clock_hold_margin 15
set port_hold_extra 10
set hold_uncertainty 8
# Fill data and sweep selects fan out across the block from one driver; a
# 170 um branch behind a BUFx2 came out at 344 ps of slew (run outline1).
set slew_margin 15
set max_wire_length 150

# ROUTING
# Clock nets stay on M4 and up, where the tree's wire was estimated. The
# router's first layer is M2, since M1 carries the rails.
set clock_layer_min M4
set routing_adjustment 0.25
set global_route_iterations 30

# The rows stop a halo short of the macro row, and the band left under each
# macro has free M2 and M3. The global router ran the macro clock spine there
# on M2 for 72 um, which made banks 6 and 7 late by 26 ps once extracted, so
# the band has no M2 or M3 tracks for the global router.
proc adjust_macro_bands {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set band [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      foreach layer {M2 M3} {
        set_global_routing_region_adjustment $band -layer $layer -adjustment 0.99
      }
    }
  }
}
set route_setup_margin 5
set route_hold_margin 10
set antenna_iterations 5
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
