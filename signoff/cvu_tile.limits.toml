# cvu_tile: one of the eight covariance tiles, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 52000                    # twice the planned 26,000 placed cells

[limits]
ir_drop_pct = 0.5                # the tile's share of the 3% per rail; the top takes 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"          # the outline at RTL freeze: 132.408 x 88.29 um, 1.5:1 at 54% utilisation
max = 11700
