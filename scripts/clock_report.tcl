# keighley-trc clock tree report

source flow/settings.tcl

# Report each result as it comes, and count the failures
set failures 0
proc fail {text} { puts "clocks: FAIL  $text"; incr ::failures }
proc note {text} { puts "clocks: $text"; puts $::report $text }

set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set gap_limit $::env(CLOCK_GAP_LIMIT)
if {![dict exists $view_corners $corner]} {
    error "clocks: unknown corner $corner, not one of [dict keys $view_corners]"
}
# A placed tree without routes is timed on wires estimated from the placement
set estimated [expr {$spef_file eq "placement"}]
foreach file [expr {$estimated ? [list $def_file] : [list $def_file $spef_file]}] {
    if {![file exists $file]} { error "clocks: $file is missing" }
}
set report [open $::env(CLOCK_REPORT) a]

# Read the routed design at one corner with its parasitics and the built tree
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[lindex [dict get $view_corners $corner] 0].lib
read_liberty $sram_lib
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/$design_name.sdc
if {$estimated} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
} else {
    read_spef $spef_file
    set wires "[lindex [dict get $view_corners $corner] 1] RC"
}
note "== $corner corner ([lindex [dict get $view_corners $corner] 0], $wires), $def_file"

# Report where the clock ports are
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0] getBoxes] 0]
    note [format "%-9s port at (%.2f, %.2f) um" $clock [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Measure each register's clock latency midway between its early and late arrival
proc latencies {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Find the registers on the leaves of the capture band
set band_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_bandleaf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { dict set band_registers [string map {\\ {}} [[$iterm getInst] getName]] 1 }
    }
}
proc in_band {pin_name} {
    set name [string map {\\ {}} $pin_name]
    dict exists $::band_registers [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Report insertion delay and skew of each tree
set means {}
set spans {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set found [latencies $clock]
    if {![dict size $found]} {
        fail "$clock reaches no register"
        continue
    }
    set values [dict values $found]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set average [mean $values]
    if {$most <= 0.0} { fail "$clock has no tree: every register is clocked at 0 ns" }
    dict set means $clock $average
    lappend spans $least $most
    note [format "%-9s %5d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock [dict size $found] $least $most $average [expr {$most - $least}]]

    # Report the capture band apart, and the skew of the other registers
    set band {}
    set others {}
    dict for {pin value} $found {
        if {[in_band $pin]} { lappend band $value } else { lappend others $value }
    }
    if {[llength $band]} {
        note [format "%-9s %5d registers outside the capture band, insertion delay %.3f to %.3f ns, skew %.3f ns" \
            $clock [llength $others] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
            [expr {[tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others]}]]
        note [format "%-9s %5d registers in the capture band, insertion delay %.3f to %.3f ns, mean %.3f ns, %+.3f ns against the clock's mean" \
            $clock [llength $band] [tcl::mathfunc::min {*}$band] [tcl::mathfunc::max {*}$band] [mean $band] \
            [expr {[mean $band] - $average}]]
    }
}

# Report the SRAM clock pins against the register mean of their clock
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ clk*"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    lappend sram_latency [expr {($early + $late) / 2.0}]
}
if {[info exists sram_latency] && [dict exists $means clk_core]} {
    note [format "SRAM clock pins: %d, latency %.3f to %.3f ns, %+.3f ns on average against the clk_core registers" \
        [llength $sram_latency] [tcl::mathfunc::min {*}$sram_latency] [tcl::mathfunc::max {*}$sram_latency] \
        [expr {[mean $sram_latency] - [dict get $means clk_core]}]]
}

# Report the skew between the two trees
if {[dict size $means] == 2} {
    set gap [expr {[dict get $means clk_core] - [dict get $means clk_cfg]}]
    note [format "between the trees: clk_core registers clocked %+.3f ns against clk_cfg on average, %.3f ns from the earliest to the latest register of both" \
        $gap [expr {[tcl::mathfunc::max {*}$spans] - [tcl::mathfunc::min {*}$spans]}]]
    if {abs($gap) > $gap_limit} {
        fail [format "the trees are %.3f ns apart, over %.3f ns" [expr {abs($gap)}] $gap_limit]
    }
} else {
    fail "expected the two clocks clk_core and clk_cfg, found [dict keys $means]"
}

# Report the clock pin slew, which the constraints leave without a limit
set slew 0.0
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
}
note [format "largest slew at a clock pin %.3f ns; the constraints set no set_max_transition -clock_path, so no limit binds it in the flow" $slew]
close $report

if {$failures} {
    puts "clocks: $failures failures at the $corner corner"
    exit 1
}
puts "clocks: $corner corner reported"
