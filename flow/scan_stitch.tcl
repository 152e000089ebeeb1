# keighley-trc scan stitching

source flow/settings.tcl
source flow/common.tcl
set stage_dir build/stitch
file mkdir $stage_dir
set_thread_count $place_threads

# Read the placement and constraints
read_libraries
read_db build/place/$design_name.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Follow a net forward through buffers and inverters and return the input pins of other cells on the way
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?buf_} $master]} {
            set loads [concat $loads [loads_through_buffers [[$inst findITerm X] getNet]]]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set loads [concat $loads [loads_through_buffers [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the reset synchronizers, the flops that a reset pin reaches through buffers and the flops after them
set synchronizers {}
foreach port $reset_ports {
    foreach iterm [loads_through_buffers [[$block findBTerm $port] getNet]] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set first [$iterm getInst]
        dict set synchronizers [$first getName] first
        foreach next [loads_through_buffers [[$first findITerm Q] getNet]] {
            if {[[$next getMTerm] getName] eq "D"} { dict set synchronizers [[$next getInst] getName] second }
        }
    }
}
if {[dict size [dict filter $synchronizers value first]] != [llength $reset_ports]} {
    error "stitch: found [dict size [dict filter $synchronizers value first]] first synchronizer stages for [llength $reset_ports] reset pins"
}
stage_banner "stitch: [dict size $synchronizers] reset synchronizer flops left off the chains: [dict keys $synchronizers]"

# Sort the scan flops by clock, a gated clock counting as its master
set scan_masters [dict values $scan_twins]
set domain_flops {}
set total 0
foreach clock $scan_clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        if {[dict exists $synchronizers [$inst getName]]} continue
        if {[info exists domain_of([$inst getName])]} {
            error "stitch: [$inst getName] is clocked by both $domain_of([$inst getName]) and $clock"
        }
        set domain_of([$inst getName]) $clock
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    dict set domain_flops $clock $flops
    incr total [llength $flops]
}
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flop_count }
}
if {$total + [dict size $synchronizers] != $scan_flop_count} {
    error "stitch: $total flops on clocks and [dict size $synchronizers] synchronizer flops, of $scan_flop_count scan flops"
}

# Share the chains out by the flop count of each clock
set chains_left $scan_chains
set flops_left $total
set chain_counts {}
foreach clock $scan_clocks {
    set count [llength [dict get $domain_flops $clock]]
    set clocks_left [expr {[llength $scan_clocks] - [llength $chain_counts]}]
    if {$clocks_left == 1} {
        set chains $chains_left
    } else {
        set chains [expr {max(1, min($chains_left - $clocks_left + 1, round(double($chains_left) * $count / $flops_left)))}]
    }
    set longest [expr {($count + $chains - 1) / $chains}]
    if {$longest > $scan_chain_limit} {
        error "stitch: $count flops on $clock need chains of $longest, over the limit of $scan_chain_limit"
    }
    dict set chain_counts $clock $chains
    incr chains_left -$chains
    incr flops_left -$count
    stage_banner "stitch: $count flops on $clock in $chains chains of at most $longest"
}

# Order each chain by place: cut the clock's flops into strips by x, run up the west half of a strip and
# down its east half, so that both ends of the chain lie at its southern end, nearest the ports
set chains {}
foreach clock $scan_clocks {
    set flops [lsort -integer -index 1 [dict get $domain_flops $clock]]
    set count [llength $flops]
    set strips [dict get $chain_counts $clock]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        lappend chains [list $clock [lmap entry [concat $up $down] { lindex $entry 0 }]]
    }
}

# Number the chains from west to east by the mean place of their flops, so that the chain order of the
# scan ports on the south edge follows the strips
set chains [lsort -real -index 0 [lmap chain $chains {
    set sum 0.0
    foreach flop [lindex $chain 1] { set sum [expr {$sum + [lindex [$flop getLocation] 0]}] }
    list [expr {$sum / [llength [lindex $chain 1]]}] {*}$chain
}]]
set chains [lmap chain $chains { lrange $chain 1 end }]

# Take the middle of a port's pin on the south edge
proc south_pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] != [$::die yMin]} {
        error "stitch: [$bterm getName] is not on the south edge"
    }
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Find the cell that drives a port
proc port_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Move a port buffer into the row at its pin
proc move_to_pin {inst x} {
    $inst setLocation $x [expr {[[$::block getCoreArea] yMin]}]
    $inst setPlacementStatus PLACED
}

# Stitch every chain from scan_in to scan_out through SCD, and put its ports beside its ends
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set in_term [$block findBTerm "$scan_in_port\[$index\]"]
    set out_term [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "stitch: chain $index has no port $scan_in_port\[$index\] or $scan_out_port\[$index\]"
    }

    # Take the places of the ports from the floorplan
    set in_x [south_pin_x $in_term]
    set out_x [south_pin_x $out_term]

    # Link each flop's SCD to the Q of the one before, the first to the input port
    set previous [$in_term getNet]
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # Hand the last Q to the output port, in place of the tie that held it low
    set net [$out_term getNet]
    set driver [port_buffer $out_term]
    while {$driver ne "" && [regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
        set load [$driver findITerm A]
        set net [$load getNet]
        move_to_pin $driver $out_x
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $tie_cell} {
        error "stitch: $scan_out_port\[$index\] is not held by a tie cell"
    }
    if {[info exists load]} {
        $load disconnect
        $load connect $previous
        unset load
    } else {
        $out_term disconnect
        $out_term connect $previous
    }

    # Buffer the input port at its pin
    set in_net [get_nets [string map {[ \\[ ] \\]} [[$in_term getNet] getName]]]
    set buffer [insert_buffer -buffer_cell $scan_port_buffer_cell -net $in_net \
        -location [list [expr {$in_x / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
        -buffer_name scan_in_buffer -net_name scan_in_net]
    move_to_pin [sta::sta_to_db_inst $buffer] $in_x

    stage_banner [format "stitch: chain %d on %s, %d flops, ports at x %.2f and %.2f um" \
        $index $clock [llength $flops] [expr {$in_x / double($dbu)}] [expr {$out_x / double($dbu)}]]
    incr index
}

# Remove the ties that held the scan outputs, now that they drive nothing
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set used 1 }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
stage_banner "stitch: $removed unused ties removed"

# Repair the new chain nets, then legalize
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement
global_connect
check_supplies

source flow/spares.tcl

# Write the database, the DEF and the netlist
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$design_name.v
stage_banner "stitched design written to $stage_dir/$design_name.odb and .def"
