# keighley-trc floorplan and scan check

source flow/settings.tcl

# Report each result as it comes, and count the failures
set failures 0
proc pass {text} { puts "check: ok    $text" }
proc fail {text} { puts "check: FAIL  $text"; incr ::failures }
proc expect {condition text} { if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text } }

# Read the placed design with its views and constraints
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc constraints/$design_name.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# Look back from a net through buffers and inverters, and mark it inverted after an odd count of inverters
proc source_net {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?inv_|__bufinv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    list $net $inverted
}

# Check the routing layers of the flow
expect {$signal_layers eq "met1-met5"} "signals route on met1 to met5 ($signal_layers)"
expect {$clock_layers eq "met3-met5"} "clocks route on met3 to met5 ($clock_layers)"

# Check the utilization of cells, taps and macros over the core, with fill and decap left out
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells || [dict exists $decap_cells [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $target_utilization}]
expect {abs($utilization - $target) <= 2.5} [format "utilization %.1f%% within 2.5 points of %.0f%%" $utilization $target]

# Report the share of the area left to the cells: cells and taps over the core less the macros and halos
set macro_used 0.0
set macro_kept 0.0
set halo_width [expr {$macro_halo * $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_used [expr {$macro_used + [$master getWidth] * double([$master getHeight])}]
    set macro_kept [expr {$macro_kept + ([$master getWidth] + 2 * $halo_width) * ([$master getHeight] + 2 * $halo_width)}]
}
set cell_share [expr {100.0 * ($used - $macro_used) / ([$core dx] * double([$core dy]) - $macro_kept)}]
pass [format "standard cells and taps take %.1f%% of the core less the SRAMs and their halos (%.3f of %.3f mm2)" \
    $cell_share [expr {($used - $macro_used) / 1e12}] [expr {([$core dx] * double([$core dy]) - $macro_kept) / 1e12}]]

# Check the SRAM array on the east side
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
expect {[llength $macros] == 8} "[llength $macros] SRAMs, 8 planned"

# Group the macros into columns from the west, a macro joining the column whose x span it overlaps
set columns {}
set column_east ""
foreach inst $macros {
    set box [$inst getBBox]
    if {$column_east ne "" && [$box xMin] < $column_east} {
        lset columns end [linsert [lindex $columns end] end [list [$box yMin] $inst]]
        set column_east [expr {max($column_east, [$box xMax])}]
    } else {
        lappend columns [list [list [$box yMin] $inst]]
        set column_east [$box xMax]
    }
}
expect {[llength $columns] == $macro_columns} "SRAM columns: [llength $columns] found, $macro_columns planned"

# Check each column from south to north, and the gap to the column west of it
# A macro's slot is row * macro_columns + column, which must equal 2 * slice + bank from its name.
set previous_east ""
for {set column 0} {$column < [llength $columns]} {incr column} {
    set members [lmap entry [lsort -integer -index 0 [lindex $columns $column]] { lindex $entry 1 }]
    set label [expr {[llength $columns] == 1 ? "the column" : "column $column from the west"}]
    set orient [lindex $macro_orients $column]
    set column_west [[[lindex $members 0] getBBox] xMin]
    if {$previous_east ne ""} {
        set gap [um [expr {$column_west - $previous_east}]]
        expect {abs($gap - $macro_column_gap) <= 1.0} \
            [format "gap of %.2f um between columns %d and %d, %.1f um planned" $gap [expr {$column - 1}] $column $macro_column_gap]
    }
    set row 0
    set previous_top ""
    foreach inst $members {
        set name [$inst getName]
        set box [$inst getBBox]
        expect {[$inst getOrient] eq $orient} "$name in [$inst getOrient]"
        set slot [expr {$row * $macro_columns + $column}]
        set where [expr {[llength $columns] == 1 ? "from the south" : "in row $row of $label"}]
        if {[regexp {bank[^0-9]*([0-9]+).*slice[^0-9]*([0-9]+)} $name -> bank slice]} {
            expect {2 * $slice + $bank == $slot} "$name is SRAM $slot $where"
        } else {
            fail "$name names no bank and slice"
        }
        expect {[$box xMin] == $column_west} "$name in $label"
        if {$column == [llength $columns] - 1} {
            set strip [um [expr {[$core xMax] - [$box xMax]}]]
            expect {abs($strip - $macro_east_strip) <= 1.0} [format "%s has a %.2f um strip to its east" $name $strip]
        }
        set offset [expr {fmod([um [$box yMax]], $macro_top_grid)}]
        expect {abs($offset - $macro_top_offset) < 0.01} [format "%s top edge %.2f um above a %.1f um grid line" $name $offset $macro_top_grid]
        if {$previous_top eq ""} {
            set margin [um [expr {[$box yMin] - [$core yMin]}]]
            expect {$margin >= 50} [format "margin below %s %.2f um" $label $margin]
        } else {
            set channel [um [expr {[$box yMin] - $previous_top}]]
            expect {$channel >= 50 && $channel <= 60} [format "channel below %s %.2f um" $name $channel]
        }
        set previous_top [$box yMax]
        incr row
    }
    set margin [um [expr {[$core yMax] - $previous_top}]]
    expect {$margin >= 50} [format "margin above %s %.2f um" $label $margin]
    set previous_east [tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] xMax }]]
}

