# keighley-trc placement reports

set report_dir $stage_dir/reports
file mkdir $report_dir
set summary [open $report_dir/summary.txt w]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Report setup at the slow corner with ideal clocks
set worst [worst_slack -max]
set total [total_negative_slack -max]
puts $summary [format "worst setup slack %.3f ns at %s" $worst $slow_corner]
puts $summary [format "total negative slack %.3f ns" $total]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end > $report_dir/worst_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Measure the utilization of cells, taps and macros over the core
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts $summary [format "core %.1f x %.1f um, %.3f mm2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]]
puts $summary [format "cells %d, %.0f um2; taps %.0f um2; macros %.0f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.1f%%" $utilization]

# Estimate congestion by a global route, which the database does not keep
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
set congested 0
if {[file exists $report_dir/congestion.rpt]} {
    set file [open $report_dir/congestion.rpt]
    set congested [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts $summary "congested global route cells: $congested"
close $summary

set file [open $report_dir/summary.txt]
puts [read $file]
close $file
