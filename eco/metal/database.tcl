# keighley-trc metal change: database and netlist

source flow/settings.tcl
set def_file $::env(METAL_DEF)
set prefix $::env(METAL_PREFIX)
file mkdir [file dirname $prefix]

# Read the changed layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Write the database and the netlist without taps, fill and decap
write_db $prefix.odb
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells [dict keys $decap_cells]] $prefix.v
puts "metal database: $def_file written to $prefix.odb and $prefix.v"
