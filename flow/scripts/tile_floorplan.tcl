source flow/scripts/session.tcl

foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
read_sdc flow/constraints/$level.sdc

# core from the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_width [expr {ceil($cell_area / ($core_utilization / 100.0) / $core_height / $width_step) * $width_step}]
# The outline is held to release 1.1's, so that the chip floorplan and the top's pins stand (doc/pins).
if {[info exists core_width_held]} {
    puts [format "core width %.3f um from the utilization, %.3f um held" $core_width $core_width_held]
    set core_width $core_width_held
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins on the south edge, west to east in the order of the data flow, clk at the centre
set west_groups {scan_en scan_in* rst_n cfg_* feed_*}
set east_groups {res_* scan_out*}
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set ordered {}
foreach pattern [concat $west_groups $east_groups] {
    foreach name [lsearch -all -inline -glob $names $pattern] {
        if {$name ni $ordered} {
            lappend ordered $name
        }
    }
}
foreach name $names {
    if {$name ne "clk" && $name ni $ordered} {
        error "port $name belongs to no pin group"
    }
}

set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {double([$layer getPitchX]) / $dbu}]
set track_offset [expr {double([$layer getOffsetX]) / $dbu}]
set west [lrange $ordered 0 [expr {([llength $ordered] + 1) / 2 - 1}]]
set east [lrange $ordered [llength $west] end]
set centre [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set half_span [expr {$die_width / 2 - $core_margin}]
set pin_pitch [expr {floor($half_span / [llength $west] / $track_pitch) * $track_pitch}]
if {$pin_pitch < 2 * $track_pitch} {
    error "[llength $ordered] pins do not fit the south edge at two $pin_layer tracks each"
}
set pin_width [expr {double([$layer getWidth]) / $dbu}]

place_pin -pin_name clk -layer $pin_layer -location [list $centre 0] -pin_size [list $pin_width $pin_depth] \
    -force_to_die_boundary
set count [llength $west]
for {set i 0} {$i < $count} {incr i} {
    set x [expr {$centre - ($count - $i) * $pin_pitch}]
    place_pin -pin_name [lindex $west $i] -layer $pin_layer -location [list $x 0] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}
set i 0
foreach name $east {
    incr i
    set x [expr {$centre + $i * $pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size [list $pin_width $pin_depth] \
        -force_to_die_boundary
}

# taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# summary
set core_area [expr {$core_width * $core_height}]
set report [open $build/reports/2_floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
puts $report "pins [expr {[llength $ordered] + 1}] pitch_um [format %.3f $pin_pitch]"
close $report

write_db $build/2_floorplan.odb
