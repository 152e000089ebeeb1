# keighley-trc timing ECO round

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set round $::env(ECO_ROUND)
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} { set eco_dir $::env(ECO_DIR) }
set stage_dir $eco_dir/round$round
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $eco_threads

# Start from the routed database, or from the round before
if {$round == 1} {
    set start_db build/route/$design_name.odb
    if {[info exists ::env(ECO_START_DB)]} { set start_db $::env(ECO_START_DB) }
} else {
    set start_db $eco_dir/round[expr {$round - 1}]/$design_name.odb
}
read_corner_libraries
read_db $start_db
set block [ord::get_db_block]
stage_banner "eco round $round: started from $start_db"

# Write the start through, so that a round without repairs leaves the database as it found it
proc write_design {} {
    write_db $::stage_dir/$::design_name.odb
    write_def $::stage_dir/$::design_name.def
    write_verilog -remove_cells [concat [list $::tap_cell] $::fill_cells [dict keys $::decap_cells]] $::stage_dir/$::design_name.v
}
write_design

# Read the parasitics of the start, extracted as sign-off extracts them, and then the constraints at the
# round's clock
# The parasitics come first, as in sign-off, because the constraints pick the register of mean clock
# arrival as the port reference, and that choice follows the wire delays loaded.
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/start_$corner.spef
}
set ::env(CLK_CORE_PERIOD) $eco_core_period
set ::clock_tree_built 1

# Read the constraints of one sign-off mode; in func the scan enable stays free, so shift paths are timed
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    if {$mode eq "func"} {
        free_scan_enable
    }
}
read_mode func
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the figures that decide a round, each at its own corner
proc eco_figures {} {
    return [dict create \
        setup [worst_slack -max -corner slow] setup_total [total_negative_slack -max -corner slow] \
        hold_slow [worst_slack -min -corner slow] hold_slow_total [total_negative_slack -min -corner slow] \
        hold_fast [worst_slack -min -corner fast] hold_fast_total [total_negative_slack -min -corner fast]]
}

proc figure_text {figures} {
    format "setup ss WNS %+.3f TNS %.3f, hold ss WNS %+.3f TNS %.3f, hold ff WNS %+.3f TNS %.3f ns" \
        {*}[lmap key {setup setup_total hold_slow hold_slow_total hold_fast hold_fast_total} { dict get $figures $key }]
}

# Take the worst figures over both modes, ending in func
# Sign-off times shift with the scan ports' own budgets, whose hold paths func does not time.
proc mode_figures {} {
    set figures {}
    foreach mode {shift func} {
        read_mode $mode
        set one [eco_figures]
        if {![dict size $figures]} {
            set figures $one
            continue
        }
        dict for {key value} $one {
            dict set figures $key [expr {min([dict get $figures $key], $value)}]
        }
    }
    return $figures
}

proc misses {figures setup_floor hold_floor} {
    expr {[dict get $figures setup] < $setup_floor || [dict get $figures hold_slow] < $hold_floor ||
          [dict get $figures hold_fast] < $hold_floor}
}

report_corners $report_dir/start.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/start_setup_slow.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout input_pins} -digits 3 > $report_dir/start_hold_$corner.rpt
}
# Keep the place of every instance before the repair
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Balance the clock trees on the extracted parasitics, in the first round of the base flow only
# The trees are balanced on estimated wires before routing, which routing moves by up to 0.2 ns. The ECO
# keeps the trees as they are.
set balanced 0
if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE) && $round == 1} {
    source flow/clock_tree.tcl
    foreach clock {clk_core clk_cfg} {
        balance_tree $clock "eco round $round"
    }
    resize_balance_buffers "eco round $round"
    if {$clock_routed_gap > 0} {
        set balanced [add_balance_buffers "eco round $round" $clock_routed_gap]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name] && [[$inst getMaster] getName] ne [lindex [dict get $placed_before $name] 0]} {
            incr balanced
        }
    }
    stage_banner "eco round $round: $balanced clock tree cells added or resized"
}

set before [mode_figures]
stage_banner "eco round $round: start at [figure_text $before]"

# Record the result of the round for make and for the run table
proc finish_round {status text} {
    set stream [open $::stage_dir/status w]
    puts $stream $status
    close $stream
    set line "eco round $::round: $text"
    set stream [open $::eco_dir/rounds.txt a]
    puts $stream $line
    close $stream
    puts $line
}

# Stop here when nothing misses its margin, or when no round is left to repair in
if {!$balanced && ![misses $before $eco_setup_margin $eco_hold_margin]} {
    finish_round met "nothing to repair; [figure_text $before]"
    exit
}
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
    set status [expr {[misses $before 0 0] ? "missed" : "margin"}]
    finish_round $status "no repair left; [figure_text $before]"
    exit
}

# Sort the changed instances into new, resized and moved ones
proc changed_instances {} {
    set changes {added {} resized {} moved {}}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__fill_* $master] || [dict exists $::decap_cells $master]} continue
        set name [$inst getName]
        if {![dict exists $::placed_before $name]} {
            dict lappend changes added $inst
            continue
        }
        lassign [dict get $::placed_before $name] old_master old_location old_orient
        if {$master ne $old_master} {
            dict lappend changes resized $inst
        } elseif {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient} {
            dict lappend changes moved $inst
        }
    }
    return $changes
}

