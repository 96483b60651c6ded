include = ["signoff/lstm_engine.limits.toml", "signoff/lstm_engine_bumps_pads.toml"]
name = "lstm_engine_eco"
design = "designs/lstm_engine_eco.json"
# the top reads eight routed tiles and ten SRAMs flat, so its tools get four times the usual time
patience = 4

# release 1.1: the top of release 1.0.1, unchanged, with the ECO'd tile
[files]
synth = "build/eco/build/lstm_engine/1_synth.v"
odb = "build/eco/build/lstm_engine/6_final.odb"
gds = "build/eco/build/lstm_engine/6_final.gds"

[frozen]
start = "build/lstm_engine/6_final.def"
keep = ["ports", "netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the h change is inside the tile, whose abstract is unchanged, so the top's own layout stays as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["flow/constraints/lstm_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lstm_engine.sdc"]

[[inserted]]
hold = { scan_en = 0, "lstm_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops, stitches the chains through the tiles and adds lockup latches after synthesis; scan_en also drives every clock gate's test enable. The stitch feeds each tile's scan_in from a lockup latch in place of the scan_in port; with scan_en at 0 the tile's scan flip-flops read no scan_in, so it is held at 0 in both netlists"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain enters its tile through a lockup latch, because the tile's registers are clocked later than the top's"

[[macro]]
name = "lstm_tile"
lef = "build/eco/build/lstm_tile/views/lstm_tile.lef"
gds = "build/eco/build/lstm_tile/6_final.gds"
lib = { slow = "build/eco/build/lstm_tile/views_flat/lstm_tile_slow.lib", typical = "build/eco/build/lstm_tile/views_flat/lstm_tile_typical.lib", fast = "build/eco/build/lstm_tile/views_flat/lstm_tile_fast.lib" }
report = "build/signoff/lstm_tile_eco/report.json"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"
