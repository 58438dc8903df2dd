kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "pil_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "crd_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "est_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "rb_lane_cycles"
value = "bench_rb_cycles * bench_lanes"
max = 288.0

[[goal]]
figure = "latency_over_pass1"
value = "bench_latency_cycles - 3072.0 / bench_lanes"
max = 48.0

[[goal]]
figure = "die_area_um2"
max = 31700.0
