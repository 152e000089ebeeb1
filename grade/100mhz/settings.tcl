# keighley-trc 100 MHz speed grade: the flow settings that differ from the 80 MHz block's
# (keighley-trc plan, Release 1.4). flow/settings.tcl reads this file last, and make reads the clocks below.

# Clocks: clk_core at 10 ns and clk_cfg, which the constraints derive, at 20 ns, with setup uncertainty at 3%
# of each period
set grade_core_period 10.0
set grade_core_setup_uncertainty 0.30
set grade_cfg_setup_uncertainty 0.60

# Version 2's metal description names gates and nets of the 80 MHz netlist, so the grade reads none, and
# its spare clusters stay spare capacity
set metal_description {}

# Setup slack at ss on the global routes that the power recovery leaves on every path at 10 ns: the grade
# has no timing ECO to leave room for, and the routes and the last hold repair took up to 0.15 ns of the
# 80 MHz block's slack (keighley-trc plan, Release 1.3), to which 0.1 ns is added for the difference
# between the router's parasitics and sign-off's
set recovery_slack_floor 0.25

# Clock trees built for skew at 10 ns (runs/, record 24, build 7). Release 1.3's trees at 10 ns gave
# 197 ps of clock pin slew at tt on 48 clk_cfg registers (sign-off's limit is 150 ps): the wide banks'
# leaves of up to 20 registers over 260 um sat behind bank gates that each drove three leaves from
# branches of up to 0.42 ns of slew. Leaves behind a gate now take at most 10 registers within 150 um, a
# gate drives at most 2 of them, and no tree pin may pass 0.30 ns at ss below the largest size.
set clock_gated_leaf_limit 10
set clock_gated_leaf_span 150.0
set clock_gate_leaves 2
set clock_stage_slew 0.30
# The trunks stay drawn 80% of the way to the root. Drawn 40% or 60% of the way, the routed setup slack
# rose from +0.08 to +0.31 ns, but the trees came 0.3 to 0.4 ns later than the balancing aim, every tree
# cell was raised toward it, and power at the workload rose to 78.1 to 78.7 mW, over the grade's 78.0 mW
# (runs/, record 24, builds 8 to 10).
# After routing, clk_core arrived 0.16 to 0.34 ns after clk_cfg, and a lightly loaded balance buffer
# is no later at a smaller size, so the first balance buffer at the clk_cfg root may take clock delay
# buffers; the two trees' means then lie within 0.06 ns at every corner
set clock_balance_delay_buffers {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

# A recorded miss still needs the routed database, GDS and views (keighley-trc plan, Release 1.4), so
# no setup or hold slack on the global routes holds detailed routing back
set route_slack_floor -1000.0

# The clusters and the routed balancing of the grade's own trees, which the 80 MHz block's larger register
# leaves, wider branches, trunks of 4 and routed balance buffers do not change
set clock_leaf_limit 10
set clock_leaf_span 120.0
set clock_branch_span 500.0
set clock_trunk_limit 3
set clock_routed_gap 0
