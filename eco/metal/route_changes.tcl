# keighley-trc metal change: routing

source flow/settings.tcl
source flow/common.tcl
set stage_dir $::env(METAL_STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $route_threads

# Take the router's own options for a change in metal alone from the file that the make include names
set metal_route_options {}
if {[info exists ::env(METAL_OPTIONS)]} {
    source $::env(METAL_OPTIONS)
}

# Most tracks of global overflow left to the detailed router
set metal_route_overflow 10

# Read the routed layout with the new connections, whose changed nets have no wires
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $stage_dir/connected.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cells_before [llength [$block getInsts]]

set stream [open $stage_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $stream]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal route: changed net $name is not in the layout"
    }
    dict set changed $name 1
}
close $stream
stage_banner "metal route: [dict size $changed] changed nets"

# Find the places of the changed nets' pins, where the router needs room to reach them
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set reach [expr {round(0.4 * $dbu)}]
set pin_boxes {}
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                dict lappend pin_boxes "$column $row" [list $x0 $y0 $x1 $y1]
            }
        }
    }
}

# Whether a shape on the lower layers lies over a pin of a changed net
proc near_pin {x0 y0 x1 y1} {
    for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
        for {set row [expr {$y0 / $::bin}]} {$row <= $y1 / $::bin} {incr row} {
            if {![dict exists $::pin_boxes "$column $row"]} continue
            foreach box [dict get $::pin_boxes "$column $row"] {
                lassign $box px0 py0 px1 py1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} { return 1 }
            }
        }
    }
    return 0
}

# Read the metal patches of the other nets, which the path walk below does not return
set patches {}
set stream [open $stage_dir/patches.txt]
while {[gets $stream line] >= 0} {
    lassign [split $line] name layer x0 y0 x1 y1
    dict lappend patches $name [list [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $stream

# Turn every other net's wires into special wiring
# The router moves wires that it finds in its way, also those of nets that it does not route. As special
# wiring they are fixed shapes that it routes around, so every net but the changed ones keeps its metal.
# A net with wire over a changed net's pin stays ordinary, so that the router can move it aside to reach
# the pin, and the splice takes its wires from this route too. Clock nets are held wherever they lie.
set held 0
set held_nets {}
set released {}
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set low_layers {li1 met1 mcon via}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set over_pin 0
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$shape getViaXY]
                if {[llength $origin] == 2} {
                    lassign $origin x y
                } else {
                    set x [$origin getX]
                    set y [$origin getY]
                }
                lappend boxes [list $via $x $y]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            if {!$over_pin && [lsearch -exact $low_layers $layer] >= 0} {
                set over_pin [near_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach box [dict get $patches [$net getName]] {
            lappend boxes $box
            if {!$over_pin && [lsearch -exact $low_layers [[lindex $box 0] getName]] >= 0} {
                set over_pin [near_pin {*}[lrange $box 1 end]]
            }
        }
    }
    if {$over_pin && [$net getSigType] ne "CLOCK"} {
        lappend released [$net getName]
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        odb::dbSBox_create $special {*}$box NONE
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
set stream [open $stage_dir/released_nets.txt w]
puts $stream [join $released "\n"]
close $stream
stage_banner "metal route: $held nets held as $shapes special shapes, [llength $released] left free over the changed pins"

# Route the changed nets around them, with antennas cured by metal bridges alone
set_routing_layers -signal $signal_layers
file delete $report_dir/congestion.rpt
# A few tracks of overflow around a busy cluster are left to the detailed router, whose rule check below
# fails the stage on any violation that remains
route_globally -allow_congestion -congestion_report_file $report_dir/congestion.rpt
set overflow [congestion_overflow $report_dir/congestion.rpt]
if {$overflow > $metal_route_overflow} {
    error "metal route: global route overflows by $overflow tracks, over $metal_route_overflow, see $report_dir/congestion.rpt"
}
stage_banner "metal route: global route overflows by $overflow tracks, at most $metal_route_overflow allowed"
detailed_route -output_drc $report_dir/drc.rpt -verbose 1 {*}$metal_route_options {*}$detailed_route_options

# Stop on a violation of a routed net, an antenna left or a cell added
# The held nets' own shapes, now special wiring, break rules that hold for ordinary wires alone, such as the
# minimum area of each piece; those are no fault of the change, and their metal goes back unchanged.
set routed_nets [concat [dict keys $changed] $released]
set stream [open $report_dir/drc.rpt]
set violations 0
foreach item [lrange [split [string map {"violation type:" \x01} [read $stream]] \x01] 1 end] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $item] {
        if {[lsearch -exact $routed_nets $name] >= 0} {
            incr violations
            break
        }
    }
}
close $stream
set antennas 0
foreach name $routed_nets {
    incr antennas [check_antennas -net $name -report_file $report_dir/antenna_$name.rpt]
}
set cells_after [llength [$block getInsts]]
stage_banner "metal route: $violations violations on the routed nets, $antennas antenna violations, [expr {$cells_after - $cells_before}] cells added"
if {$violations > 0 || $antennas > 0 || $cells_after != $cells_before} {
    error "metal route: the changed nets are not routed clean with metal alone"
}

# Write the routed change for the splice into the layout
# The held nets' shapes are dropped first: the splice keeps their wiring from the start, and the DEF writer
# cannot write a patch as a special path.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $stage_dir/routed_changes.def
stage_banner "metal route: written to $stage_dir/routed_changes.def"
