# keighley-trc decoupling cells

set decap_block [ord::get_db_block]
set decap_core [$decap_block getCoreArea]
set core_x [$decap_core xMin]
set core_y [$decap_core yMin]
set bin_size [ord::microns_to_dbu $decap_bin]
set area_unit [expr {double([$decap_block getDbUnitsPerMicron]) ** 2}]

# Index the rows by their band of the row pitch
set row_count 0
foreach row [$decap_block getRows] {
    set site [$row getSite]
    if {![info exists site_width]} {
        set site_width [$site getWidth]
        set row_height [$site getHeight]
    }
    if {[$site getWidth] != $site_width || [$site getHeight] != $row_height || [$row getSpacing] != $site_width} {
        error "decap: row [$row getName] has another site or step than the first row"
    }
    lassign [$row getOrigin] x y
    if {($y - $core_y) % $row_height} {
        error "decap: row [$row getName] lies off the row pitch"
    }
    set row_x($row_count) $x
    set row_y($row_count) $y
    set row_sites($row_count) [$row getSiteCount]
    set row_orient($row_count) [$row getOrient]
    set row_bin($row_count) [expr {($y + $row_height / 2 - $core_y) / $bin_size}]
    set row_taken($row_count) {}
    set row_fill($row_count) {}
    set band [expr {($y - $core_y) / $row_height}]
    lappend band_rows($band) $row_count

    # Rank the rows by their band in bit-reversed order, so that a part-filled bin spreads over its rows
    set rank 0
    for {set bit 0} {$bit < 5} {incr bit} {
        set rank [expr {($rank << 1) | (($band >> $bit) & 1)}]
    }
    set row_rank($row_count) $rank
    incr row_count
}
if {!$row_count} {
    error "decap: the design has no rows"
}

# Rows and site spans under a box, as a list of row, first site and end site
proc rows_under {x0 y0 x1 y1} {
    set found {}
    for {set band [expr {($y0 - $::core_y) / $::row_height}]} {$band <= ($y1 - 1 - $::core_y) / $::row_height} {incr band} {
        if {![info exists ::band_rows($band)]} continue
        foreach row $::band_rows($band) {
            set first [expr {max(0, ($x0 - $::row_x($row)) / $::site_width)}]
            set end [expr {min($::row_sites($row), -(($::row_x($row) - $x1) / $::site_width))}]
            if {$first < $end} {
                lappend found $row $first $end
            }
        }
    }
    return $found
}

# Sort site spans and join those that touch or overlap
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span first end
        if {[llength $merged] && $first <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
        } else {
            lappend merged [list $first $end]
        }
    }
    return $merged
}

# Take the masters from the widest
set decap_sizes {}
foreach {name capacitance} $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap: master $name is not loaded"
    }
    if {[$master getWidth] % $site_width} {
        error "decap: master $name is not a whole number of sites wide"
    }
    lappend decap_sizes [list [expr {[$master getWidth] / $site_width}] $capacitance $master]
}
set decap_sizes [lsort -integer -decreasing -index 0 $decap_sizes]
set decap_names [lmap size $decap_sizes { [lindex $size 2] getName }]

# Mark the sites that cells take and sum the standard-cell area of each bin
# Fill cells leave their sites free. Those under a new decap cell are removed further down.
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
foreach inst [$decap_block getInsts] {
    if {[regexp "^${decap_prefix}\[0-9\]+\$" [$inst getName]]} {
        error "decap: [$inst getName] is placed already, so decap cells were inserted before"
    }
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    set spans [rows_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master getName] in $fill_cells || [$master getType] eq "CORE_SPACER"} {
        foreach {row first end} $spans {
            lappend row_fill($row) [list $first $end $inst]
        }
        continue
    }

    # Keep a site clear on each side of a tie cell, which the global route stage pads for placement
    set pad [expr {[$master getName] eq $tie_cell}]
    foreach {row first end} $spans {
        lappend row_taken($row) [list [expr {$first - $pad}] [expr {$end + $pad}]]
    }
    if {[$master isBlock] || [$master getType] in $skipped_types || [string match *decap* [$master getName]]} continue
    set bin "[expr {([$box xCenter] - $core_x) / $bin_size}],[expr {([$box yCenter] - $core_y) / $bin_size}]"
    if {![info exists cell_area($bin)]} {
        set cell_area($bin) 0.0
    }
    set cell_area($bin) [expr {$cell_area($bin) + [$box getDX] * double([$box getDY]) / $area_unit}]
}

