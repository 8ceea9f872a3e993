# cvu_tile, memory BIST at speed (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macros
# The register files have a typical view only, so they take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Mode pins
# test_mode and mbist_mode change only while rst_n is asserted, so they are static
# here, and scan_en is held low outside scan test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The top's share at each pin comes from the speed grade's routed top, at both
# corners, in func and mbist, over all eight tiles (run record 018): at least the
# worst delay there plus 50 ps, rounded up to 10 ps, and never less than the plan's
# 600 ps, with at least 150 ps left to the tile at 0.909 ns. Minimums are the best
# delay less 20 ps, rounded down to 10 ps, and 0 at most. The top's share of scan_in
# is at most 640 ps, so that the tile keeps room for the hold delay that the chain
# ends need (Specification, Tile port budgets).
source /opt/signoff/sdc.tcl
set tile_edge [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {rst_n tile_id* bc_* ctl_* snap_* mbist_* test_mode scan_en}]
set_input_delay {*}$tile_edge -max 600 $data_inputs
set_input_delay {*}$tile_edge -min -20 $data_inputs

set data_outputs [get_ports {snap_data* sum_dev* sum_off* sum_trace*}]
set_output_delay {*}$tile_edge -max 600 $data_outputs
set_output_delay {*}$tile_edge -min -20 $data_outputs
set_output_delay {*}$tile_edge -max 650 [get_ports snap_valid]
set_output_delay {*}$tile_edge -min -30 [get_ports snap_valid]
set_output_delay {*}$tile_edge -max 700 [get_ports sum_valid]
set_output_delay {*}$tile_edge -min 0 [get_ports sum_valid]
set_output_delay {*}$tile_edge -max 600 [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$tile_edge -min -50 [get_ports {mbist_done mbist_fail*}]

# Chain ends
# They come from and go to the top's test pins across the strip without registers.
set_input_delay {*}$tile_edge -max 640 [get_ports scan_in*]
set_input_delay {*}$tile_edge -min -20 [get_ports scan_in*]
set_output_delay {*}$tile_edge -max 600 [get_ports scan_out*]
set_output_delay {*}$tile_edge -min 0 [get_ports scan_out*]
