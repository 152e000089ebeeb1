# keighley-trc timing ECO settings

# Target clock, from which the constraints derive clk_cfg at twice the period
set eco_core_period 12.02

# Rounds
set eco_max_rounds 3
set eco_threads 4

# Repair margins, which also decide whether a round has anything to repair
set eco_setup_margin 0.0
set eco_hold_margin $hold_margin

# Share of the base instances that the ECO may add, remove, resize or move, in percent
set eco_touch_limit 3

# Rounds of antenna repair and routing after the timing repair
set eco_antenna_rounds 3

# A trial may take another target or hold margin from the environment
foreach {name variable} {ECO_CORE_PERIOD eco_core_period ECO_HOLD_MARGIN eco_hold_margin} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
