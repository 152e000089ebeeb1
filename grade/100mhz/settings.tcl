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
