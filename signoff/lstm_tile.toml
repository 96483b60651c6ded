include = "signoff/lstm_tile.limits.toml"
design = "designs/lstm_tile.json"

[files]
synth = "build/lstm_tile/1_synth.v"
odb = "build/lstm_tile/6_final.odb"
gds = "build/lstm_tile/6_final.gds"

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

# the tile's placed cells of release 1.2 stay at or under release 1.1's 33,739 (runs/signoff_6.rst)
[[goal]]
figure = "placed_cells"
max = 33739
