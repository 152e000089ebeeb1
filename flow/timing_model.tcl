# keighley-trc timing model of one corner

source flow/settings.tcl
source flow/common.tcl
set stage_dir build/views
set view_database build/route/$design_name.odb
# Another revision's views come from its own database into its own folder
if {[info exists ::env(VIEW_DIR)]} { set stage_dir $::env(VIEW_DIR) }
if {[info exists ::env(VIEW_DATABASE)]} { set view_database $::env(VIEW_DATABASE) }
set corner $::env(VIEW_CORNER)
set_thread_count 4

# Read one corner alone, so that the model takes no delay of another
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[lindex [dict get $view_corners $corner] 0].lib
read_liberty $sram_lib
read_db $view_database

# Read the constraints without the driving cells of the inputs
# The model would count the clock port's driving cell into every arc, which the level above times again.
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $stage_dir/${design_name}_undriven.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream
set sdc_file $stage_dir/${design_name}_undriven.sdc
read_spef $stage_dir/${design_name}_$corner.spef
set ::clock_tree_built 1
read_constraints

# Write the model
write_timing_model -library_name ${design_name}_$corner $stage_dir/${design_name}_$corner.lib
stage_banner "timing model of the $corner corner written to $stage_dir/${design_name}_$corner.lib"
