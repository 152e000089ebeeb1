# keighley-trc: setup slack by path group at the slow corner, with the worst paths of each group
# PATH_DB names the database, PATH_STAGE is place (ideal clocks, placement wires), cts (propagated clocks,
# placement wires), grt (propagated clocks, global routes) or route (propagated clocks, the slow corner's
# extracted parasitics in PATH_SPEF), PATH_REPORT the report file, PATH_COUNT the
# paths read (at most one an endpoint), and PATH_MODE func or shift.

source flow/settings.tcl
source flow/common.tcl
set stage $::env(PATH_STAGE)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20000}]
set mode [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
read_libraries
read_db $::env(PATH_DB)
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_constraints
if {$mode eq "func"} { free_scan_enable }
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "route"} {
    read_spef $::env(PATH_SPEF)
} elseif {$stage eq "grt"} {
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# A path's group: its start and end, each a port group, the SRAMs, or the registers of a clock
proc side {pin clock} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        foreach {pattern group} {core_obs* core_obs core_* core_out s_axi_* axi xtrig_* event irq event \
                scan_* scan rst_* reset} {
            if {[string match $pattern $name]} { return "port:$group" }
        }
        return port:other
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *sky130_sram* [get_property $cell ref_name]]} { return sram }
    return "reg:$clock"
}

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
foreach path $paths {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_name [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_name [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set group "[side $start $start_name] -> [side $end $end_name]"
    dict lappend groups $group [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
}

set report [open $::env(PATH_REPORT) w]
puts $report "# setup at $slow_corner, $mode mode, stage $stage, [llength $paths] paths read (one an endpoint)"
puts $report [format "%-32s %8s %9s %9s %9s" group paths worst 20th total]
set rows {}
dict for {group list} $groups {
    set slacks [lsort -real [lmap entry $list { lindex $entry 0 }]]
    set total 0.0
    foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
    set twentieth [lindex $slacks [expr {min(19, [llength $slacks] - 1)}]]
    lappend rows [list $group [llength $slacks] [lindex $slacks 0] $twentieth $total]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row group paths worst twentieth total
    puts $report [format "%-32s %8d %9.3f %9.3f %9.3f" $group $paths $worst $twentieth $total]
    puts [format "paths: %-32s %8d worst %9.3f 20th %9.3f total %9.3f" $group $paths $worst $twentieth $total]
}
puts $report ""
foreach row [lsort -real -index 2 $rows] {
    set group [lindex $row 0]
    puts $report "## $group: the worst 20"
    foreach entry [lrange [lsort -real -index 0 [dict get $groups $group]] 0 19] {
        lassign $entry slack from to
        puts $report [format "%9.3f  %s -> %s" $slack $from $to]
    }
    puts $report ""
}
close $report
