# cvu_tile at the 1.1 GHz speed grade: the same tile and bench, closed at a 0.909 ns core clock
# The constraints are written by make grade-sdc. The layouts are those of cvu_tile and cvu_top, which the flow closes at the grade's period.

include = "signoff/cvu_tile_1g1.limits.toml"
design = "designs/cvu_tile_1g1.json"

[files]
synth = "build/tile/synth/cvu_tile.v"
def = "build/tile/views/cvu_tile_6_final.def"
gds = "build/tile/views/cvu_tile_6_final.gds"

# The memories at the grade's clock. The top takes each tile's power from its views.
[power]
macro_mw.fakeregfile_128x64 = 2.2
macro_mw.fakeregfile_64x64 = 1.1

[[mode]]
name = "func"
sdc = ["build/grade/constraints/tile/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/grade/constraints/tile/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/constraints/tile/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/cvu_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/cvu_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# Tile port budgets, from the top floorplan (see the constraints)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode drives no logic in the tile: its reset is the top's synchronised reset, which scan controls through the synchronisers' own scan flops, and the tile has no clock gates"
