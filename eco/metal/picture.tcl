# keighley-trc metal change: picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the changed nets and find the area that holds them
set stream [open $::env(PICTURE_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set area {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: net $name is not in the layout"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        foreach {index value} [list 0 [$box xMin] 1 [$box yMin] 2 [$box xMax] 3 [$box yMax]] {
            if {[llength $area] < 4} {
                lappend area $value
            } elseif {$index < 2} {
                lset area $index [expr {min([lindex $area $index], $value)}]
            } else {
                lset area $index [expr {max([lindex $area $index], $value)}]
            }
        }
    }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value $area sign {-1 -1 1 1} { ord::dbu_to_microns [expr {$value + $sign * $margin}] }]

# Draw that area with the changed nets highlighted over the cells, without the other wiring
# Selection needs the GUI, so the picture is taken inside it.
set image_options [list -area $area -resolution 0.5 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} -display_option {{Misc/Scale bar} true}]
gui::show {
    set ::highlighted 0
    foreach name $::names {
        incr ::highlighted [select -type Net -name $name -highlight 0]
    }
    if {$::highlighted} {
        save_image {*}$::image_options $::env(PICTURE_FILE)
    }
} false
if {$highlighted != [llength $names]} {
    error "picture: $highlighted of [llength $names] changed nets highlighted"
}
puts "picture: [llength $names] changed nets highlighted in [join $area { }] um, $::env(PICTURE_FILE)"
