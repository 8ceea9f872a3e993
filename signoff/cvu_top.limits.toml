# cvu_top: the top logic strip with its eight hardened tiles

kind = "block"
kit = "asap7"
cells = 64000                    # twice the top's planned size, corrected to 32,000 placed cells from release 1.0's 32,310 (first estimate 18,000)

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% per rail; each tile takes 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tick_cycles"     # sustained cycles per tick with four lanes a tile, FIGURE tick_cycles of the workload run
max = 512

[[goal]]
figure = "bench_snapshot_cycles" # first to last beat of a snapshot with out_ready held high
max = 4096

[[goal]]
figure = "bench_mbist_cycles"    # March run over all 72 macros, start to done
max = 50000
