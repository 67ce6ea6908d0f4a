# Layout settings of the imager, by stage

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/sg13g2_tech.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $sram_views/lef/$sram_master.lef]
# The SRAM's Liberty comes from the kit, because the platform's copy limits its
# outputs to 6.4e-14 pF, which no load can meet.
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_views/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform/setRC.tcl
set site CoreSite
set results $::env(RESULTS)
set sdc_func $::env(SDC_FUNC)
set clk_period $::env(CLK_PERIOD)
set_thread_count $::env(THREADS)

# Outline and pins
# The outline froze with the RTL of release 1.0, and the chip top holds the
# slot of release 1.1, so both grades take that die, core and pin order as
# given. Derived from the cell area of a later synthesis, the die would grow
# and the pin bands would move. The derivation stays for the record.
set growth 1.16
set target_utilization 0.53
set core_margin {10.08 11.34}
set fixed_die {0.0 0.0 2509.920 1254.960}
set fixed_core {10.08 11.34 2499.840 1243.620}
set pin_order_file doc/pin_order.txt
# Pin shapes as the pin placer drew them for release 1.1
set pin_shapes {Metal2 {0.2 0.72} Metal3 {0.72 0.2} Metal4 {0.2 0.72} Metal5 {0.72 0.2}}

# Tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get one
# pitch in each direction.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macros
set macro_halo 20.0
set west_column 60.0
set tier_gap 40.0
set line_orients {R0 MX}
set upright_orients {R90 R270}
set upright_east_room 300.0
set sram_vdd_band 38.825

# Pins
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}
set pin_band 300.0

# Power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 75.6
set m5_strap_offset 20.79
set m5_sram_strap_pitch 28.0
set m5_sram_strap_offset 4.0
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set tm1_strap_offset 13.6

# Scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gate_master sg13g2_slgcp_1
set chain_counts {clk 8 ring_clk 1}
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# Placement
set bottom_routing_layer Metal2
set top_routing_layer Metal5
set routing_layers $bottom_routing_layer-$top_routing_layer
set loop_registers u_integrator.height*
set place_density 0.62
set repair_cap_margin 20
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# Spare cells
# One group at each point of a square grid over the rows, as in release 1.3.
# A point within the halo of an SRAM, or with fewer than spare_min_cells
# logic cells within spare_reach, gets none. Every cell of a group, padded
# by spare_padding sites on each side, must stand within spare_radius of its
# point once legalized. The group's tie cells take
# every input, spare_tie_fanout each.
set spare_pitch 185.0
set spare_halo 20.0
set spare_reach 100.0
set spare_min_cells 100
set spare_radius 30.0
set spare_padding 1
set spare_cells {
  sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_mux2_1 1  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1  sg13g2_xor2_1 1  sg13g2_buf_2 1  sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_count 4
set spare_tie_fanout 8

# Port buffers
# Every input and output gets one ahead of the clock tree. Hold repair can
# leave an output driven straight by its port register.
set port_buffers {-inputs -outputs}
set port_buffer_cell sg13g2_buf_2

# Clock tree
# The Liberty fanout limit of 8 holds for clock nets too, so no cluster of
# sinks is larger. Buffer distance and cluster span are left to the tree
# builder: a fixed distance of 150 to 300 um or a span of 60 um made the
# tree of clk 2.5 to 3.5 ns deep, against 1.9 ns on its own.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.15
# The SRAM clock pins run this far ahead of their read registers, which
# the read path needs.
set sram_clock_lead 0.3
set sram_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_tap_candidates 16
# Each SRAM takes the best tap left free in turn and on the plain distance
# from its target, as the 115 MHz grade was signed off. The 140 MHz grade
# assigns the taps jointly (flow/psi140.tcl).
set sram_tap_assignment in_turn
set sram_tap_early_weight 1.0
# Hold is repaired with a margin, for the SRAM inputs above all, whose hold
# times reach 0.9 ns at the slow corner.
set hold_margin 0.1

# Hold ECO
# The routed database loses about 0.06 ns of hold against the global-route
# estimate. The ECO repairs it on extracted parasitics, with a margin that
# covers the 5 ps by which the flow's extraction has read above sign-off.
set eco_hold_margin 0.06
set eco_setup_margin 0.5

# Global routing
# Adjustments for a flat IHP block at size: Metal2 is kept clear because a
# crowded Metal2 slows the detailed router most. Routing gives Metal2 this
# cut over the rows only (see flow/route.tcl).
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Crowded gcells get padding of this many sites on their cells within one
# gcell of them, for at most this many rounds.
set spread_rounds 2
set spread_reach 7.2
set spread_padding 2
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The kit's rules are nominal. Sign-off spreads the capacitance by 12% to
# its slow and fast corners, and the flow's reports do the same.
set rcx_rules $platform/IHP_rcx_patterns.rules
set rc_spread {slow 1.12 fast 0.88}

# Speed grade
# A grade other than the 115 MHz one takes its own values from its file.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "psi"} {
  source flow/$::env(GRADE).tcl
}
