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
    [$inst findITerm [output_pin $master]] connect $net
    return $inst
}

# Output pin of a tree cell
proc output_pin {master} {
    expr {[string match *inv* $master] ? "Y" : "X"}
}

# Build one stage: cut the load pins into clusters and drive each from a cell on the parent net
proc build_stage {clock stage points limit span parent master} {
    set buffers {}
    if {![llength $points]} {
        return $buffers
    }
    foreach cluster [cut_clusters $points $limit $span] {
        set index [llength [dict get $::clock_tree_cells $clock]]
        set inst [drive_cluster ${clock}_${stage}_$index $master $cluster $parent]
        dict lappend ::clock_tree_cells $clock $inst
        lappend buffers $inst
    }
    return $buffers
}

# Copy a bank clock gate for a cluster of its registers, with every input but the clock shared
proc copy_gate {gate name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "CLK"} continue
        [$copy findITerm $pin] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    return $copy
}

# Move a cell to the centroid of a cluster of points
proc place_at_centroid {inst cluster} {
    set x 0.0
    set y 0.0
    foreach point $cluster {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x / [llength $cluster] * $::dbu - [$master getWidth] / 2)}] \
        [expr {round($y / [llength $cluster] * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Build a clock's tree of five stages from its port
# Registers get leaf buffers. Each bank clock gate is copied for every few leaves of its registers and
# stands in for their twig, and each SRAM clock gate stands in for a twig, so every register is five
# stages deep and each SRAM clock pin four and its gate.
proc build_clock_tree {clock sram_gates band} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $clock] getNet]
    dict set ::clock_tree_cells $clock {}

    # Sort the loads of the root net
    set registers {}
    set band_registers {}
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
        } elseif {[$inst getName] in $band} {
            lappend band_registers [pin_point $iterm]
        } else {
            lappend registers [pin_point $iterm]
        }
    }

    # Put small leaves under the root net
    set twig_points {}
    foreach buffer [build_stage $clock leaf $registers $::clock_leaf_limit $::clock_leaf_span $root_net $::clock_leaf_buffer] {
        lappend twig_points [pin_point [$buffer findITerm A]]
    }

    # Give the capture band its own leaves, twigs, branches and trunks, fed from the root, so that it can be
    # clocked early at the same depth
    set band_points {}
    foreach buffer [build_stage $clock bandleaf $band_registers $::clock_leaf_limit $::clock_band_span $root_net $::clock_leaf_buffer] {
        lappend band_points [pin_point [$buffer findITerm A]]
    }
    set band_twig_points [lmap buffer [build_stage $clock bandtwig $band_points $::clock_twig_limit $::clock_band_span $root_net \
        $::clock_tree_buffer] { pin_point [$buffer findITerm A] }]
    set band_branch_points [lmap buffer [build_stage $clock bandbranch $band_twig_points $::clock_branch_limit \
        $::clock_branch_span $root_net $::clock_tree_buffer] { pin_point [$buffer findITerm A] }]
    set band_trunks [build_stage $clock bandtrunk $band_branch_points $::clock_trunk_limit $::clock_trunk_span $root_net \
        $::clock_tree_buffer]

    # Leaf buffers under each bank clock gate, which is copied for every few of its leaves and stands in for
    # their twig
    set gates {}
    foreach gate $bank_gates {
        if {[[$gate getMaster] getName] ne $::clock_bank_gate} {
            replace_cell [get_cells [$gate getName]] $::clock_bank_gate
        }
        set gated_net [[$gate findITerm GCLK] getNet]
        set gated [lmap iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            pin_point $iterm
        }]
        set leaves [lmap buffer [build_stage $clock leaf $gated $::clock_gated_leaf_limit $::clock_gated_leaf_span $gated_net \
            $::clock_tree_buffer] {
            pin_point [$buffer findITerm A]
        }]
        set clusters [cut_clusters $leaves $::clock_gate_leaves $::clock_twig_span]
        place_at_centroid $gate [lindex $clusters 0]
        lappend gates $gate
        set copy_index 0
        foreach cluster [lrange $clusters 1 end] {
            set copy [copy_gate $gate "[$gate getName]_copy[incr copy_index]"]
            set net [[$copy findITerm GCLK] getNet]
            foreach point $cluster {
                [lindex $point 2] disconnect
                [lindex $point 2] connect $net
            }
            place_at_centroid $copy $cluster
            lappend gates $copy
        }
    }
    set branch_points $sram_points
    foreach gate $gates {
        lappend branch_points [pin_point [$gate findITerm CLK]]
    }
    dict set ::clock_bank_gates $clock $gates

    # Twigs, then branches over the twigs and the bank and SRAM clock gates, then trunks
    foreach buffer [build_stage $clock twig $twig_points $::clock_twig_limit $::clock_twig_span $root_net $::clock_tree_buffer] {
        lappend branch_points [pin_point [$buffer findITerm A]]
    }
    set trunk_points {}
    foreach buffer [build_stage $clock branch $branch_points $::clock_branch_limit $::clock_branch_span $root_net \
        $::clock_tree_buffer] {
        lappend trunk_points [pin_point [$buffer findITerm A]]
    }
    set trunks [build_stage $clock trunk $trunk_points $::clock_trunk_limit $::clock_trunk_span $root_net $::clock_tree_buffer]

    # Put the root at the port, and draw each trunk from its branches toward the root
    # The root net then stays short, and each long way to a distant group of branches is a net of its own.
    set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set root_x [$core xMin]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root_points [lmap buffer $band_trunks { pin_point [$buffer findITerm A] }]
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
        [llength $registers] registers on the root net, [llength $band_registers] in the capture band,\
        [llength $bank_gates] bank gates in\
        [llength $gates] copies, [llength $sram_points] SRAM gates"
}