# Mark the hard blockages. The soft ones keep the placer out of the SRAM channels and the column strip,
# but decap may go there.
foreach blockage [$decap_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach {row first end} [rows_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend row_taken($row) [list $first $end]
    }
}

# Cut the free gaps of every row at the bin edges
for {set row 0} {$row < $row_count} {incr row} {
    set gaps {}
    set cursor 0
    foreach span [concat [merge_spans $row_taken($row)] [list [list $row_sites($row) $row_sites($row)]]] {
        lassign $span first end
        if {$first > $cursor} {
            lappend gaps $cursor $first
        }
        set cursor [expr {max($cursor, $end)}]
    }
    foreach {first end} $gaps {
        while {$first < $end} {
            set column [expr {($row_x($row) + $first * $site_width - $core_x) / $bin_size}]
            set edge [expr {min($end, -(($row_x($row) - $core_x - ($column + 1) * $bin_size) / $site_width))}]
            set bin "$column,$row_bin($row)"
            lappend bin_gaps($bin) [list $row $first $edge]
            set free_sites($bin) [expr {[info exists free_sites($bin)] ? $free_sites($bin) + $edge - $first : $edge - $first}]
            set first $edge
        }
    }
}
foreach bin [array names free_sites] {
    set bin_budget($bin) [expr {int(floor((1.0 - $decap_free_share) * $free_sites($bin)))}]
    set bin_sites($bin) 0
    set bin_capacitance($bin) 0.0
}

# Place decap from the left end of a gap, widest masters first, as far as the sites and the
# capacitance wanted allow. A cell goes in while it overshoots the wanted value by less than half its own.
proc pack_gap {length budget wanted} {
    set cells {}
    set offset 0
    set capacitance 0.0
    foreach size $::decap_sizes {
        lassign $size sites value master
        while {$offset + $sites <= $length && $sites <= $budget && $capacitance + $value / 2.0 <= $wanted} {
            lappend cells $offset $size
            incr offset $sites
            incr budget -$sites
            set capacitance [expr {$capacitance + $value}]
        }
    }
    return [list $cells $offset $capacitance]
}

# Fill a bin's gaps in row order, and return the cells, the sites and capacitance placed and the gaps left
proc fill_gaps {gaps budget wanted} {
    set cells {}
    set used 0
    set placed 0.0
    set left {}
    foreach gap $gaps {
        lassign $gap row first end
        lassign [pack_gap [expr {$end - $first}] [expr {$budget - $used}] [expr {$wanted - $placed}]] gap_cells sites capacitance
        foreach {offset size} $gap_cells {
            lappend cells $row [expr {$first + $offset}] $size
        }
        incr used $sites
        set placed [expr {$placed + $capacitance}]
        if {$first + $sites < $end} {
            lappend left [list $row [expr {$first + $sites}] $end]
        }
    }
    return [list $cells $used $placed $left]
}

# Find the clock buffers that drive other buffers or gates, and the gates of the SRAM clocks
proc clock_role {master} {
    if {![info exists ::clock_roles($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq ""} {
            error "decap: $master drives a clock net but has no Liberty view"
        }
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set ::clock_roles($master) buffer
        } elseif {[get_property $cell is_clock_gate]} {
            set ::clock_roles($master) gate
        } else {
            set ::clock_roles($master) other
        }
    }
    return $::clock_roles($master)
}
set clock_anchors {}
foreach net [$decap_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set role [clock_role [[$driver getMaster] getName]]
    if {$role eq "other"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            set load_role [expr {[[$iterm getMTerm] getName] in {clk0 clk1} ? "sram" : "other"}]
        } else {
            set load_role [clock_role [[$load getMaster] getName]]
        }
        if {($role eq "buffer" && $load_role in {buffer gate}) || ($role eq "gate" && $load_role eq "sram")} {
            lappend clock_anchors $driver
            break
        }
    }
}

