kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "emb_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_step_cycles"
max = 2240

[[goal]]
figure = "die_area_um2"
max = 153721
