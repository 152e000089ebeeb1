# keighley-trc flow timing of one mode and corner

source flow/settings.tcl
source flow/common.tcl

# Take the run from the environment
set def_file $::env(COMPARE_DEF)
set spef_file $::env(COMPARE_SPEF)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set out_file $::env(COMPARE_OUT)
set paths_file [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : ""}]
set lib_corners [lmap {role entry} $view_corners { lindex $entry 0 }]
if {$corner ni $lib_corners} {
    error "compare: unknown corner $corner, not one of $lib_corners"
}
file delete $out_file
foreach file [list $def_file $spef_file $sram_lef $sram_lib] {
    if {![file exists $file]} { error "compare: $file is missing" }
}
set_thread_count 1

# Read the routed design at one corner with the flow's views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_def $def_file

# Set the variables of the sign-off run, SIGNOFF_MODE among them
# COMPARE_VARS holds the name and value pairs of sign-off's own script, so the SDC takes the same branch.
set signoff_vars $::env(COMPARE_VARS)
if {![dict exists $signoff_vars SIGNOFF_MODE] || [dict get $signoff_vars SIGNOFF_MODE] ne $mode} {
    error "compare: COMPARE_VARS '$signoff_vars' does not set SIGNOFF_MODE to $mode"
}
dict for {name value} $signoff_vars {
    set ::$name $value
    set ::env($name) $value
}

# Read the extracted parasitics, then the constraints on the built tree
# The order is sign-off's and the repair rounds'. The SDC picks the reference register of the port budgets
# from the clock arrivals it sees, so those must be the arrivals on the extracted wires.
read_spef $spef_file
set ::clock_tree_built 1
read_constraints
puts "compare: $mode mode at $corner, $def_file with $spef_file"

# Find the worst path of each check
set fields {}
foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "compare: no $check path in $mode mode at $corner" }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    if {abs($slack - [worst_slack -$side]) > 1e-4} {
        error "compare: worst $check path $slack ns disagrees with worst_slack [worst_slack -$side] ns"
    }
    lappend fields [format %.4f $slack] $start $end
    puts [format "compare: %s worst %.4f ns from %s to %s" $check $slack $start $end]
}

# Write the worst paths of every group for reading beside sign-off's reports
if {$paths_file ne ""} {
    set_cmd_units -time ns -capacitance fF
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $paths_file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 4 >> $paths_file
}

# Write the line of this mode and corner
set stream [open $out_file w]
puts $stream [join [concat [list $mode $corner] $fields] \t]
close $stream
puts "compare: $mode $corner written to $out_file"
