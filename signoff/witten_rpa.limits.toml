# Witten-RPA: targets from the requirements
kind = "block"
kit = "asap7"
cells = 96000                      # twice the base estimate of 48,000 instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[power]
macro_mw.fakeram_256x64 = 3.0      # per context bank
macro_mw.fakeram7_64x256 = 6.0     # per staging macro

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz at SS
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.075]

# Port budgets by interface
[[timing.port]]
name = "seg_*"                     # receive parser abuts
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["pw_*", "hw_*"]            # DMA write engine across the spine
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ahb_h*", "irq"]           # AHB-Lite and interrupt on ahb_clk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk", "ahb_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Bench figures
[[goal]]
figure = "bench_throughput_gbps"   # FIGURE throughput_gbps, sustained workload run
min = 535

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles, runs without write-stream backpressure
max = 18

# Outline set at RTL freeze: 44% starting utilization of the base, 48% with the storage revision
[[goal]]
figure = "die_area_um2"            # 223.56 um square die, the same for both revisions
max = 49980
