# cvu_top: the strip logic with its eight hardened tiles

include = ["signoff/cvu_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/cvu_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/top/synth/cvu_top.v"
def = "build/top/views/cvu_top_6_final.def"
gds = "build/top/views/cvu_top_6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[macro]]
name = "cvu_tile"
lef = "build/tile/views/cvu_tile.lef"
gds = "build/tile/views/cvu_tile_6_final.gds"
lib = { slow = "build/tile/views/cvu_tile_slow.lib", typical = "build/tile/views/cvu_tile_typical.lib", fast = "build/tile/views/cvu_tile_fast.lib" }
# The tile's run at 1.0 GHz. Without a named report the top took whichever tile run
# lay under build/signoff, and counted the tiles at 0.909 ns in run record 019.
report = "build/signoff/cvu_tile/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/cvu_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/cvu_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

# Ports that the limits leave open, with the budgets of the constraints
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and mode pins carry no data budget: the resets are bounded by
# their own maximum delays, and the mode pins are static in each mode
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register field sits in byte 0 (CTRL.K, COMMAND and the STATUS clear bits), so the other data bits and strobes write nothing, and address bits 1 and 0 are ignored as Interface says"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "each reset pin feeds only its own two-stage synchroniser; in scan test the synchroniser's scan flops give the tester the reset"

# The busy flags across an AXI reset, a bench of the project's own beside the locked one
[[extra_bench]]
top = "axi_reset_busy_tb"
files = ["tb/cvu_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "checks/axi_reset_busy/axi_reset_busy_tb.sv"]
plusargs = ["+seed=1"]
