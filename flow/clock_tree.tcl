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
        set master $::clock_tree_buffer
        if {$stage eq "leaf" && [llength $cluster] <= $::clock_leaf_small} {
            set master $::clock_leaf_buffer
        }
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

    # Leaf buffers under the root net, and under each bank clock gate, which is copied for every few of
    # its leaves and stands in for their twig
    set twig_points {}
    foreach buffer [build_stage $clock leaf $registers $::clock_leaf_limit $::clock_leaf_span $root_net] {
        lappend twig_points [pin_point [$buffer findITerm A]]
    }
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
        set leaves [lmap buffer [build_stage $clock leaf $gated $::clock_leaf_limit $::clock_gated_leaf_span $gated_net] {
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
    foreach buffer [build_stage $clock twig $twig_points $::clock_twig_limit $::clock_twig_span $root_net] {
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
        [llength $registers] registers on the root net, [llength $bank_gates] bank gates in\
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
# closest to the mean late arrival of its clock at the slow corner, on the parasitics loaded now
# A leaf of more than clock_leaf_small registers keeps a size that holds the clock pin slew, and the
# roots keep theirs. No size but the largest may leave a register clock pin above clock_sink_slew.
proc balance_tree {clock label} {
    set target [late_clock_mean $clock]
    foreach stage {trunk branch twig leaf} {
        foreach inst [stage_cells $clock $stage] {
            set cell [get_cells [$inst getName]]
            set pins [clock_sink_pins $inst]
            if {![llength $pins]} continue
            if {[string match *dlclkp* [[$inst getMaster] getName]]} {
                set masters $::clock_gate_sizes
            } elseif {$stage eq "leaf" && [llength $pins] > $::clock_leaf_small} {
                set masters $::clock_leaf_sizes
            } elseif {$stage eq "leaf" && [llength $pins] > $::clock_leaf_tiny} {
                set masters $::clock_small_leaf_sizes
            } elseif {$stage eq "leaf"} {
                set masters $::clock_tiny_leaf_sizes
            } else {
                set masters $::clock_buffer_sizes
            }
            unset_dont_touch $cell
            set best [get_property $cell ref_name]
            set best_error Inf
            foreach master $masters {
                replace_cell $cell $master
                if {$master ne [lindex $masters end] &&
                    [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] > $::clock_sink_slew} continue
                set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
                set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target)}]
                if {$error < $best_error} {
                    set best $master
                    set best_error $error
                }
            }
            replace_cell $cell $best
            set_dont_touch $cell
        }
        stage_banner [format "%s: %s %s stage sized toward the mean arrival of %.3f ns, now %.3f ns" \
            $label $clock $stage $target [late_clock_mean $clock]]
    }
}

# Mean of the late arrivals at the registers of a clock, the measure that the balancing compares with
proc late_clock_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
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
            if {[[$load getMaster] isBlock]} continue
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

# Delay each cell of a stage whose registers arrive early by a buffer in front of it, sized toward the
# clock's mean
# The stage sizes move a cell by little more than a size step, so cells close to the root or with few
# loads stay early; a pad buffer is kept only where it brings the cell closer to the mean.
proc pad_early {clock stage label} {
    set target [late_clock_mean $clock]
    set padded 0
    foreach inst [stage_cells $clock $stage] {
        set pins [clock_sink_pins $inst]
        if {![llength $pins]} continue
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
        if {$mean > $target - $::clock_pad_window} continue
        lassign [$inst getLocation] x y
        unset_dont_touch [get_cells [$inst getName]]
        set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set pad [insert_buffer -buffer_cell [lindex $::clock_pad_sizes 0] -load_pins [get_pins [$inst getName]/$input] \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name ${clock}_pad -net_name ${clock}_pad_net]
        set best ""
        set best_error [expr {$target - $mean}]
        foreach master $::clock_pad_sizes {
            replace_cell $pad $master
            set error [expr {abs([tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins] - $target)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        if {$best eq ""} {
            remove_pad_buffer [sta::sta_to_db_inst $pad]
        } else {
            replace_cell $pad $best
            set_dont_touch $pad
            incr padded
        }
        set_dont_touch [get_cells [$inst getName]]
    }
    stage_banner [format "%s: %s %s stage, %d cells padded, mean arrival now %.3f ns" $label $clock $stage $padded \
        [late_clock_mean $clock]]
}

# Take a pad buffer out again, handing its loads back to the net that feeds it
proc remove_pad_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
