kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 1.6, fakeram7_64x256 = 4.27, fakeram7_64x28 = 0.86 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["ingest_*"]
modes = ["func"]
input_ns = [0.0, 0.281]
output_ns = [0.0, 0.281]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 0.406]
output_ns = [0.0, 0.406]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
output_ns = [0.0, 0.253]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ingest_lines_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 49500.0
