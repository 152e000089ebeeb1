# keighley-trc stage procedures

set sdc_file constraints/keighley_trc.sdc

# Take the place-and-route tool's own options from the file that the make include names
set detailed_route_options {}
set eco_repair_options {}
set eco_hold_options {}
set eco_sizing_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

# Report a stage's progress
proc stage_banner {text} {
    puts "flow: $text"
}

# Read the slow corner and the SRAM view. A stage that starts from a database takes the LEF views from it.
proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

# Read the slow and fast corners, each with the SRAM's typical view
proc read_corner_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::slow_lib
    read_liberty -corner slow $::sram_lib
    read_liberty -corner fast $::fast_lib
    read_liberty -corner fast $::sram_lib
}

# Estimate wires by the platform's values, scaled down for the fast corner
# The platform's script is read a second time with its two commands redirected to the fast corner.
proc set_corner_rc {} {
    source $::platform_dir/setRC.tcl
    rename ::set_layer_rc ::plain_set_layer_rc
    rename ::set_wire_rc ::plain_set_wire_rc
    proc ::set_layer_rc {args} {
        foreach key {-capacitance -resistance} {
            set index [lsearch -exact $args $key]
            if {$index >= 0} {
                lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::fast_rc_scale}]
            }
        }
        ::plain_set_layer_rc {*}$args -corner fast
    }
    proc ::set_wire_rc {args} { ::plain_set_wire_rc {*}$args -corner fast }
    set failed [catch {source $::platform_dir/setRC.tcl} message]
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::plain_set_layer_rc ::set_layer_rc
    rename ::plain_set_wire_rc ::set_wire_rc
    if {$failed} {
        error $message
    }
}

# Leave scan_en free, so that the shift paths between flops are timed and get hold repair
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
}

# Report setup and hold at each corner into a summary and the log
proc report_corners {file {corners {slow fast}}} {
    set summary [open $file w]
    foreach corner $corners {
        set lines [list \
            [format "%s setup: worst %.3f ns, total %.3f ns" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]] \
            [format "%s hold: worst %.3f ns, total %.3f ns" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]]
        foreach line $lines {
            puts $summary $line
            stage_banner $line
        }
    }
    close $summary
}

# Read the technology, cell and SRAM views
proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_libraries
}

# Read the constraints and stop on a query that matches nothing or an endpoint without a check.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} {
        error $message
    }

    # An input that drives nothing can be listed as an unconstrained endpoint once its delay has a
    # reference pin, though it has no path to time, so such inputs are passed over.
    with_output_to_variable report { check_setup -verbose }
    set gaps {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" &&
            ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
        lappend gaps $name
    }
    if {[llength $gaps]} {
        puts $report
        error "constraints: check_setup found unconstrained or unclocked objects"
    }
    stage_banner "constraints read from $::sdc_file, check_setup clean"
}

# Check that every supply pin is on a net and that each supply net is in one piece
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VPWR VGND} {
        check_power_grid -net $net
    }
    stage_banner "supplies: every supply pin connected, VPWR and VGND in one piece each"
}

# Check that every macro is fixed inside the core, on the manufacturing grid, in R0 and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ne "R0"} { lappend faults "$name is in [$inst getOrient], not R0" }
        if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    stage_banner "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Route globally with the capacity taken off each layer
proc route_globally {args} {
    foreach {layers adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -verbose {*}$args
}

# Sum the overflow of a congestion report, which also lists the edges that are just full
proc congestion_overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set overflow 0
    foreach {-> capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} [read $stream]] {
        incr overflow [expr {max(0, $usage - $capacity)}]
    }
    close $stream
    return $overflow
}

# Resize the balance buffers at the clock roots while that brings the mean arrivals of the two trees
# closer at the slow corner, with the parasitics that are loaded now
# A balance buffer that drives only the next one is no later at a smaller size, so it may also take the
# clock delay buffers of clock_balance_delay_buffers.
proc resize_balance_buffers {stage} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
    stage_banner [format "%s: clk_core arrives %.3f ns after clk_cfg at the slow corner" $stage $gap]
    foreach buffer [get_cells clk_*_balance*] {
        set best_cell [get_property $buffer ref_name]
        unset_dont_touch $buffer
        set masters $::clock_balance_buffers
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
            -filter "direction == input"]
        if {[llength $loads] == 1 && [string match clk_*_balance* [get_full_name [get_cells -of_objects $loads]]]} {
            set masters [concat $masters $::clock_balance_delay_buffers]
        }
        foreach cell $masters {
            replace_cell $buffer $cell
            set trial_gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
            if {abs($trial_gap) < abs($gap)} {
                set best_cell $cell
                set gap $trial_gap
            }
        }
        replace_cell $buffer $best_cell
        set_dont_touch $buffer
        stage_banner [format "%s: %s as %s, clk_core now %.3f ns after clk_cfg" $stage [get_full_name $buffer] $best_cell $gap]
    }
}

# Put a balance buffer at the early tree's port, one at a time, while the mean arrivals of the two trees at the
# slow corner lie more than limit apart and a buffer brings them closer
# Resizing the buffers that the tree stage put in moves a tree by a few tens of ps only, and routing can move
# the trees apart by more than that.
proc add_balance_buffers {stage limit} {
    set added 0
    foreach buffer [get_cells -quiet clk_*_balance*] {
        unset_dont_touch $buffer
    }
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
    while {abs($gap) > $limit} {
        set early [expr {$gap > 0 ? "clk_cfg" : "clk_core"}]
        set best_cell ""
        set best_gap $gap
        foreach cell $::clock_balance_buffers {
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $early]] \
                -buffer_name ${early}_balance -net_name ${early}_balance_net]
            set trial_gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
            set inst [sta::sta_to_db_inst $buffer]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            if {abs($trial_gap) < abs($best_gap)} {
                set best_cell $cell
                set best_gap $trial_gap
            }
        }
        if {$best_cell eq ""} break
        set buffer [insert_buffer -buffer_cell $best_cell -net [get_nets -of_objects [get_ports $early]] \
            -buffer_name ${early}_balance -net_name ${early}_balance_net]
        incr added
        set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
        stage_banner [format "%s: balance buffer %s (%s) on %s, clk_core now %.3f ns after clk_cfg" $stage \
            [get_full_name $buffer] $best_cell $early $gap]
    }
    foreach buffer [get_cells -quiet clk_*_balance*] {
        set_dont_touch $buffer
    }
    return $added
}