# Check the halo around the SRAMs
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
expect {[llength $intruders] == 0} "[llength $intruders] cells inside the $macro_halo um halo of an SRAM [lrange $intruders 0 2]"

# Check for a driver within 50 um of each SRAM address and mask pin, and loads within 100 um of the read data pins
set far {}
set tied 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0|dout1)\[} $pin -> bus]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set reach [expr {$bus eq "dout1" ? 100 : 50}]
        lassign [$iterm getAvgXY] -> px py
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ($bus ne "dout1" && ![$other isOutputSignal])} continue
            if {[[$inst getMaster] getName] eq $tie_cell} { incr tied; continue }
            lassign [$other getAvgXY] -> x y
            if {abs($x - $px) + abs($y - $py) > $reach * $dbu} { lappend far "[$macro getName]/$pin" }
        }
    }
}
expect {[llength $far] == 0} "[llength $far] SRAM pins without a cell in reach, $tied pins tied [lrange $far 0 2]"

# Check the pin sides and order
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set half_span [expr {$observation_span / 2.0 * $dbu}]
set previous_y ""
set misplaced {}
for {set bit 0} {$bit < 160} {incr bit} {
    lassign [pin_box "core_obs\[$bit\]"] layer x0 y0 x1 y1
    if {$layer ne $pin_layer_west || $x0 != [$die xMin] || $y0 < $middle - $half_span || $y1 > $middle + $half_span ||
        ($previous_y ne "" && $y0 <= $previous_y)} {
        lappend misplaced "core_obs\[$bit\]"
    }
    set previous_y $y0
}
expect {[llength $misplaced] == 0} "core_obs in bit order on $pin_layer_west in the middle $observation_span um of the west edge [lrange $misplaced 0 2]"
# Follow the input buffers and hold delay cells from each pin to the flops that capture it
proc capture_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} continue
        if {[string match *buf_* $master] || [string match *dlygate* $master]} {
            lappend loads {*}[capture_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $inst
        }
    }
    return $loads
}

set far {}
for {set bit 0} {$bit < 160} {incr bit} {
    lassign [pin_box "core_obs\[$bit\]"] layer x0 y0 x1 y1
    set loads [capture_loads [[$block findBTerm "core_obs\[$bit\]"] getNet]]
    foreach flop $loads {
        lassign [$flop getLocation] x y
        if {abs($x - $x1) + abs($y - $y0) > 50 * $dbu} { lappend far [$flop getName] }
    }
}
expect {[llength $far] == 0} "[llength $far] capture flops over 50 um from their pins [lrange $far 0 2]"
set span_top [expr {$middle + $half_span}]
foreach port {core_halt core_trig} {
    lassign [pin_box $port] layer x0 y0 x1 y1
    expect {$layer eq $pin_layer_west && $x0 == [$die xMin] && abs($y0 - $span_top) < 4 * $observation_span / 160.0 * $dbu} \
        "$port beside the observation bus"
    set source [lindex [source_net [[$block findBTerm $port] getNet]] 0]
    set flop ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set flop [$iterm getInst] }
    }
    if {$flop ne ""} { lassign [$flop getLocation] x y }
    expect {$flop ne "" && abs($x - $x1) + abs($y - $y0) <= 50 * $dbu} "$port driven by a flop within 50 um of its pin"
}
# Check each south group: pins on the south edge and its layer, inside the group's span, in the group's order
proc pin_middle_x {name} {
    lassign [pin_box $name] layer x0 y0 x1 y1
    expr {($x0 + $x1) / 2.0 / $::dbu}
}
proc check_south_group {group ports span} {
    lassign $span first last
    set misplaced {}
    set previous ""
    foreach port $ports {
        lassign [pin_box $port] layer x0 y0 x1 y1
        if {$layer eq ""} {
            lappend misplaced "$port (no pin)"
            continue
        }
        set x [pin_middle_x $port]
        if {$layer ne $::pin_layer_south || $y0 != [$::die yMin] || $x < $first - 0.5 || $x > $last + 0.5 ||
            ($previous ne "" && $x <= $previous)} {
            lappend misplaced [format "%s at %.2f um on %s" $port $x $layer]
        }
        set previous $x
    }
    expect {[llength $misplaced] == 0} "$group: [llength $ports] pins in order on $::pin_layer_south, south edge, $first to $last um [lrange $misplaced 0 2]"
}
set grouped {}
foreach {group entry} $south_pin_groups {
    lassign $entry bases span
    set ports {}
    foreach base $bases {
        if {$base eq "scan_chains"} {
            for {set chain 0} {[$block findBTerm "$scan_in_port\[$chain\]"] ne "NULL"} {incr chain} {
                lappend ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
            }
        } elseif {[$block findBTerm $base] ne "NULL"} {
            lappend ports $base
        } else {
            for {set bit 0} {[$block findBTerm "$base\[$bit\]"] ne "NULL"} {incr bit} { lappend ports "$base\[$bit\]" }
        }
    }
    expect {[llength $ports] > 0} "$group: ports found for $bases"
    check_south_group $group $ports $span
    set grouped [concat $grouped $ports]
}

