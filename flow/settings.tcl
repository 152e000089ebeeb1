# keighley-trc flow settings

# Design
set design_name keighley_trc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
# The SRAM LEF is a run-time copy with a gate area on its input pins, for antenna repair.
set sram_lef build/lib/$sram_master.lef
set slow_corner ss_100C_1v60
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set fast_corner ff_n40C_1v95
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
# The fast corner is estimated with minimum RC, which the kit's extraction rules put about 11% under nominal.
set fast_rc_scale 0.89
# Liberty corner and extraction rules of each hand-off corner
set view_corners {slow {ss_100C_1v60 max} typical {tt_025C_1v80 nom} fast {ff_n40C_1v95 min}}
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
# Resistance of each cut layer in ohms, from the extraction section of the kit's Magic technology file
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# The SRAM view is a run-time copy with a reachable slew limit on the address and mask pins.
set sram_lib build/lib/${sram_master}_TT_1p8V_25C.lib
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# Cells that sky130hd flows keep out of the netlist
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__fa_4
    sky130_fd_sc_hd__mux4_4 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__o311ai_0 sky130_fd_sc_hd__or2_0
    sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*
}

# Synthesis builds only registers that have a scan twin of the same size
set synth_dont_use_cells {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set scan_twins {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
set scan_enable_port scan_en

# Scan chains
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
set scan_chain_limit 500
set scan_clocks {clk_core clk_cfg}
set reset_ports {rst_core_n rst_cfg_n}
set scan_port_buffer_cell sky130_fd_sc_hd__buf_4

# Floorplan
set target_utilization 0.45
# Core width set at RTL freeze, where the derived width gave 45.5% after placement (runs/, record 03)
set frozen_core_width 1509.72
set core_margin 10.0
set macro_channel 55.0
set macro_end_margin 55.0
set macro_east_strip 30.0
# The SRAM array: the number of columns along the east edge, the gap between two columns, and each
# column's orientation from the west. One column holds the macros south to north as bank 0 slice 0, bank 1
# slice 0, bank 0 slice 1, ...; two columns hold one slice in each row, bank 0 in the west column.
set macro_columns 1
set macro_column_gap 0.0
set macro_orients {R0}
# Columns of these SRAMs routed where each top edge lay 0.8 um above a line of this grid.
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_halo 2.0
set tap_distance 14
set observation_span 800.0
set pin_layer_west met3
set pin_layer_south met2
set south_pin_track 0.46

# South pin groups from west to east: ports by base name in their order, and the span of the group
# in um from the die's west edge. Every span lies west of the SRAM column (which starts at 806.6 um).
# The AXI span is centred on the AXI flops of the run-03 placement (between 470 and 790 um), and the
# scan ports spread over the strips of the chains, which the stitch numbers from west to east.
set south_pin_groups {
    scan  {{scan_en scan_mode scan_chains} {30 400}}
    event {{xtrig_in xtrig_out irq} {440 460}}
    axi   {{s_axi_awaddr s_axi_awvalid s_axi_awready
             s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
             s_axi_bresp s_axi_bvalid s_axi_bready
             s_axi_araddr s_axi_arvalid s_axi_arready
             s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready} {470 780}}
}

# Clock and reset pins, each reset beside its clock: on the west edge just below the observation bus,
# or on the south edge between the scan and event groups
set clock_pin_edge west
set clock_pins {clk_core rst_core_n clk_cfg rst_cfg_n}
set clock_pin_pitch 5.0
set clock_pin_gap 5.0
set clock_pin_south_span {410 430}

# Power grid
set rail_width 0.48
set strap_layer_vertical met4
set strap_layer_horizontal met5
set strap_width 1.6
set strap_pitch_vertical 27.14
set strap_pitch_horizontal 27.2

# Routing
set signal_layers met1-met5
set clock_layers met3-met5
# The congestion estimate keeps only a small reserve on met1 and met2, since detailed routing of this
# block closes within seconds; with more reserve the overflow left lay in single tracks beside the SRAM column.
set route_adjustments {met1 0.20 met2 0.05 met3-met5 0.0}
set route_threads 8
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Slew and capacitance came out up to 8% over their limits after routing when repaired with 10% in hand.
set route_repair_margin 20
set route_iterations 100
set route_slack_floor -0.10
set route_time_limit 3600
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Placement
set place_threads 8
set place_density 0.40
set place_seed 1
set repair_margin 10
set pin_buffer_cell sky130_fd_sc_hd__buf_4
set pin_buffer_gap 3.0
set column_strip 30.0
# Placement keeps out of every channel between the SRAMs (empty), or a keep-out for each column from the
# west: full, none, or the um of each channel's mouth
set channel_keepout {}
# Placement keeps out of the gaps between SRAM columns too, and out of the listed margins of the array
# (south, north, east)
set column_gap_keepout 0
set array_margin_keepout {}

# Clock tree: five stages from the port, each stage's loads cut into clusters of at most a count
# within a span in um (keighley-trc plan, Release 1.3)
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_4
# Register leaves of 12 within 140 um: a fifth fewer leaf buffers and an eighth fewer twigs than leaves of
# 10 within 120 um, whose buffers drew 8% more inside power for 1% less leaf switching (runs/, record 31)
set clock_leaf_limit 12
set clock_leaf_span 140.0
set clock_band_span 150.0
# A bank's registers spread over up to 450 um, so its leaves may span more than a register leaf, but a
# clkbuf_16 leaf of 16 registers spanning 228 um reached 165 ps of clock pin slew at tt after routing
set clock_gated_leaf_limit 20
set clock_gated_leaf_span 200.0
# A bank gate drives few leaves, whose buffers hold its weak output, and is copied for more
set clock_gate_leaves 3
set clock_twig_limit 8
set clock_twig_span 350.0
# Branches within 700 um and trunks of up to 4 keep the SRAM clock gates north of the logic, which lie
# 470 um apart along the column, off branches of their own, and about halve the long trunk nets from the
# root (runs/, record 31)
set clock_branch_limit 6
set clock_branch_span 700.0
set clock_trunk_limit 4
set clock_trunk_span 1500.0
set clock_trunk_pull 0.8
# Sizes that balancing may give each stage. A bank's leaf of more than clock_leaf_small registers keeps a
# size that holds its clock pins under 150 ps of slew at tt, and only a leaf of at most clock_leaf_tiny
# registers may take the smallest.
# A lightly loaded buffer is no later at a smaller size, so the clock delay buffers stand first, slowest first
set clock_buffer_sizes {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The capture band's upper stages may take the smallest size, which delays the band toward its offset
set clock_band_sizes {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_register_leaf_sizes {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_small 12
set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_16}
set clock_small_leaf_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_tiny 2
# Clock pin slew at ss that balancing may not exceed, in ns. On the routed block the slew at tt is about
# 0.65 of that at ss, and a leaf at 0.24 ns on the global routes reached 0.157 ns at tt after routing, so
# 0.21 ns keeps sign-off's 150 ps.
set clock_sink_slew 0.21
# Slew at ss that balancing may not exceed at the inputs of the tree's own cells, in ns
set clock_stage_slew 0.45
set clock_tiny_leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_sizes {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
# Balancing aims every register's clock at this arrival at ss on the placement's parasitics, in ns, which
# leaves 0.1 ns for the routes under the 2.9 ns goal (keighley-trc plan, Release 1.3), and a larger size
# must bring a cell's registers clock_size_gain closer
set clock_arrival_aim 2.95
set clock_size_gain 0.02
# Half the skew that the balancing allows each subtree about the aim, in ns
set clock_skew_half 0.18
# The capture band is clocked this much before its clock's mean at ss, in ns
set clock_band_offset 0.25
set clock_gate_gap 3.0
# Bank clock gates and their copies stand in for twig buffers, so they start at the strongest size
set clock_bank_gate sky130_fd_sc_hd__sdlclkp_4
set clock_balance_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
# Clock delay buffers that a balance buffer driving only the next one may also take (none for the base)
set clock_balance_delay_buffers {}
set clock_balance_stages 12
# A balance buffer must bring the trees at least this much closer, in ns, or the balancing stops
set clock_balance_step 0.01
# Trees that routing leaves further apart than this at ss, in ns, get another balance buffer in the first
# repair round after routing; it lies 0.02 ns inside the clock report's 0.1 ns for the hold buffers of the
# rounds that follow
set clock_routed_gap 0.08

# Timing repair after the tree
set setup_margin 0.0
set hold_margin 0.05
# Setup slack at ss on the global routes that the power recovery leaves on every path at 12.5 ns: a
# clk_cfg path loses 0.93 ns at the ECO's 12.02 ns (twice the 0.48 ns, less the smaller uncertainty),
# and the routes and the ECO's hold repair take up to 0.15 ns more (keighley-trc plan, Release 1.3)
set recovery_slack_floor 1.1
# Output slew at ss that the power recovery may leave on a downsized cell, in ns, well inside the 1.5 ns limit
set recovery_slew 0.9
set metal_description eco/metal/description.tsv

# Spare cells for metal-only changes
# Clusters sit at the centres of the squares of this grid that hold registers, so that every register lies
# within half a diagonal (92 um) of one, inside the 100 um of the plan's rule.
set spare_pitch 130.0
set spare_reach 100.0
set spare_span 20.0
set spare_mix {
    nand2 sky130_fd_sc_hd__nand2_2
    nor2  sky130_fd_sc_hd__nor2_2
    inv   sky130_fd_sc_hd__inv_2
    buf   sky130_fd_sc_hd__buf_2
    mux2  sky130_fd_sc_hd__mux2_1
    and2  sky130_fd_sc_hd__and2_2
    or2   sky130_fd_sc_hd__or2_2
    flop  sky130_fd_sc_hd__sdfrtp_1
}
set spare_pattern spare_c*

# Decoupling cells, with the gate capacitance of each from its layout (keighley-trc plan, Decoupling cells)
# The smaller masters are left out: they add cells, and so DRC and LVS time, for little capacitance.
set decap_cells {
    sky130_fd_sc_hd__decap_12 55.9
    sky130_fd_sc_hd__decap_8  34.1
    sky130_fd_sc_hd__decap_6  23.3
}
set decap_target_pf 1400.0
set decap_bin 50.0
set decap_free_share 0.4
set decap_clock_reach 10.0
set decap_prefix decap_

# A speed grade's own settings, read last so that they take the place of the ones above
# (keighley-trc plan, Release 1.4)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