# Cells of one stage of a clock's tree, found by name, with the bank clock gates in the twig stage
proc stage_cells {clock stage} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match ${clock}_${stage}_* $name]} {
            lappend cells $inst
        } elseif {$stage eq "twig" && [string match *dlclkp* [[$inst getMaster] getName]]} {
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match ${clock}_branch_* [[$driver getInst] getName]] &&
                [llength [clock_sink_pins $inst]]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# Size the cells of each stage, from the trunks down, so that the registers below each one arrive
# closest to clock_arrival_aim at the slow corner on the parasitics loaded now, and the capture band's
# clock_band_offset before it
# A cell's error is the larger of its registers' mean distance from the aim and the distance of its
# earliest and latest register beyond clock_skew_half on either side, so a late corner of a subtree is
# mended above it. A cell that comes early thus gets a smaller size, which draws less power than a pad
# buffer would. A larger size is taken only where it comes clock_size_gain closer, and no size but the
# largest may leave a register clock pin above clock_sink_slew or another tree pin above clock_stage_slew.
proc balance_tree {clock label} {
    foreach stage {trunk branch twig leaf} {
        size_stage $clock $stage $::clock_arrival_aim $label
    }
    foreach stage {bandtrunk bandbranch bandtwig bandleaf} {
        size_stage $clock $stage [expr {$::clock_arrival_aim - $::clock_band_offset}] $label
    }
}

proc size_stage {clock stage target label} {
    foreach inst [stage_cells $clock $stage] {
        set cell [get_cells [$inst getName]]
        set pins [clock_sink_pins $inst]
        if {![llength $pins]} continue
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set masters $::clock_gate_sizes
        } elseif {[string match *leaf $stage] && ![behind_gate $inst]} {
            set masters $::clock_register_leaf_sizes
        } elseif {$stage eq "leaf" && [llength $pins] > $::clock_leaf_small} {
            set masters $::clock_leaf_sizes
        } elseif {$stage eq "leaf" && [llength $pins] > $::clock_leaf_tiny} {
            set masters $::clock_small_leaf_sizes
        } elseif {$stage eq "leaf"} {
            set masters $::clock_tiny_leaf_sizes
        } elseif {[string match band* $stage]} {
            set masters $::clock_band_sizes
        } else {
            set masters $::clock_buffer_sizes
        }
        set loads [output_loads $inst]
        unset_dont_touch $cell
        set best $master
        set best_error Inf
        foreach size $masters {
            replace_cell $cell $size
            if {$size ne [lindex $masters end] &&
                ([tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > $::clock_sink_slew ||
                 [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max_rise }]] > $::clock_stage_slew)} continue
            set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set error [expr {max(abs($mean - $target), [tcl::mathfunc::max {*}$arrivals] - $target - $::clock_skew_half,
                $target - $::clock_skew_half - [tcl::mathfunc::min {*}$arrivals])}]
            if {$best_error == Inf || $error < $best_error - $::clock_size_gain} {
                set best $size
                set best_error $error
            }
        }
        replace_cell $cell $best
        set_dont_touch $cell
    }
    stage_banner [format "%s: %s %s stage sized toward %.3f ns, mean arrival now %.3f ns" \
        $label $clock $stage $target [late_clock_mean $clock]]
}

# Input pins on a tree cell's output net
proc output_loads {inst} {
    set master [[$inst getMaster] getName]
    set pins {}
    set net [[$inst findITerm [expr {[string match *dlclkp* $master] ? "GCLK" : [output_pin $master]}]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Late arrivals at the registers of a clock: all, those on the capture band's leaves, or the others
proc register_arrivals {clock {which all}} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        if {$which ne "all"} {
            set driver [[[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet] getFirstOutput]
            set in_band [expr {$driver ne "NULL" && [string match *_bandleaf_* [[$driver getInst] getName]]}]
            if {$in_band != ($which eq "band")} continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Tell whether a tree cell hangs on a clock gate
proc behind_gate {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]}
}

# Mean of the late arrivals at the registers of a clock, the measure that the balancing compares with
proc late_clock_mean {clock} {
    set arrivals [register_arrivals $clock]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Register clock pins below a tree cell
proc clock_sink_pins {inst} {
    set pins {}
    set master [[$inst getMaster] getName]
    set pending [list [[$inst findITerm [expr {[string match *dlclkp* $master] ? "GCLK" : [output_pin $master]}]] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            set output ""
            foreach other [$load getITerms] {
                if {[$other isOutputSignal] && [[$other getMTerm] getName] in {X Y GCLK}} { set output [$other getNet] }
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