# Check the clock and reset pins, each reset beside its clock
if {$clock_pin_edge eq "west"} {
    set bus_bottom [expr {$middle - $half_span}]
    set previous ""
    set misplaced {}
    foreach port $clock_pins {
        lassign [pin_box $port] layer x0 y0 x1 y1
        if {$layer ne $pin_layer_west || $x0 != [$die xMin] || $y1 > $bus_bottom ||
            $y0 < $bus_bottom - (2 * $clock_pin_gap + [llength $clock_pins] * $clock_pin_pitch) * $dbu ||
            ($previous ne "" && $y0 >= $previous)} {
            lappend misplaced $port
        }
        set previous $y0
    }
    expect {[llength $misplaced] == 0} "clocks: $clock_pins in order on $pin_layer_west just below the observation bus $misplaced"
} else {
    check_south_group clocks $clock_pins $clock_pin_south_span
}
set grouped [concat $grouped $clock_pins]

# Check that every other signal pin is in a group, and that the supply pins are the strap ends
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match core_* $name]} continue
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $strap_layer_horizontal ||
                    ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} { lappend misplaced $name }
            }
        }
    } elseif {$name ni $grouped} {
        lappend misplaced $name
    }
}
expect {[llength $misplaced] == 0} "every signal pin in a group, supply pins at the $strap_layer_horizontal strap ends [lsort -unique $misplaced]"

# Read the connection table of a metal change, and hold the DEF to it
# Its spare cells are in use, so they are held to the rules of working cells and counted in their clusters.
set used {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
    set table $::env(CHECK_USED_SPARES)
    if {[catch {open $table} channel]} {
        puts "check: FAIL  the connection table $table cannot be read"
        exit 1
    }
    set rows 0
    set astray {}
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
        incr rows
        if {[llength $words] != 3} {
            lappend astray "a row of [llength $words] words"
            continue
        }
        lassign $words name pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            lappend astray "$name/$pin (not in the DEF)"
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            lappend astray "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
        }
        if {[string match $spare_pattern $name]} { dict set used $inst 1 }
    }
    close $channel
    expect {$rows > 0 && [llength $astray] == 0} \
        "$rows rows in $table, [llength $astray] pins not on their nets, [dict size $used] spare cells in use [lrange $astray 0 2]"
}

# Find the spare cells: a name that matches the pattern, every data input on a tie cell and every output unloaded.
# A cell that matches the name alone is held to the rules of a working cell.
proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_cell} { return 1 }
    }
    return 0
}
set spares {}
set false_spares {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] || [dict exists $used $inst]} continue
    set idle 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set idle 0 }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && ![tied $net]} {
            set idle 0
        }
    }
    if {$idle} {
        dict set spares $inst 1
    } else {
        lappend false_spares [$inst getName]
    }
}
expect {[llength $false_spares] == 0} \
    "[dict size $spares] spare cells tied and unloaded, [llength $false_spares] more match $spare_pattern but drive or take a signal [lrange $false_spares 0 2]"

