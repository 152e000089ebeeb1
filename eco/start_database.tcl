# keighley-trc ECO start database

source flow/settings.tcl
set def_file $::env(START_DEF)
set database $::env(START_DATABASE)
file mkdir [file dirname $database]

# Read the base routed layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Write it as the ECO's frozen start
# The router writes a database schema newer than sign-off's reader takes, so this database is
# written again from the DEF by the open OpenROAD that sign-off runs.
write_db $database
puts "start database: $def_file written to $database"
