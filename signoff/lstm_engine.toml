include = ["signoff/lstm_engine.limits.toml", "signoff/lstm_engine_bumps_pads.toml"]
design = "design.json"
# the top reads eight routed tiles and ten SRAMs flat, so its tools get four times the usual time
patience = 4

[files]
synth = "build/lstm_engine/1_synth.v"
odb = "build/lstm_engine/6_final.odb"
gds = "build/lstm_engine/6_final.gds"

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

# Idle cycles inside configuration packets (doc/verification.rst, Runs). The design's bench holds
# the twelve runs that a bench may have, so this run is a second bench of the same testbench.
[[extra_bench]]
top = "lstm_engine_tb"
files = ["tb/lstm_engine_tb.sv"]
plusargs = ["+test=config_gaps"]

[[macro]]
name = "lstm_tile"
lef = "build/lstm_tile/views/lstm_tile.lef"
gds = "build/lstm_tile/6_final.gds"
lib = { slow = "build/lstm_tile/views_flat/lstm_tile_slow.lib", typical = "build/lstm_tile/views_flat/lstm_tile_typical.lib", fast = "build/lstm_tile/views_flat/lstm_tile_fast.lib" }
report = "build/signoff/lstm_tile/report.json"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# the top's own placed and routed cells of release 1.2, against 62,257 in release 1.1 (runs/signoff_6.rst)
[[goal]]
figure = "placed_cells"
max = 55000
