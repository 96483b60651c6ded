source flow/scripts/session.tcl

read_db $build/2_floorplan.odb
read_sdc flow/constraints/$level.sdc

# supplies of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 for the cells, M7 straps over everything down to the
# tile pins on M6, and the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_offset 0.3
set m8_offset 2.0
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0

# Extra M5 straps midway between the core's over the weight-read fence, whose rows end 5 um east of
# the last core strap, so that their cells are fed from both sides. Extra M8 straps midway between
# the mesh's over the SRAM row, which draws twice the tiles' current density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set fence [lindex [[$block findRegion weight_read] getBoundaries] 0]
set fence_west [expr {double([$fence xMin]) / $dbu - $core_x}]
set fence_east [expr {double([$fence xMax]) / $dbu - $core_x}]
set band_offset [expr {$m5_offset + $strap_pitch / 2}]
set band_offset [expr {$band_offset + ceil(($fence_west - $band_offset) / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $band_offset \
    -number_of_straps [expr {int(($fence_east - $band_offset) / $strap_pitch) + 1}]
set sram_top 0.0
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu - $core_y)}]
    }
}
set band_offset [expr {$m8_offset + $mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset $band_offset \
    -number_of_straps [expr {int(($sram_top - $band_offset) / $mesh_pitch) + 1}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays here break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: the M7 straps drop onto their M6 supply pins
set tiles [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq "lstm_tile" ? [$inst getName] : [continue]}}]
define_pdn_grid -name tiles -voltage_domains CORE -macro -instances $tiles -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet M5 straps at twice the core pitch, which join the core grid on M6.
# Denser M7 and M8 straps in this macro grid cut the core straps above the SRAMs and doubled the
# drop at bank 7, so the SRAM row gets its margin from the M5 straps and denser bumps instead.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb

# bump positions and the static drop estimate at the floorplan
source flow/scripts/engine_bumps.tcl
