# keighley-trc clock tree construction

# Cut points {x y object} into clusters across the longer side of the bounding box until a cluster
# holds at most limit points within span um. Each cut splits the count in the ratio of the clusters
# needed on either side, so that the clusters come out nearly full.
proc cut_clusters {points limit span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width <= $span && $height <= $span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set needed [expr {max(2, ([llength $points] + $limit - 1) / $limit)}]
    set half [expr {max(1, round([llength $sorted] * ($needed / 2) / double($needed)))}]
    concat [cut_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [cut_clusters [lrange $sorted $half end] $limit $span]
}

# Place of a pin in um
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $iterm
}

# Put a buffer in front of a cluster of load pins, at their centroid, fed from the net given
proc drive_cluster {name master cluster parent} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach point $cluster {
        lassign $point px py iterm
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        $iterm disconnect
        $iterm connect $net
    }
    set count [llength $cluster]
    set master_object [$inst getMaster]
    set left [expr {round($x / $count * $::dbu - [$master_object getWidth] / 2)}]
    set bottom [expr {round($y / $count * $::dbu - [$master_object getHeight] / 2)}]
    set core [$block getCoreArea]
    set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master_object getWidth])}]
    set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master_object getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
    return $inst
}

# Build one stage: cut the load pins into clusters and drive each from a buffer on the parent net
proc build_stage {clock stage points limit span parent} {
    set buffers {}
    foreach cluster [cut_clusters $points $limit $span] {
        set index [llength [dict get $::clock_tree_cells $clock]]
        if {$stage eq "leaf" && [llength $cluster] <= $::clock_leaf_small} {
            set master $::clock_leaf_small_buffer
        } else {
            set master $::clock_tree_buffer
        }
        set inst [drive_cluster ${clock}_${stage}_$index $master $cluster $parent]
        dict lappend ::clock_tree_cells $clock $inst
        lappend buffers $inst
    }
    return $buffers
}

# Build a clock's tree of five stages from its port
# Registers on the root net get leaves under twigs. A bank clock gate stands in for a twig, with
# leaves of its own, and an SRAM clock gate stands in for a leaf, so every sink is five stages deep.
proc build_clock_tree {clock sram_gates} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $clock] getNet]
    dict set ::clock_tree_cells $clock {}

    # Sort the loads of the root net
    set registers {}
    set bank_gates {}
    set sram_points {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            if {$inst in $sram_gates} {
                lappend sram_points [pin_point $iterm]
            } else {
                lappend bank_gates $inst
            }
        } else {
            lappend registers [pin_point $iterm]
        }
    }

    # Leaves under the root net and under each bank clock gate
    set twig_points {}
    foreach buffer [build_stage $clock leaf $registers $::clock_leaf_limit $::clock_leaf_span $root_net] {
        lappend twig_points [pin_point [$buffer findITerm A]]
    }
    set branch_points {}
    foreach gate $bank_gates {
        if {[[$gate getMaster] getName] ne $::clock_bank_gate} {
            replace_cell [get_cells [$gate getName]] $::clock_bank_gate
        }
        set gated_net [[$gate findITerm GCLK] getNet]
        set gated [lmap iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            pin_point $iterm
        }]
        build_stage $clock leaf $gated $::clock_leaf_limit $::clock_gated_leaf_span $gated_net
        lappend branch_points [pin_point [$gate findITerm CLK]]
    }
    dict set ::clock_bank_gates $clock $bank_gates

    # Twigs, branches and trunks
    # The SRAM clock gates lie hundreds of um apart along the column, so they get twigs of their own and
    # leave the register twigs short.
    set twigs [build_stage $clock twig $twig_points $::clock_twig_limit $::clock_twig_span $root_net]
    if {[llength $sram_points]} {
        lappend twigs {*}[build_stage $clock twig $sram_points $::clock_twig_limit $::clock_sram_twig_span $root_net]
    }
    foreach buffer $twigs {
        lappend branch_points [pin_point [$buffer findITerm A]]
    }
    set trunk_points {}
    foreach buffer [build_stage $clock branch $branch_points $::clock_branch_limit $::clock_branch_span $root_net] {
        lappend trunk_points [pin_point [$buffer findITerm A]]
    }
    set trunks [build_stage $clock trunk $trunk_points $::clock_trunk_limit $::clock_trunk_span $root_net]

    # Put the root at the port, and draw each trunk from its branches toward the root
    # The root net then stays short, and each long way to a distant group of branches is a net of its own.
    set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set root_x [$core xMin]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root_points {}
    foreach trunk $trunks {
        lassign [$trunk getLocation] x y
        $trunk setLocation [expr {round($x + ($root_x - $x) * $::clock_trunk_pull)}] \
            [expr {round($y + ($root_y - $y) * $::clock_trunk_pull)}]
        lappend root_points [pin_point [$trunk findITerm A]]
    }
    set root [drive_cluster ${clock}_root $::clock_tree_buffer $root_points $root_net]
    $root setLocation $root_x [expr {$root_y - [[$root getMaster] getHeight] / 2}]
    dict lappend ::clock_tree_cells $clock $root

    set counts {}
    foreach inst [dict get $::clock_tree_cells $clock] {
        dict incr counts [lindex [split [$inst getName] _] end-1]
    }
    stage_banner "cts: $clock tree of [llength [dict get $::clock_tree_cells $clock]] buffers: $counts;\
        [llength $registers] registers on the root net, [llength $bank_gates] bank gates, [llength $sram_points] SRAM gates"
}

