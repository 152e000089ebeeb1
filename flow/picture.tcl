# keighley-trc layout picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw the cells, macros and pins without the supply wiring
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 2000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {{Misc/Scale bar} true} $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
