# keighley-trc scan flop swap

source flow/settings.tcl
source flow/common.tcl
set stage_dir build/scan
file mkdir $stage_dir

# Read the floorplan and constraints
set_thread_count 4
read_libraries
read_db build/floorplan/$design_name.odb
read_constraints

# Find the scan enable net
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port $scan_enable_port drives no net"
}

# Find a scan twin for every flip-flop but the SRAMs
set registers {}
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name]} {
        lappend registers $inst
    } else {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

# Replace each register by its twin under the same name
# SCE takes scan_en, and SCD takes the flop's own Q until the chains are stitched after the first global placement.
set swapped 0
foreach inst $registers {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $connections Q]
    $twin setDoNotTouch $dont_touch
    incr swapped
}
global_connect
check_supplies
stage_banner "scan: $swapped registers swapped to their scan twins"

# Write the scan database
write_db $stage_dir/$design_name.odb
stage_banner "scan database written to $stage_dir/$design_name.odb"