# Check that each cluster holds the whole mix within its span of the centroid
set clusters {}
foreach inst [concat [dict keys $spares] [dict keys $used]] {
    set box [$inst getBBox]
    if {![regexp {^spare_(c[0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
        set cluster [$inst getName]
        set kind ""
    }
    dict lappend clusters $cluster [list $kind [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set centroids {}
set short {}
set widest 0.0
dict for {cluster cells} $clusters {
    set cx [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]] / [llength $cells]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 3 }]] / [llength $cells]}]
    set found {}
    set spread 0.0
    foreach cell $cells {
        lassign $cell kind master x y
        dict lappend found $kind $master
        set spread [expr {max($spread, hypot($x - $cx, $y - $cy) / $dbu)}]
    }
    set missing [lmap {kind master} $spare_mix {
        if {[dict exists $found $kind] && [dict get $found $kind] eq [list $master]} continue
        set kind
    }]
    if {[llength $missing] || [dict size $found] != [llength $spare_mix] / 2 || $spread > $spare_span} {
        lappend short [format "%s (%s cells, %.1f um%s)" $cluster [llength $cells] $spread [expr {[llength $missing] ? ", no $missing" : ""}]]
    }
    set widest [expr {max($widest, $spread)}]
    lappend centroids $cx $cy
}
set in_use [expr {[dict size $used] ? ", [dict size $used] of their cells in use" : ""}]
expect {[dict size $clusters] > 0 && [llength $short] == 0} [format "%d spare clusters, %d holding the %d kinds of the mix within %.0f um of the centroid (widest %.1f um)%s %s" \
    [dict size $clusters] [expr {[dict size $clusters] - [llength $short]}] [expr {[llength $spare_mix] / 2}] $spare_span $widest $in_use [lrange $short 0 2]]

# Check that every register lies within reach of a cluster
set worst 0.0
set farthest ""
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [dict exists $spares $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach {cx cy} $centroids {
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest >= $worst} {
        set worst $nearest
        set farthest [$inst getName]
    }
    incr registers
}
set worst [expr {$worst / $dbu}]
expect {$registers > 0 && $worst <= $spare_reach} \
    [format "%d registers, the farthest %.1f um from a spare cluster (%s), %.0f um allowed" $registers $worst $farthest $spare_reach]

# Check that every spare flop is clocked from a clock port
set clock_nets [lmap clock $scan_clocks { list [[$block findBTerm $clock] getNet] 0 }]
set spare_flops {}
set used_flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {[dict exists $used $inst]} {
        lappend used_flops $inst
        continue
    }
    lappend spare_flops $inst
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [source_net [$clock getNet]] ni $clock_nets} { lappend unclocked [$inst getName] }
}
expect {[llength $spare_flops] > 0 && [llength $unclocked] == 0} \
    "[llength $spare_flops] spare flops, [llength $unclocked] not clocked from $scan_clocks [lrange $unclocked 0 2]"

# Check that every register is a scan flop on scan_en, and that stitched chains run from scan_in to scan_out on one clock
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} { lappend plain [$inst getName] }
    if {$master in [dict values $scan_twins]} { lappend scan_flops $inst }
}
expect {[llength $plain] == 0} "[llength $plain] registers left without scan [lrange $plain 0 2]"
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set off_enable 0
set spare_scan 0
set stitched {}
foreach flop $scan_flops {
    if {[dict exists $spares $flop]} {
        incr spare_scan
    } elseif {[source_net [[$flop findITerm SCE] getNet]] ne [list $scan_enable 0]} {
        incr off_enable
    }
    set shift_in [source_net [[$flop findITerm SCD] getNet]]
    if {$shift_in ne [list [[$flop findITerm Q] getNet] 0]} { dict set stitched $shift_in $flop }
}
expect {$off_enable == 0} "[llength $scan_flops] scan flops, $spare_scan of them spare cells, $off_enable others with SCE off scan_en"
set on_chain {}
if {![dict size $stitched]} {
    pass "scan chains not stitched yet: every SCD holds its own Q"
} else {
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [list [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
        set length 0
        set clocks {}
        while {[dict exists $stitched $net]} {
            set flop [dict get $stitched $net]
            dict set on_chain $flop $chain
            set clocks [lsort -unique [concat $clocks [lmap clock [get_property [get_pins [$flop getName]/CLK] clocks] { get_name $clock }]]]
            set net [list [[$flop findITerm Q] getNet] 0]
            incr length
            if {$length > 500} break
        }
        set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
        expect {$length > 0 && $length <= 500 && [source_net $out] eq $net && [llength $clocks] == 1} \
            "chain $chain: $length flops from scan_in to scan_out on [llength $clocks] clock"
    }
}
set chained [lmap flop $spare_flops { if {![dict exists $on_chain $flop]} continue; $flop getName }]
expect {[llength $chained] == 0} "[llength $chained] spare flops on a scan chain [lrange $chained 0 2]"
if {[dict size $used]} {
    set off_chain [lmap flop $used_flops {
        if {[dict exists $on_chain $flop] && [source_net [[$flop findITerm SCE] getNet]] eq [list $scan_enable 0]} continue
        $flop getName
    }]
    expect {[llength $off_chain] == 0} \
        "[llength $used_flops] spare flops in use, [llength $off_chain] of them off the chains or off scan_en [lrange $off_chain 0 2]"
}

if {$failures} {
    puts "check: $failures failures in $::env(CHECK_DEF)"
    exit 1
}
puts "check: $::env(CHECK_DEF) holds to the floorplan and scan targets"