# Take out the decap under the cells that the repair added or resized, since they go where the repair put them
proc clear_decap {} {
    set boxes {}
    foreach inst [concat [dict get [changed_instances] added] [dict get [changed_instances] resized]] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set removed 0
    foreach inst [$::block getInsts] {
        if {![dict exists $::decap_cells [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach other $boxes {
            lassign $other x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    incr ::decap_removed $removed
}
set decap_removed 0

# Put back each decap cell that the repairs' cells left free, and count the others as cleared
proc restore_decap {} {
    set spans {}
    foreach inst [concat {*}[dict values [changed_instances]]] {
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach entry $::decap_saved {
        lassign $entry name master x y orient
        set end [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $spans $y]} {
            foreach span [dict get $spans $y] {
                if {[lindex $span 0] < $end && $x < [lindex $span 1]} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            incr ::decap_removed
            continue
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# Legalize only the cells that the repair added or changed
# Every other movable cell is locked for the legalizer, so that none of them moves to make room.
proc legalize_changed {} {
    clear_decap
    set free {}
    foreach inst [concat {*}[dict values [changed_instances]]] {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Pad the moving cells too, since the legalizer does not keep the tie cells' padding against a locked tie
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    if {[dict size $free]} {
        set_placement_padding -instances [lmap inst [dict keys $free] { get_cells [$inst getName] }] -left 1 -right 1
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error $message
    }

    # Check the legality without the padding, which the locked cells of the base need not keep
    set_placement_padding -masters $::tie_cell -left 0 -right 0
    if {[dict size $free]} {
        set_placement_padding -instances [lmap inst [dict keys $free] { get_cells [$inst getName] }] -left 0 -right 0
    }
    check_placement
}

# Take the wires off every net of a changed cell, so that the router wires them again
proc unroute_changed {} {
    set nets {}
    foreach inst [concat {*}[dict values [changed_instances]]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [llength $nets]
}

# Route the changed nets in detail and count what the router left
proc route_changed {label} {
    detailed_route -output_drc $::report_dir/drc_$label.rpt -verbose 1 {*}$::detailed_route_options
    set stream [open $::report_dir/drc_$label.rpt]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
    return $violations
}

# Repair setup by sizing, then by sizing and buffers, then hold, on the incremental global routes
# Cell moves, pin swaps, clones, rebuilt logic and buffer removal are kept out, so that every change is a
# size or a buffer. The last gasp is left out too, because it may change the clock tree.
remove_fillers

# In the ECO, take the decap out while the repairs place their cells, keeping each one's place
# The repairs place cells in plain sites only, so without this a cell could never land on decap.
set frozen_start [expr {![info exists ::env(ECO_FROZEN)] || $::env(ECO_FROZEN)}]
set decap_saved {}
if {$frozen_start} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $decap_cells [$master getName]]} continue
        lassign [$inst getLocation] x y
        lappend decap_saved [list [$inst getName] $master $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
set frozen_moves [concat {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp} $eco_repair_options]
if {[dict get $before setup] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_sizing_options {*}$frozen_moves
    repair_timing -setup -setup_margin $eco_setup_margin {*}$frozen_moves
}

# In the ECO, lock the cells of the start while hold and slew are repaired
# The hold repair otherwise moves cells beside its new buffers to make room, with cell moves skipped or
# not, and a moved cell breaks the frozen placement. A locked cell is not resized, so the repair buffers.
set start_locked {}
foreach inst [$block getInsts] {
    if {$frozen_start && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_locked $inst
    }
}
foreach mode {shift func} {
    read_mode $mode
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options {*}$frozen_moves
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach inst $start_locked {
    $inst setPlacementStatus PLACED
}
legalize_changed
if {$frozen_start} {
    restore_decap
}
set unrouted [unroute_changed]
global_route -end_incremental -allow_congestion
stage_banner "eco round $round: $unrouted nets of changed cells routed again"
set violations [route_changed timing]

# Repair the antennas of the rerouted nets, and route again after each repair
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
for {set pass 1} {$antennas > 0 && $pass <= $eco_antenna_rounds} {incr pass} {
    stage_banner "eco round $round: $antennas nets break the antenna rule before repair $pass"
    global_route -start_incremental
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    legalize_changed
    unroute_changed
    global_route -end_incremental -allow_congestion
    set violations [route_changed antenna_$pass]
    set antennas [check_antennas -report_file $report_dir/antennas.rpt]
}
if {$antennas > 0} {
    error "eco round $round: $antennas nets still break the antenna rule"
}
if {$violations > 0} {
    error "eco round $round: $violations routing violations left, see $report_dir"
}

# Fill the rows and join the supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Count the changes of this round
set changes [changed_instances]
set counts [lmap kind {added resized moved} { llength [dict get $changes $kind] }]
set removed 0
dict for {name entry} $placed_before {
    if {![string match sky130_fd_sc_hd__fill_* [lindex $entry 0]] && ![dict exists $decap_cells [lindex $entry 0]] &&
        [$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Write the repaired database, which the next round times on fresh parasitics
write_design
lassign $counts added resized moved
finish_round repaired [format "repaired, %d added, %d removed, %d resized, %d moved, %d decap cells cleared; start %s" \
    $added $removed $resized $moved $decap_removed [figure_text $before]]
