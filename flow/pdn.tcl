# keighley-trc power grid

# Connect the supply pins
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Lay met1 rails, met4 straps over every row region and met5 straps across the whole die
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer_vertical -width $strap_width \
    -pitch $strap_pitch_vertical -offset [expr {$strap_pitch_vertical / 2}]
add_pdn_stripe -grid core_grid -layer $strap_layer_horizontal -width $strap_width \
    -pitch $strap_pitch_horizontal -offset [expr {$strap_pitch_horizontal / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list met1 $strap_layer_vertical]
add_pdn_connect -grid core_grid -layers [list $strap_layer_vertical $strap_layer_horizontal]

# Drop the met5 straps onto the met4 bars of the SRAMs' vccd1 and vssd1
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers [list $strap_layer_vertical $strap_layer_horizontal]

pdngen -dont_add_pins

# Make block pins only at the met5 strap ends on the west and east edges, where the supply is fed
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [expr {round(2 * $strap_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer_horizontal} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            foreach x [list [$wire xMin] [expr {[$wire xMax] - $pin_length}]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] $x [$wire yMin] [expr {$x + $pin_length}] [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        error "power grid: no $strap_layer_horizontal strap of $net_name reaches both die edges"
    }
    stage_banner "power grid: $ends pins of $net_name at the strap ends"
}
