# keighley-trc detailed route

source flow/settings.tcl
source flow/common.tcl
set stage_dir build/route
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $route_threads

# Read the global route stage at both corners
read_corner_libraries
read_db build/grt/$design_name.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally again for the guides, and go on only without overflow
file delete $report_dir/congestion.rpt
route_globally -allow_congestion -congestion_iterations $route_iterations -congestion_report_file $report_dir/congestion.rpt
set overflow [congestion_overflow $report_dir/congestion.rpt]
stage_banner "route: global route overflow of $overflow tracks"
if {$overflow > 0} {
    error "route: global route overflows by $overflow tracks, see $report_dir/congestion.rpt"
}

# Go on only with timing nearly met at both corners
estimate_parasitics -global_routing
report_corners $report_dir/global_route.txt
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [worst_slack -$side -corner $corner]
        if {$worst < $route_slack_floor} {
            error [format "route: %s slack %.3f ns at the %s corner is below %.2f ns" $side $worst $corner $route_slack_floor]
        }
    }
}

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -verbose 1 {*}$detailed_route_options

# Repair the slew and capacitance that the routed wires break, then route the changed nets again
# Nets that detour in detailed routing carry more load than their global routes estimated.
extract_parasitics -ext_model_file $extraction_rules.max.calibre
write_spef $stage_dir/$design_name.spef
read_spef $stage_dir/$design_name.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical_routed.rpt
global_route -start_incremental

# Balance the trees again on the extracted wires by the sizes of the balance buffers
# The tree stage balances on wires estimated from the placement, and the routed clock nets moved the
# trees 0.11 ns apart at the slow corner (runs/, record 06). The root nets keep their extracted
# parasitics while the buffers are tried, since a size changes them little.
resize_balance_buffers route
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/drc.rpt -verbose 1 {*}$detailed_route_options
set stream [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
stage_banner "route: $violations violations after detailed routing"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Write the database and the DEF for the repair on extracted parasitics
write_db $stage_dir/routed.odb
write_def $stage_dir/routed.def
stage_banner "routed design written to $stage_dir/routed.odb and .def"
