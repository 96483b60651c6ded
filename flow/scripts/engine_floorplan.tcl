source flow/scripts/session.tcl

foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
read_sdc flow/constraints/$level.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc dbu {value} {
    global dbu
    return [expr {int(round($value * $dbu))}]
}

# macros by role
set tiles {}
set banks {}
set buffers {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[regexp {^u_tile_(\d+)$} $name -> index]} {
        dict set tiles $index $inst
    } elseif {[regexp {^u_bank_(\d+)/} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {^u_wbuf_(\d+)/} $name -> index]} {
        dict set buffers $index $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $tiles] != 8 || [dict size $banks] != 8 || [dict size $buffers] != 2} {
    error "expected 8 tiles, 8 banks and 2 weight buffers, found [dict size $tiles], [dict size $banks], [dict size $buffers]"
}

# die at the aspect ratio, core from the starting utilization of cells and macros together
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set margin $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $margin * ($a + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set row_height [um [[[ord::get_db] findMaster $tap_cell] getHeight]]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $width_step) * $width_step}]
# The outline is held to release 1.1's, so that the chip floorplan and the pins stand (doc/pins).
if {[info exists core_size_held]} {
    puts [format "core %.3f x %.3f um from the utilization, %.3f x %.3f um held" $core_width $core_height {*}$core_size_held]
    lassign $core_size_held core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set site_width [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
proc snap_x {x} {
    global margin site_width
    return [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
}
proc snap_y {y} {
    global margin row_height
    return [expr {$margin + round(($y - $margin) / $row_height) * $row_height}]
}
proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu [snap_x $x]] [dbu [snap_y $y]]
    $inst setPlacementStatus FIRM
}
proc width {inst} {
    return [um [[$inst getMaster] getWidth]]
}
proc height {inst} {
    return [um [[$inst getMaster] getHeight]]
}

# tiles in one row along the north edge of the core
set tile_width [width [dict get $tiles 0]]
set tile_height [height [dict get $tiles 0]]
set row_width [expr {8 * $tile_width + 7 * $tile_channel}]
if {$row_width > $core_width} {
    error "eight tiles of [format %.1f $tile_width] um with $tile_channel um channels need [format %.1f $row_width] um, the core is [format %.1f $core_width] um"
}
set tile_x [expr {$margin + ($core_width - $row_width) / 2}]
set tile_y [expr {$margin + $core_height - $tile_height}]
set boundaries {}
for {set l 0} {$l < 8} {incr l} {
    set x [expr {$tile_x + $l * ($tile_width + $tile_channel)}]
    place [dict get $tiles $l] $x $tile_y R0
    lappend boundaries [expr {$x + $tile_width + $tile_channel / 2}]
}

# Weight buffers at the centre of the south edge, pin edges facing each other across the
# channel where the stream enters. The SRAMs have their pins on the west edge in R0.
set centre [expr {$die_width / 2}]
set buffer_width [width [dict get $buffers 0]]
set west_buffer [expr {$centre - $weight_channel / 2 - $buffer_width}]
set east_buffer [expr {$centre + $weight_channel / 2}]
place [dict get $buffers 0] $west_buffer $margin MY
place [dict get $buffers 1] $east_buffer $margin R0

# Bank l as near as the row allows to the boundary between tiles l and l+1. The western banks
# face their pins west and the eastern ones east, each with a pin channel on that side.
set bank_width [width [dict get $banks 0]]
set bank_gap [expr {$pin_channel + 2 * $macro_halo}]
set core_east [expr {$margin + $core_width}]
set x {}
for {set l 0} {$l < 8} {incr l} {
    dict set x $l [expr {[lindex $boundaries $l] - $bank_width / 2}]
}
set limit [expr {$west_buffer - 2 * $macro_halo}]
for {set l 3} {$l >= 0} {incr l -1} {
    dict set x $l [expr {min([dict get $x $l], $limit - $bank_width)}]
    set limit [expr {[dict get $x $l] - $bank_gap}]
}
set limit [expr {$margin + $pin_channel + $macro_halo}]
for {set l 0} {$l < 4} {incr l} {
    dict set x $l [expr {max([dict get $x $l], $limit)}]
    set limit [expr {[dict get $x $l] + $bank_width + $bank_gap}]
}
if {$limit - $bank_gap + 2 * $macro_halo > $west_buffer + 0.001} {
    error "banks 0 to 3 do not fit west of the weight buffers"
}
set limit [expr {$east_buffer + $buffer_width + 2 * $macro_halo}]
for {set l 4} {$l < 8} {incr l} {
    dict set x $l [expr {max([dict get $x $l], $limit)}]
    set limit [expr {[dict get $x $l] + $bank_width + $bank_gap}]
}
set limit [expr {$core_east - $pin_channel - $macro_halo}]
for {set l 7} {$l >= 4} {incr l -1} {
    dict set x $l [expr {min([dict get $x $l], $limit - $bank_width)}]
    set limit [expr {[dict get $x $l] - $bank_gap}]
}
if {$limit + $bank_gap - 2 * $macro_halo < $east_buffer + $buffer_width - 0.001} {
    error "banks 4 to 7 do not fit east of the weight buffers"
}
for {set l 0} {$l < 8} {incr l} {
    place [dict get $banks $l] [dict get $x $l] $margin [expr {$l < 4 ? "R0" : "MY"}]
}

# Rows are cut around every macro, and out of the SRAM pin channels, so that neither placer can
# put cells there.
proc keep_out {x1 y1 x2 y2} {
    global block
    set x1 [dbu $x1]
    set y1 [dbu $y1]
    set x2 [dbu $x2]
    set y2 [dbu $y2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set last [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $origin_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$origin_x + (($x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($last - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}
foreach inst [concat [dict values $banks] [dict values $buffers]] {
    set box [$inst getBBox]
    set west [um [$box xMin]]
    set east [um [$box xMax]]
    set top [expr {[um [$box yMax]] + $macro_halo}]
    if {[$inst getOrient] eq "R0"} {
        keep_out [expr {$west - $macro_halo - $pin_channel}] 0 $west $top
    } else {
        keep_out $east 0 [expr {$east + $macro_halo + $pin_channel}] $top
    }
}
set buffer_top [expr {$margin + [height [dict get $buffers 0]] + $macro_halo}]
keep_out [expr {$west_buffer + $buffer_width}] 0 [expr {$west_buffer + $buffer_width + $macro_halo + $buffer_pin_channel}] $buffer_top
keep_out [expr {$east_buffer - $macro_halo - $buffer_pin_channel}] 0 $east_buffer $buffer_top
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# weight read registers
# The read multiplexers and field registers are fenced into the channel beside the buffers'
# read-data pins, so that only the registered fields travel to the tiles. Left to the placer,
# they were spread up to 120 um from the pins and missed setup by 394 ps.
set read_region [odb::dbRegion_create $block weight_read]
$read_region setRegionType EXCLUSIVE
odb::dbBox_create $read_region \
    [dbu [snap_x [expr {$west_buffer + $buffer_width + $macro_halo + $buffer_pin_channel}]]] [dbu $margin] \
    [dbu [snap_x [expr {$east_buffer - $macro_halo - $buffer_pin_channel}]]] [dbu [snap_y [expr {$margin + $read_region_height}]]]
set read_group [odb::dbGroup_create $read_region weight_read]
set fenced {}
foreach inst [$block getInsts] {
    if {[regexp {^u_weight_feeder/g_read_field\\?\[\d+\\?\]\.(field_q|select_q|blank_q)} [$inst getName]]} {
        dict set fenced [$inst getName] $inst
    }
}
set registers [dict size $fenced]
if {$registers != 8 * 34} {
    error "expected 272 weight read registers, found $registers"
}

# the logic in front of each register's D pin, three gates deep
set front [lmap inst [dict values $fenced] {$inst findITerm D}]
for {set depth 0} {$depth < 3} {incr depth} {
    set inputs {}
    foreach iterm $front {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || ![string match u_weight_feeder/* [$inst getName]]} {
            continue
        }
        dict set fenced [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
    }
    set front $inputs
}
foreach inst [dict values $fenced] {
    $read_group addInst $inst
}

# pins
set tech [ord::get_db_tech]
proc pin_row {names layer_name edge first pitch} {
    global tech block dbu pin_depth die_width die_height
    set layer [$tech findLayer $layer_name]
    set vertical [expr {$edge in {south north}}]
    set track [um [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]]
    set offset [um [expr {$vertical ? [$layer getOffsetX] : [$layer getOffsetY]}]]
    set width [um [$layer getWidth]]
    set position [expr {$offset + ceil(($first - $offset) / $track) * $track}]
    set step [expr {max(1, round($pitch / $track)) * $track}]
    foreach name $names {
        switch $edge {
            south {set location [list $position 0]; set size [list $width $pin_depth]}
            north {set location [list $position $die_height]; set size [list $width $pin_depth]}
            west {set location [list 0 $position]; set size [list $pin_depth $width]}
            east {set location [list $die_width $position]; set size [list $pin_depth $width]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}
proc ports {pattern} {
    global block
    return [lsort -dictionary [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]
}

# weight stream at the centre of the south edge, in the channel between the weight buffers
set weight [concat wgt_tvalid wgt_tready wgt_tlast [ports wgt_tdata*]]
set span [expr {[llength $weight] * $stream_pin_pitch / 2}]
if {2 * $span > $weight_channel} {
    set step [expr {$weight_channel / [llength $weight]}]
    set span [expr {$weight_channel / 2}]
} else {
    set step $stream_pin_pitch
}
pin_row $weight $vertical_pin_layer south [expr {$centre - $span}] $step

# clock and reset at the south-west corner
pin_row {clk rst_n} $vertical_pin_layer south [expr {$margin + 1.0}] 1.0

# scan enable at the south end of the west edge, embedding and configuration above it in the
# feeder strip
set strip_bottom [expr {$margin + [height [dict get $banks 0]] + $macro_halo}]
pin_row scan_en $horizontal_pin_layer west [expr {$margin + 1.0}] $scan_pin_pitch

# Chains 2t and 2t + 1 start at the north end of their bands and end in tile t, so their inputs
# and outputs leave on the north edge at the head of the channel east of that tile. On the west
# edge, the ports of the eastern chains were 400 to 500 um from their registers and missed the
# 415 ps port budget by up to 175 ps (scan_out[14] at placement, scan_in[15] after the clock tree).
for {set l 0} {$l < 8} {incr l} {
    set east [expr {$tile_x + $l * ($tile_width + $tile_channel) + $tile_width}]
    set group {}
    foreach kind {scan_in scan_out} {
        lappend group "${kind}\[[expr {2 * $l}]\]" "${kind}\[[expr {2 * $l + 1}]\]"
    }
    pin_row $group $vertical_pin_layer north [expr {$east + $tile_channel / 2 - 2 * $scan_pin_pitch}] $scan_pin_pitch
}
set embedding [concat emb_tvalid emb_tready emb_tlast [ports emb_tuser*] [ports emb_tdata*]]
pin_row $embedding $horizontal_pin_layer west $strip_bottom $stream_pin_pitch

# output stream on the east edge, in the feeder strip
set output [concat out_tvalid out_tready out_tlast [ports out_tdata*]]
pin_row $output $horizontal_pin_layer east $strip_bottom $stream_pin_pitch

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] belongs to no pin group"
    }
}

# summary
set report [open $build/reports/2_floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "weight_read_fence_cells [dict size $fenced] registers $registers"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
foreach inst [concat [dict values $tiles] [dict values $buffers] [dict values $banks]] {
    set box [$inst getBBox]
    puts $report "[$inst getName] [$inst getOrient] [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]]"
}
close $report

write_db $build/2_floorplan.odb
