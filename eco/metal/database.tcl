# keighley-trc metal change: database and netlist

source flow/settings.tcl
set def_file $::env(METAL_DEF)
set prefix $::env(METAL_PREFIX)
set report_dir [file dirname $prefix]/reports
file mkdir $report_dir
set_thread_count $route_threads

# Take the router's own options for a change in metal alone from the file that the make include names
set metal_check_options {}
if {[info exists ::env(METAL_OPTIONS)]} {
    source $::env(METAL_OPTIONS)
}

# Read the changed layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Check every wire of the spliced layout against the rules, since each net was routed in a session that
# saw the others only as fixed shapes
if {![llength $metal_check_options]} {
    error "metal database: no option of the router checks routed wires, so the splice cannot be checked"
}
detailed_route -output_drc $report_dir/drc.rpt {*}$metal_check_options
set stream [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "metal database: $violations routing violations in $def_file"
if {$violations > 0} {
    error "metal database: the spliced layout has $violations routing violations, see $report_dir/drc.rpt"
}

# Write the database and the netlist without taps, fill and decap
write_db $prefix.odb
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells [dict keys $decap_cells]] $prefix.v
puts "metal database: $def_file written to $prefix.odb and $prefix.v"
