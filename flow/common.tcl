# keighley-trc stage helpers

set sdc_file constraints/keighley_trc.sdc

# Report a stage's progress
proc stage_banner {text} {
    puts "flow: $text"
}

# Read the slow corner and the SRAM view. A stage that starts from a database takes the LEF views from it.
proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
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
