# keighley-trc spare cells

set db [ord::get_db]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# Sort the registers into the squares of the grid, with the clock port of each
set registers {}
set squares {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend registers [list $inst $x $y]
    set key [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
    dict lappend squares $key [clock_port [[$inst findITerm CLK] getNet]]
}
set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $squares]]]
stage_banner "spares: [llength $registers] registers in [llength $keys] squares of $spare_pitch um"

# Keep the cluster centres clear of the SRAMs and their halos by half a span
set margin [expr {round(($macro_halo + $spare_span / 2) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
set inset [expr {round($spare_span / 2 * $dbu)}]

# Build one cluster a square: the mix on the low and high outputs of its own tie cell
set new_cells {}
set fixed_cells {}
set moved 0
set index 0
foreach key $keys {
    lassign $key row column
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]

    # Take the clock of most of the square's registers
    set clocks [dict get $squares $key]
    set clock ""
    set most 0
    foreach candidate $scan_clocks {
        set count [llength [lsearch -all -exact $clocks $candidate]]
        if {$count > $most} {
            set clock $candidate
            set most $count
        }
    }
    if {$clock eq ""} {
        error "spares: no register in square $key traces back to a clock port of $scan_clocks"
    }

    # Move a centre that falls on an SRAM to the nearest side, then into the core
    foreach {x0 y0 x1 y1} $keep_outs {
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set spots [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1]
        lassign [lrange [lsort -integer -stride 3 -index 0 $spots] 1 2] x y
        incr moved
    }
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]

    set name [format c%03d $index]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_tie_$name]
    set low [odb::dbNet_create $block spare_lo_$name]
    set high [odb::dbNet_create $block spare_hi_$name]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    foreach {kind master} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [[$block findBTerm $clock] getNet] }
                RESET_B { $iterm connect $high }
                default { $iterm connect $low }
            }
        }
        lappend cells $inst
    }

    # Start every cell at the centre and leave the spreading to the legalizer
    foreach inst $cells {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set new_cells $inst $index
        if {![$master isSequential]} { lappend fixed_cells [$inst getName] }
    }
    incr index
}
stage_banner "spares: [llength $keys] clusters of [expr {[llength $spare_mix] / 2}] cells and a tie, $moved centres moved off the SRAMs"

# Legalize the new cells alone, every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
set failed [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$failed} {
    error $message
}
check_placement
global_connect
check_supplies

# Keep the optimizer off the gates and ties. The flop stays free, because a dont_touch flop stops the clock tree builder.
set_dont_touch [get_cells $fixed_cells]

# Measure each cluster's spread and every register's distance to the nearest cluster
set sums {}
foreach inst [dict keys $new_cells] {
    if {![string match $spare_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend sums [dict get $new_cells $inst] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set centroids {}
set widest 0.0
dict for {cluster points} $sums {
    set count [expr {[llength $points] / 2}]
    set cx [expr {[tcl::mathop::+ {*}[lmap {px py} $points { set px }]] / $count}]
    set cy [expr {[tcl::mathop::+ {*}[lmap {px py} $points { set py }]] / $count}]
    foreach {px py} $points {
        set widest [expr {max($widest, hypot($px - $cx, $py - $cy) / $dbu)}]
    }
    lappend centroids $cx $cy
}
set worst 0.0
set farthest ""
foreach register $registers {
    lassign $register inst x y
    set nearest Inf
    foreach {cx cy} $centroids {
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set farthest [$inst getName]
    }
}
set worst [expr {$worst / $dbu}]
stage_banner [format "spares: %d cells placed, each within %.1f um of its cluster centre" [dict size $new_cells] $widest]
stage_banner [format "spares: every register within %.1f um of a cluster, the farthest %s" $worst $farthest]
if {$worst > $spare_reach || $widest > $spare_span} {
    error "spares: clusters over the reach of $spare_reach um or the span of $spare_span um"
}