# Mark the sites within reach of each of them
set reach [ord::microns_to_dbu $decap_clock_reach]
foreach inst $clock_anchors {
    set box [$inst getBBox]
    foreach {row first end} [rows_under [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] {
        lappend row_reach($row) [list $first $end]
    }
}
foreach row [array names row_reach] {
    set row_reach($row) [merge_spans $row_reach($row)]
}

# Fill the free sites within reach first, each bin up to its own limit
set decap_placed {}
set clock_capacitance 0.0
foreach bin [array names bin_gaps] {
    set pieces {}
    foreach gap $bin_gaps($bin) {
        lassign $gap row first end
        if {![info exists row_reach($row)]} continue
        foreach span $row_reach($row) {
            lassign $span reach_first reach_end
            if {max($first, $reach_first) < min($end, $reach_end)} {
                lappend pieces [list $row [expr {max($first, $reach_first)}] [expr {min($end, $reach_end)}]]
            }
        }
    }
    if {![llength $pieces]} continue
    lassign [fill_gaps $pieces $bin_budget($bin) 1e30] cells used placed
    if {!$used} continue
    lappend decap_placed {*}$cells
    set bin_sites($bin) $used
    set bin_capacitance($bin) $placed
    set clock_capacitance [expr {$clock_capacitance + $placed}]

    # Take the new cells out of the bin's gaps
    array unset taken
    foreach {row site size} $cells {
        lappend taken($row) [list $site [expr {$site + [lindex $size 0]}]]
    }
    set gaps {}
    foreach gap $bin_gaps($bin) {
        lassign $gap row first end
        if {[info exists taken($row)]} {
            foreach span [merge_spans $taken($row)] {
                lassign $span taken_first taken_end
                if {$taken_end <= $first || $taken_first >= $end} continue
                if {$taken_first > $first} {
                    lappend gaps [list $row $first $taken_first]
                }
                set first [expr {max($first, $taken_end)}]
            }
        }
        if {$first < $end} {
            lappend gaps [list $row $first $end]
        }
    }
    set bin_gaps($bin) $gaps
}

# Measure what each bin can still take
set target [expr {$decap_target_pf * 1000.0}]
set open_bins {}
foreach bin [array names bin_gaps] {
    set room($bin) [lindex [fill_gaps $bin_gaps($bin) [expr {$bin_budget($bin) - $bin_sites($bin)}] 1e30] 2]
    set share($bin) 0.0
    if {$room($bin) > 0.0 && [info exists cell_area($bin)] && $cell_area($bin) > 0.0} {
        lappend open_bins $bin
    }
}

# Share the rest of the target by standard-cell area, handing on what full bins cannot take
set remaining [expr {$target - $clock_capacitance}]
while {$remaining > 0.0 && [llength $open_bins]} {
    set total_area [tcl::mathop::+ {*}[lmap bin $open_bins { set cell_area($bin) }]]
    set full {}
    foreach bin $open_bins {
        if {$remaining * $cell_area($bin) / $total_area >= $room($bin)} {
            lappend full $bin
        }
    }
    if {![llength $full]} {
        foreach bin $open_bins {
            set share($bin) [expr {$remaining * $cell_area($bin) / $total_area}]
        }
        set remaining 0.0
        break
    }
    foreach bin $full {
        set share($bin) $room($bin)
        set remaining [expr {$remaining - $room($bin)}]
    }
    set still_open {}
    foreach bin $open_bins {
        if {$bin ni $full} {
            lappend still_open $bin
        }
    }
    set open_bins $still_open
}

# Fill the bins in turn, carrying each bin's rounding into the next
set carry 0.0
foreach bin [lsort -dictionary [array names bin_gaps]] {
    if {$share($bin) <= 0.0} continue
    set wanted [expr {$share($bin) + $carry}]
    set ranked [lsort -integer -index 0 [lmap gap $bin_gaps($bin) { list $row_rank([lindex $gap 0]) {*}$gap }]]
    lassign [fill_gaps [lmap gap $ranked { lrange $gap 1 end }] [expr {$bin_budget($bin) - $bin_sites($bin)}] $wanted] cells used placed
    lappend decap_placed {*}$cells
    incr bin_sites($bin) $used
    set bin_capacitance($bin) [expr {$bin_capacitance($bin) + $placed}]
    set carry [expr {$wanted - $placed}]
}

# Hold the total to the target
set total_capacitance [tcl::mathop::+ 0.0 {*}[lmap bin [array names bin_capacitance] { set bin_capacitance($bin) }]]
set total_pf [expr {$total_capacitance / 1000.0}]
if {$total_capacitance > 1.02 * $target} {
    error [format "decap: %.1f pF placed, over the %.0f pF target by more than 2%%" $total_pf $decap_target_pf]
}
if {$total_capacitance < 0.98 * $target} {
    if {$remaining <= 0.0} {
        error [format "decap: %.1f pF placed, short of the %.0f pF target though the bins had room" $total_pf $decap_target_pf]
    }
    set short [format "decap: the bins hold only %.1f pF of the %.0f pF target within their %.0f%% of free sites" \
        $total_pf $decap_target_pf [expr {(1.0 - $decap_free_share) * 100.0}]]
    if {$total_capacitance < 0.9 * $target} {
        error $short
    }
    stage_banner $short
}

# Remove the fill cells under the new cells
foreach {row site size} $decap_placed {
    lappend row_decap($row) [list $site [expr {$site + [lindex $size 0]}]]
}
set removed_fill 0
foreach row [array names row_decap] {
    foreach fill $row_fill($row) {
        lassign $fill first end inst
        foreach span $row_decap($row) {
            if {[lindex $span 0] < $end && [lindex $span 1] > $first} {
                odb::dbInst_destroy $inst
                incr removed_fill
                break
            }
        }
    }
}
if {$removed_fill} {
    stage_banner "decap: $removed_fill fill cells removed under decap, so the rows must be filled again"
}

# Create the cells in their rows and connect their supplies
set decap_index 0
foreach {row site size} $decap_placed {
    lassign $size sites value master
    set inst [odb::dbInst_create $decap_block $master $decap_prefix$decap_index]
    $inst setOrient $row_orient($row)
    $inst setLocation [expr {$row_x($row) + $site * $site_width}] $row_y($row)
    $inst setPlacementStatus PLACED
    incr decap_index
    incr master_count([$master getName])
    set master_area([$master getName]) [expr {[$master getWidth] * double([$master getHeight]) / $area_unit}]
}
global_connect

# Report the cells and the plain sites that every bin keeps
set decap_area 0.0
foreach name $decap_names {
    if {![info exists master_count($name)]} continue
    set area [expr {$master_count($name) * $master_area($name)}]
    set decap_area [expr {$decap_area + $area}]
    stage_banner [format "decap: %-26s %6d cells, %9.1f um2" $name $master_count($name) $area]
}
set least_share 1.0
set least_bin ""
set decap_bins 0
foreach bin [lsort -dictionary [array names free_sites]] {
    if {$bin_sites($bin)} {
        incr decap_bins
    }
    set plain [expr {1.0 - double($bin_sites($bin)) / $free_sites($bin)}]
    if {$plain < $least_share} {
        set least_share $plain
        set least_bin $bin
    }
}
stage_banner [format "decap: %d cells, %.1f um2, %.1f pF against a %.0f pF target, %.1f pF of it within %.0f um of %d clock buffers and gates" \
    $decap_index $decap_area $total_pf $decap_target_pf [expr {$clock_capacitance / 1000.0}] $decap_clock_reach [llength $clock_anchors]]
lassign [split $least_bin ,] column band
stage_banner [format "decap: %d bins of %.0f um with free sites, %d of them with decap" [array size free_sites] $decap_bin $decap_bins]
stage_banner [format "decap: at least %.1f%% of the free sites left plain in every bin, least in the bin at x %.0f-%.0f um, y %.0f-%.0f um" \
    [expr {$least_share * 100.0}] \
    [ord::dbu_to_microns [expr {$core_x + $column * $bin_size}]] [ord::dbu_to_microns [expr {$core_x + ($column + 1) * $bin_size}]] \
    [ord::dbu_to_microns [expr {$core_y + $band * $bin_size}]] [ord::dbu_to_microns [expr {$core_y + ($band + 1) * $bin_size}]]]