# Size the cells of each stage, from the trunks down, so that the registers below each one arrive
# closest to the mean arrival of its clock at the slow corner
# Bank clock gates are sized among their own masters, and the roots keep their size.
proc balance_tree {clock} {
    set target [mean_clock_arrival $clock slow]
    set block [ord::get_db_block]
    foreach stage {trunk branch twig leaf} {
        set cells [lmap inst [dict get $::clock_tree_cells $clock] {
            if {![string match *_${stage}_* [$inst getName]]} continue
            set inst
        }]
        if {$stage eq "twig"} {
            foreach gate [dict get $::clock_bank_gates $clock] { lappend cells $gate }
        }
        foreach inst $cells {
            set cell [get_cells [$inst getName]]
            set pins [clock_sink_pins $inst]
            if {[string match *dlclkp* [[$inst getMaster] getName]]} {
                set masters $::clock_gate_sizes
            } elseif {$stage eq "leaf" && [llength $pins] > $::clock_leaf_small} {
                set masters [list $::clock_tree_buffer]
            } elseif {$stage eq "leaf" && [llength $pins] > $::clock_leaf_small_load} {
                set masters $::clock_leaf_sizes
            } else {
                set masters $::clock_buffer_sizes
            }
            set best [get_property $cell ref_name]
            set best_error Inf
            foreach master $masters {
                replace_cell $cell $master
                set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
                set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target)}]
                if {$error < $best_error} {
                    set best $master
                    set best_error $error
                }
            }
            replace_cell $cell $best
        }
        stage_banner [format "cts: %s %ss sized toward the mean arrival of %.3f ns, now %.3f ns" \
            $clock $stage $target [mean_clock_arrival $clock slow]]
    }
}

# Register clock pins below a tree cell
proc clock_sink_pins {inst} {
    set pins {}
    set pending [list [[$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set output ""
            foreach other [$load getITerms] {
                if {[$other isOutputSignal] && [[$other getMTerm] getName] in {X GCLK}} { set output [$other getNet] }
            }
            if {$output ne "" && $output ne "NULL" && [regexp {^clk_(core|cfg)_|dlclkp} "[$load getName] [[$load getMaster] getName]"]} {
                lappend pending $output
            } else {
                lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
