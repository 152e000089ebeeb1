# keighley-trc hand-off views

source flow/settings.tcl
source flow/common.tcl
set stage_dir build/views
set view_database build/route/$design_name.odb
set view_threads $route_threads
# Another revision's views come from its own database into its own folder
if {[info exists ::env(VIEW_DIR)]} { set stage_dir $::env(VIEW_DIR) }
if {[info exists ::env(VIEW_DATABASE)]} { set view_database $::env(VIEW_DATABASE) }
if {[info exists ::env(VIEW_THREADS)]} { set view_threads $::env(VIEW_THREADS) }
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $view_threads

# Read the routed design at every hand-off corner
define_corners {*}[dict keys $view_corners]
dict for {corner entry} $view_corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__[lindex $entry 0].lib
    read_liberty -corner $corner $sram_lib
}
read_db $view_database

# Read the parasitics of each corner, extracted beforehand by flow/extract.tcl, ahead of the constraints
# The constraints pick the register of mean clock arrival as the port reference, as sign-off does once
# the parasitics are loaded.
dict for {corner entry} $view_corners {
    read_spef -corner $corner $stage_dir/${design_name}_$corner.spef
}
set ::clock_tree_built 1
read_constraints

# Write the abstract, the netlist and the constraints
write_abstract_lef -bloat_occupied_layers $stage_dir/$design_name.lef
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells [dict keys $decap_cells]] $stage_dir/$design_name.v
write_sdc $stage_dir/$design_name.sdc

# Report the slack on the parasitics of each corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $report_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_corners $report_dir/summary.txt [dict keys $view_corners]
stage_banner "views written to $stage_dir"
