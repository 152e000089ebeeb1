# keighley-trc compact derivative: the flow settings that differ from the 80 MHz block's
# (keighley-trc plan, Release 1.5). flow/settings.tcl reads this file last. The derivative lays out the
# base's netlist again with the base's clocks, so it sets no clock.

# Outline: the SRAMs in two columns of four along the east edge, each row one slice of both banks, bank 0 in
# the west (inner) column and bank 1 in the east (outer) one. The core's height follows from the four rows
# with the base's channels; its width is the frozen outline's, 1,961.44 x 1,958.40 um of die (3.84 mm2).
# A die 21 um narrower (3.80 mm2) left 2 tracks of overflow in the logic band beside the array, one of
# 3.75 mm2 had no room for compact spare clusters, and one of 3.70 mm2 overflowed by 3,769 tracks
# (runs/, record 27).
set macro_columns 2
set macro_column_gap 50.0
# Both columns stand in R0: each macro's port-0 pins (write clock, enable and row) face west, toward the
# logic band for the inner column and toward the gap for the outer one, where the column's clock gates
# stand; the port-1 row and select pins face east, into the gap and the east strip; and every top edge
# keeps the 6.9 um grid rule of the base's column.
set macro_orients {R0 R0}
set frozen_core_width 1941.20
# Cells, taps and macros over the core after placement
set target_utilization 0.69

# Placement keeps out of every channel of both columns and out of the gap between them. With only the
# mouths kept clear, the placer drew the read multiplexer, the packer and their buffers into the channels
# and the gap, and global routing overflowed there by up to 1,473 tracks (runs/, record 27).
set channel_keepout {full full}
set column_gap_keepout 1
# Placement keeps out of the east strip as well, so that the outer column's read registers (88 of them
# stood there) come into the band and no clock branch has to cross the array for them. With the strip
# open the trees gave 176 ps of clock pin slew at tt on 16 pins (sign-off allows 150 ps); kept out of
# the south and north margins too, the band overflowed (runs/, record 27).
set array_margin_keepout {east}

# South pin groups from west to east, all under the logic band, in the base's order. Pins under the array's
# south margin drew the AXI routes through it, and it overflowed (runs/, record 27).
set south_pin_groups {
    scan  {{scan_en scan_mode scan_chains} {20 180}}
    event {{xtrig_in xtrig_out irq} {195 215}}
    axi   {{s_axi_awaddr s_axi_awvalid s_axi_awready
             s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
             s_axi_bresp s_axi_bvalid s_axi_bready
             s_axi_araddr s_axi_arvalid s_axi_arready
             s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready} {230 440}}
}

# Power grid: met5 straps at twice the base's pitch, which frees 366 rather than 244 met5 tracks over the
# inner column for the nets that cross it, at an IR drop still far inside 3% (keighley-trc plan, Release 1.5)
set strap_pitch_horizontal 54.4

# Setup slack at ss on the global routes that the power recovery leaves on every path: the derivative has
# no timing ECO to leave room for, and the routes and the last hold repair took up to 0.15 ns of the base's
# slack, to which 0.1 ns is added for the difference between the router's parasitics and sign-off's
set recovery_slack_floor 0.25

# No congestion reserve on met2: on the mended netlist the route stage's global route left one track of
# overflow in one gcell of the register bank, whose vertical tracks the band fills, and detailed routing
# closes such single tracks, as the base's own reserves were set for
set route_adjustments {met1 0.20 met2 0.0 met3-met5 0.0}

# Register leaves without the slowest clock delay buffer: the derivative's tiny leaves near the south
# pins took clkdlybuf4s50_1, whose output reached 0.250 ns at ss and 154.6 ps at tt after routing, and
# a tighter slew bound for balancing (0.18 ns) left the two trees' means 0.228 ns apart
set clock_register_leaf_sizes {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The clusters and the routed balancing of the derivative's own trees, which the 80 MHz block's larger register
# leaves, wider branches, trunks of 4 and routed balance buffers do not change
set clock_leaf_limit 10
set clock_leaf_span 120.0
set clock_branch_span 500.0
set clock_trunk_limit 3
set clock_routed_gap 0
