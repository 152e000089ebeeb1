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
