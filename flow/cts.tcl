# keighley-trc clock trees

source flow/settings.tcl
source flow/common.tcl
source flow/clock_tree.tcl
set stage_dir build/cts
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $place_threads

# Read the stitched design at both corners
read_corner_libraries
read_db build/stitch/$design_name.odb
read_constraints
free_scan_enable
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_offset [expr {round(($macro_halo + $clock_gate_gap) * $dbu)}]

# Find the clock gate in front of each SRAM clock pin
set gate_loads {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set gate [$other getInst] }
        }
        if {$gate eq "" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
            error "cts: [$macro getName]/$pin has no clock gate in front of it"
        }
        dict lappend gate_loads [$gate getName] $iterm
    }
}

# Give each SRAM clock pin a gate of its own
# A write gate serves the four macros of its bank, so it is copied for all but the first.
set pin_gates {}
foreach gate_name [dict keys $gate_loads] {
    set gate [$block findInst $gate_name]
    set loads [dict get $gate_loads $gate_name]
    dict set pin_gates [lindex $loads 0] $gate
    foreach iterm [lrange $loads 1 end] {
        regexp {g_slice[^0-9]*([0-9]+)} [[$iterm getInst] getName] -> slice
        set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_slice$slice"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_slice$slice"]
        [$copy findITerm GCLK] connect $net
        $iterm disconnect
        $iterm connect $net
        $copy setDoNotTouch [$gate isDoNotTouch]
        dict set pin_gates $iterm $copy
    }
}
global_connect

# Put each gate beside its pin, west of the macro for port 0 and in the channel above it for port 1
foreach iterm [dict keys $pin_gates] {
    set gate [dict get $pin_gates $iterm]
    set macro_box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] -> x y
    set width [[$gate getMaster] getWidth]
    if {[[$iterm getMTerm] getName] eq "clk0"} {
        set x [expr {[$macro_box xMin] - $gate_offset - $width}]
    } else {
        set x [expr {$x - $width / 2}]
        set y [expr {[$macro_box yMax] + $gate_offset}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate [lsort -unique [dict values $pin_gates]] {
    $gate setPlacementStatus FIRM
}
stage_banner "cts: [llength [lsort -unique [dict values $pin_gates]]] clock gates beside the SRAM clock pins"

# Find the capture band: the registers that take core_obs through buffers
set capture_band {}
set pending [lmap bterm [$block getBTerms] {
    if {![string match core_obs* [$bterm getName]]} continue
    $bterm getNet
}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__*df* $master]} {
            lappend capture_band [$inst getName]
        } elseif {[regexp {__(clk)?buf_|__(clk)?inv_} $master]} {
            lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        }
    }
}
set capture_band [lsort -unique $capture_band]

# Extend the band to every register that a band register feeds through buffers alone
# Such a path is too short for an early launch into a register clocked at the mean, so the band ends only
# where a path has logic.
proc buffered_registers {inst} {
    set found {}
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match *__*df* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$load getName]
            } elseif {[regexp {__(clk)?buf_|__(clk)?inv_} $master]} {
                lappend pending [[$load findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return $found
}
set pending $capture_band
while {[llength $pending]} {
    set pending [lassign $pending name]
    foreach load [buffered_registers [$block findInst $name]] {
        if {$load ni $capture_band} {
            lappend capture_band $load
            lappend pending $load
        }
    }
}
stage_banner "cts: [llength $capture_band] registers in the capture band, taking core_obs or fed by them through buffers alone"

# Build both trees
set clock_tree_cells {}
set clock_bank_gates {}
set sram_gates [lsort -unique [dict values $pin_gates]]
foreach clock {clk_core clk_cfg} {
    build_clock_tree $clock $sram_gates $capture_band
}
detailed_placement
check_placement

# Size the tree toward each clock's mean arrival
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement
foreach clock {clk_core clk_cfg} {
    balance_tree $clock cts
}
detailed_placement
estimate_parasitics -placement

# Put a buffer between a clock port and its tree
proc insert_balance_buffer {cell clock} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $clock]] \
        -buffer_name ${clock}_balance -net_name ${clock}_balance_net
}

# Take a balance buffer out again, handing its loads back to the net that feeds it
proc remove_balance_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Time the tree as built: the port budgets then follow it
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement

# Delay the earlier tree at its root, a buffer at a time, while that brings the mean arrivals closer
# Paths between the clocks are single-cycle, so the trees are balanced at the slow corner and the buffers,
# being clock cells like the trees, keep them balanced at the fast one. Each stage takes the buffer size
# that comes closest, since one size alone steps too far.
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
stage_banner [format "cts: clk_core arrives %.3f ns after clk_cfg at the slow corner" $gap]
set balance_buffers {}
for {set stage 1} {$stage <= $clock_balance_stages} {incr stage} {
    set early [expr {$gap > 0 ? "clk_cfg" : "clk_core"}]
    set best_cell ""
    set best_gap $gap
    foreach cell $clock_balance_buffers {
        set buffer [insert_balance_buffer $cell $early]
        estimate_parasitics -placement
        set trial_gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
        remove_balance_buffer [sta::sta_to_db_inst $buffer]
        if {abs($trial_gap) < abs($best_gap) - $clock_balance_step} {
            set best_cell $cell
            set best_gap $trial_gap
        }
    }
    if {$best_cell eq ""} break
    lappend balance_buffers [insert_balance_buffer $best_cell $early]
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
    stage_banner [format "cts: balance buffer %d (%s) on %s, clk_core now %.3f ns after clk_cfg" $stage $best_cell $early $gap]
}
estimate_parasitics -placement

# Keep the trees and the balance buffers from timing repair
foreach buffer $balance_buffers {
    set_dont_touch $buffer
}
foreach inst [concat {*}[dict values $clock_tree_cells] {*}[dict values $clock_bank_gates] $sram_gates] {
    set_dont_touch [get_cells [$inst getName]]
}
report_clock_skew > $report_dir/skew_before_repair.rpt
report_clock_latency > $report_dir/latency_before_repair.rpt
report_corners $report_dir/before_repair.txt

# Repair setup and hold at both corners, then legalize
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Report the trees and the slack
report_clock_skew > $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_corners $report_dir/summary.txt
report_power -corner slow > $report_dir/power.rpt

# Write the database and the DEF
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
stage_banner "clock trees written to $stage_dir/$design_name.odb and .def"
