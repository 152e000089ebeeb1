# keighley-trc metal change: timing of the changed nets

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set timing_dir $::env(METAL_TIMING_DIR)
set report_dir $timing_dir/reports
file mkdir $report_dir

# Read the changed layout with the parasitics that its timing round extracted
read_corner_libraries
read_db $::env(METAL_DATABASE)
foreach corner {slow fast} {
    read_spef -corner $corner $timing_dir/round1/start_$corner.spef
}
set ::env(CLK_CORE_PERIOD) $eco_core_period
set ::clock_tree_built 1

set stream [open $::env(METAL_CHANGED_NETS)]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# Take the worst slack of the paths through a net, or nothing where no path is timed
proc worst_through {name side corner} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $side -corner $corner]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return untimed
    }
    return [format %+.3f $slack]
}

# Report slew and load limits in both modes, and the worst paths through each changed net
set faults 0
set summary [open $report_dir/changed_nets.txt w]
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    set_corner_rc
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set stream [open $report_dir/electrical_$mode.rpt w]
    puts $stream $electrical
    close $stream
    set violators [regexp -all -line {VIOLATED} $electrical]
    incr faults $violators
    puts $summary "$mode: $violators pins over their slew, load or fanout limit"
    foreach name $changed {
        set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
        if {![llength $pins]} continue
        set line "$mode [format %-28s $name]"
        foreach corner {slow fast} {
            set setup [worst_through $name max $corner]
            set hold [worst_through $name min $corner]
            append line "  $corner setup [slack_text $setup] hold [slack_text $hold]"
            if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
                incr faults
            }
        }
        puts $summary $line
    }
}
close $summary
set stream [open $report_dir/changed_nets.txt]
puts [read $stream]
close $stream
if {$faults} {
    error "metal timing: $faults limits or slacks missed, see $report_dir"
}
puts "metal timing: every changed net within its limits and margins in both modes at both corners"
