# keighley-trc constraints

# Choose the mode and the core period
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
set sdc_core_period 12.5
if {[info exists ::CLK_CORE_PERIOD]} {
    set sdc_core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set sdc_core_period $::env(CLK_CORE_PERIOD)
}
if {$sdc_mode ni {func shift}} { error "keighley_trc.sdc: unknown mode $sdc_mode" }

# Create both clocks on their ports, rising together
if {$sdc_mode eq "func"} {
    set sdc_core_clock_period $sdc_core_period
    set sdc_cfg_clock_period [expr {2 * $sdc_core_period}]
} else {
    set sdc_core_clock_period 50.0
    set sdc_cfg_clock_period 50.0
}
create_clock -name clk_core -period $sdc_core_clock_period -waveform [list 0 [expr {$sdc_core_clock_period / 2}]] [get_ports clk_core]
create_clock -name clk_cfg -period $sdc_cfg_clock_period -waveform [list 0 [expr {$sdc_cfg_clock_period / 2}]] [get_ports clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set the clock uncertainty
# Setup uncertainty is 3% of the 80 MHz periods by default, and the 83.2 MHz revisions keep these figures as
# their limits require. A speed grade gives 3% of its own periods (keighley-trc plan, Release 1.4).
if {$sdc_mode eq "func"} {
    set sdc_core_setup 0.375
    if {[info exists ::CLK_CORE_SETUP_UNCERTAINTY]} {
        set sdc_core_setup $::CLK_CORE_SETUP_UNCERTAINTY
    } elseif {[info exists ::env(CLK_CORE_SETUP_UNCERTAINTY)]} {
        set sdc_core_setup $::env(CLK_CORE_SETUP_UNCERTAINTY)
    }
    set sdc_cfg_setup 0.75
    if {[info exists ::CLK_CFG_SETUP_UNCERTAINTY]} {
        set sdc_cfg_setup $::CLK_CFG_SETUP_UNCERTAINTY
    } elseif {[info exists ::env(CLK_CFG_SETUP_UNCERTAINTY)]} {
        set sdc_cfg_setup $::env(CLK_CFG_SETUP_UNCERTAINTY)
    }
} else {
    set sdc_core_setup [expr {0.03 * $sdc_core_clock_period}]
    set sdc_cfg_setup [expr {0.03 * $sdc_cfg_clock_period}]
}
set sdc_hold 0.05
set_clock_uncertainty -setup $sdc_core_setup [get_clocks clk_core]
set_clock_uncertainty -setup $sdc_cfg_setup [get_clocks clk_cfg]
set_clock_uncertainty -hold $sdc_hold [get_clocks {clk_core clk_cfg}]

# Paths between the clocks also carry the 100 ps of skew allowed between the two clock ports at chip level.
set sdc_port_skew 0.1
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup [expr {$sdc_cfg_setup + $sdc_port_skew}]
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup [expr {$sdc_core_setup + $sdc_port_skew}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold [expr {$sdc_hold + $sdc_port_skew}]
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold [expr {$sdc_hold + $sdc_port_skew}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Hold the test inputs
if {$sdc_mode eq "func"} {
    # Functional operation holds scan_mode low, which keeps the reset synchronizers in the path.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional operation holds scan_en low, so every flop loads its D pin and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds scan_mode high, which passes the reset pins around their synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode holds scan_en high, so every flop loads its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drive the inputs, load the outputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sdc_core_clock [at_mean_arrival clk_core]
set sdc_cfg_clock [at_mean_arrival clk_cfg]

if {$sdc_mode eq "func"} {
    # Budget the observation bus and debug outputs on clk_core
    set sdc_core_budget [expr {0.65 * $sdc_core_clock_period}]
    set_input_delay {*}$sdc_core_clock -max $sdc_core_budget [get_ports core_obs*]
    set_input_delay {*}$sdc_core_clock -min 0 [get_ports core_obs*]
    set_output_delay {*}$sdc_core_clock -max $sdc_core_budget [get_ports {core_halt core_trig}]
    set_output_delay {*}$sdc_core_clock -min 0 [get_ports {core_halt core_trig}]

    # Budget AXI4-Lite on clk_cfg
    set sdc_axi_budget [expr {0.40 * $sdc_cfg_clock_period}]
    set sdc_axi_inputs [get_ports s_axi_* -filter "direction == input"]
    set sdc_axi_outputs [get_ports s_axi_* -filter "direction == output"]
    set_input_delay {*}$sdc_cfg_clock -max $sdc_axi_budget $sdc_axi_inputs
    set_input_delay {*}$sdc_cfg_clock -min 0 $sdc_axi_inputs
    set_output_delay {*}$sdc_cfg_clock -max $sdc_axi_budget $sdc_axi_outputs
    set_output_delay {*}$sdc_cfg_clock -min 0 $sdc_axi_outputs

    # Budget the interrupt and cross-trigger on clk_cfg
    set sdc_event_budget [expr {0.45 * $sdc_cfg_clock_period}]
    set_input_delay {*}$sdc_cfg_clock -max $sdc_event_budget [get_ports xtrig_in]
    set_input_delay {*}$sdc_cfg_clock -min 0 [get_ports xtrig_in]
    set_output_delay {*}$sdc_cfg_clock -max $sdc_event_budget [get_ports {irq xtrig_out}]
    set_output_delay {*}$sdc_cfg_clock -min 0 [get_ports {irq xtrig_out}]

    # Budget the scan chain ends against clk_core
    set sdc_scan_budget [expr {0.40 * $sdc_core_clock_period}]
    set_input_delay {*}$sdc_core_clock -max $sdc_scan_budget [get_ports scan_in*]
    set_input_delay {*}$sdc_core_clock -min 0 [get_ports scan_in*]
    set_output_delay {*}$sdc_core_clock -max $sdc_scan_budget [get_ports scan_out*]
    set_output_delay {*}$sdc_core_clock -min 0 [get_ports scan_out*]
} else {
    # Budget every data port at 40% of the shift clock
    set sdc_shift_budget [expr {0.40 * $sdc_core_clock_period}]
    set sdc_shift_inputs [all_inputs -no_clocks]
    foreach sdc_name {rst_core_n rst_cfg_n scan_en scan_mode} {
        set sdc_shift_inputs [delete_from_list $sdc_shift_inputs [get_ports $sdc_name]]
    }
    set_input_delay {*}$sdc_core_clock -max $sdc_shift_budget $sdc_shift_inputs
    set_input_delay {*}$sdc_core_clock -min 0 $sdc_shift_inputs
    set_output_delay {*}$sdc_core_clock -max $sdc_shift_budget [all_outputs]
    set_output_delay {*}$sdc_core_clock -min 0 [all_outputs]
}

# Bound the resets
# A reset pin gets an input delay only so that its paths have a launch clock; the bounds below replace the budget.
set_input_delay {*}$sdc_core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$sdc_cfg_clock 0 [get_ports rst_cfg_n]
# rst_core_n is asynchronous and reaches only the first flop of its synchronizer (in shift mode, the registers
# that the bypass feeds), so its delay is bounded to one core period instead of being timed to a clock edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $sdc_core_clock_period
# rst_core_n changes at any time, so its paths have no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous like rst_core_n, so its delay is bounded to one configuration period.
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] $sdc_cfg_clock_period
# rst_cfg_n changes at any time, so its paths have no hold check.
set_false_path -hold -from [get_ports rst_cfg_n]
