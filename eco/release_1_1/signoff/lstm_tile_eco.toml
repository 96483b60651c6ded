include = "signoff/lstm_tile.limits.toml"
name = "lstm_tile_eco"
design = "designs/lstm_tile_eco.json"

# release 1.1: the tile of release 1.0.1 with the h change made as an ECO on its routed database
[files]
synth = "build/eco/build/lstm_tile/1_synth.v"
odb = "build/eco/build/lstm_tile/6_final.odb"
gds = "build/eco/build/lstm_tile/6_final.gds"

[frozen]
start = "build/lstm_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the h change adds cells in free sites of the routed tile and reroutes only their nets"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 200

[[mode]]
name = "func"
sdc = ["flow/constraints/lstm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lstm_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis; scan_en also drives every clock gate's test enable"

# feeder strip registers to the tile's south-edge input registers, and the tile's result
# registers to the bank feeders
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the SRAMs stand in the top's RTL, which the bench runs around the tile
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"
