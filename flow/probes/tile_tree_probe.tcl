# Tile tree probe: how the tile's latest register clock arrival at SS (with the constraints' 5% late
# derate, placement estimates) moves when the two single-fanout buffers ahead of the root clock
# gate, the delay buffers of the ungated branch and the root gate's size change. It reads the
# tile's clock-tree database (5_1_cts.odb), edits a copy in memory and writes nothing. The figures
# of runs/engine_trunk_1.rst (the tile's tree) come from it:
#   FLOW_LEVEL=lstm_tile FLOW_STAGE=probe FLOW_DONT_USE='' openroad -no_init -no_splash -threads 2 -exit flow/probes/tile_tree_probe.tcl
source flow/scripts/session.tcl
read_db $build/5_1_cts.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc bypass {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] { if {[$iterm getInst] ne $inst} { $iterm disconnect; $iterm connect $input } }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
# the delay chain on the ungated branch
set chain {}
set net [$block findNet clk]
for {set k 0} {$k < 20} {incr k} {
  set next {}
  foreach it [$net getITerms] { if {[string match delaybuf* [[$it getInst] getName]] && [[$it getMTerm] getName] eq "A"} { set next [$it getInst] } }
  if {$next eq ""} break
  lappend chain [$next getName]
  set net [[$next findITerm Y] getNet]
}
puts "CHAIN [llength $chain] $chain"
proc split_lat {tag} {
  estimate_parasitics -placement
  set g {}
  foreach pin [all_registers -clock_pins] {
    lappend g [get_property $pin arrival_max_rise]
  }
  set g [lsort -real $g]
  puts [format "LAT %-30s min %.1f max %.1f spread %.1f" $tag [lindex $g 0] [lindex $g end] [expr {[lindex $g end]-[lindex $g 0]}]]
}
split_lat "as built"
bypass clkbuf_0_clk
bypass clkbuf_1_0__f_clk
split_lat "no buffers ahead of root gate"
set i 0
foreach d $chain {
  bypass $d
  incr i
  split_lat "and $i delay buffers removed"
  if {$i >= 4} break
}
[$block findInst u_control/u_root_gate/u_icg] swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
split_lat "and root gate ICGx3"
