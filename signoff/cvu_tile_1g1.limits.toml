# cvu_tile at the 1.1 GHz speed grade: the same tile, outline and pins as at 1.0 GHz,
# closed at a 0.909 ns core period. The 1.0 GHz limits in cvu_tile.limits.toml still hold.

kind = "block"
kit = "asap7"
cells = 52000                    # twice the planned 26,000 placed cells

[limits]
ir_drop_pct = 0.5                # the tile's share of the 3% per rail; the top takes 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.2   # 2 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeregfile_64x64 = 1.1    # 1 mW at 1.0 GHz, scaled with the clock

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"          # the outline of release 1.0, 132.408 x 88.29 um, 1.5:1 at 54% utilisation; the grade keeps 54%
max = 11700
