# keighley-trc parasitic extraction

source flow/settings.tcl
set def_file $::env(EXTRACT_DEF)
set spef_prefix $::env(EXTRACT_PREFIX)
file mkdir [file dirname $spef_prefix]

# Read the layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Give each cut layer the kit's resistance
# The technology LEF has none, and the platform's estimates leave via3 and via4 at a tenth of the kit's.
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistances {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract each corner with the kit's rules of its RC corner
foreach corner $::env(EXTRACT_CORNERS) {
    set rules [lindex [dict get $view_corners $corner] 1]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $extraction_rules.$rules.calibre
    write_spef $spef_prefix$corner.spef
    puts "extract: $corner parasitics ($rules RC) of $def_file written to $spef_prefix$corner.spef"
}
