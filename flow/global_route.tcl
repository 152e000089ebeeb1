# keighley-trc global route

source flow/settings.tcl
source flow/common.tcl
source flow/clock_tree.tcl
set stage_dir build/grt
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $route_threads

# Read the clock trees at both corners
read_corner_libraries
read_db build/cts/$design_name.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Route globally and read the congestion
file delete $report_dir/congestion.rpt
route_globally -allow_congestion -congestion_iterations $route_iterations -congestion_report_file $report_dir/congestion.rpt
stage_banner "global route: overflow of [congestion_overflow $report_dir/congestion.rpt] tracks"
estimate_parasitics -global_routing
report_corners $report_dir/before_repair.txt

# Balance the trees again on the global routes, stage by stage and then at the roots
foreach clock {clk_core clk_cfg} {
    balance_tree $clock grt
}
resize_balance_buffers grt
estimate_parasitics -global_routing

# Repair timing on the global routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin

# Find the cells from each net that the metal revision taps back to its synthesized driver
# The metal stage cannot resize a cell, so these keep the sizes that the repairs gave them.
# A speed grade reads no metal description, whose names belong to the 80 MHz netlist (keighley-trc plan,
# Release 1.4), and so protects no cell.
proc tapped_drivers {description} {
    set block [ord::get_db_block]
    set cells {}
    if {$description eq ""} {
        stage_banner "global route: no metal description read"
        return $cells
    }
    foreach line [split [read [open $description]] "\n"] {
        if {[string match #* [string trim $line]] || [llength $line] != 3} continue
        set net_text [lindex $line 2]
        if {[regexp {^[^@:]+@([^@:]+):(\w+)$} $net_text -> instance pin]} {
        } elseif {[regexp {^scan_(enable|data)@([^@:]+)$} $net_text -> kind instance]} {
            set pin [expr {$kind eq "enable" ? "SCE" : "SCD"}]
        } else {
            continue
        }
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \[ ] \]} $instance]] }
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "global route: $description names $instance/$pin, which the design lacks"
        }
        set net [[$inst findITerm $pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            lappend cells [$cell getName]
            if {![regexp {__(clk)?(buf|inv)_} [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
    }
    lsort -unique $cells
}

# Give the setup slack above the recovery floor back for power, then repair slew, capacitance and fanout
# The resizer's own power recovery only moved buffers on this design and saved nothing, so each data cell
# is tried at the next smaller drive of its family, most slack first, and keeps it while every path through
# it stays above the floor and its output slew under recovery_slew.
# Give a tapped cell of the smallest drive the next size up, since the metal revision adds a branch to
# its net and cannot resize it, and keep every tapped cell from the recovery
set tapped [tapped_drivers $metal_description]
set raised 0
foreach name $tapped {
    set cell [get_cells $name]
    if {[regexp {^(.+)_1$} [get_property $cell ref_name] -> family] && [llength [get_lib_cells -quiet */${family}_2]]} {
        replace_cell $cell ${family}_2
        incr raised
    }
    set_dont_touch $cell
}
stage_banner "global route: [llength $tapped] cells that the metal revision taps kept from the power recovery, $raised of them raised from the smallest drive"
report_power -corner slow > $report_dir/power_before_recovery.rpt
set drives {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(.+)_(\d+)$} [$master getName] -> family drive]} {
            dict lappend drives $family $drive
        }
    }
}
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [string match spare_* $name] || [string match hold* $name]} continue
    if {![regexp {^(.+__(.+))_(\d+)$} [[$inst getMaster] getName] -> family function drive]} continue
    if {[regexp {df|dl|clkbuf|clkinv|decap|fill|tap|diode|conb|dlygate|dlymetal} $function]} continue
    set smaller {}
    foreach size [lsort -integer -decreasing [dict get $drives $family]] {
        set usable [expr {$size < $drive}]
        foreach pattern $dont_use_cells {
            if {[string match $pattern ${family}_$size]} { set usable 0 }
        }
        if {$usable} { lappend smaller $size }
    }
    if {![llength $smaller]} continue
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $outputs]} continue
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    if {$slack > $recovery_slack_floor} {
        lappend candidates [list $slack $name $family $smaller]
    }
}
set downsized 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate - name family smaller
    set cell [get_cells $name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set original [get_property $cell ref_name]
    set kept $original
    foreach size $smaller {
        replace_cell $cell ${family}_$size
        set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
        set slew [tcl::mathfunc::max {*}[lmap pin $outputs { get_property $pin slew_max_rise }] \
            {*}[lmap pin $outputs { get_property $pin slew_max_fall }]]
        if {$slack < $recovery_slack_floor || $slew > $recovery_slew} break
        set kept ${family}_$size
    }
    replace_cell $cell $kept
    if {$kept ne $original} {
        incr downsized
    }
}
foreach name $tapped {
    unset_dont_touch [get_cells $name]
}
report_power -corner slow > $report_dir/power_after_recovery.rpt
stage_banner "global route: [llength $candidates] data cells above the recovery floor, $downsized downsized"
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
report_corners $report_dir/after_recovery.txt

# Repair hold last
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# Repair antennas with a margin
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect

# Repair slew and capacitance again, since the diodes load their nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
detailed_placement
global_route -end_incremental -allow_congestion
check_placement
set antenna_count [check_antennas -report_file $report_dir/antennas.rpt]
stage_banner "global route: $antenna_count nets break the antenna rule after repair"

# Report the slack on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_corners $report_dir/summary.txt

# Put decap into the free sites before detailed routing
source flow/decap.tcl
check_placement

# Write the database and the DEF
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
stage_banner "global routes judged and written to $stage_dir/$design_name.odb"
