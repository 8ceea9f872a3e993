# cvu_tile, scan shift and capture (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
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
# test_mode and mbist_mode change only while rst_n is asserted, so they are static here.
# scan_en stays free, which times shift and capture in one mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The strip logic runs at the shift clock as in use, so the functional ports keep
# their figures of the functional mode (run record 018). The data outputs' minimum
# is lower: on the grade's top their best delay in this mode is -6.1 ps at FF, so
# they take that less 20 ps, rounded down. The chain ends and scan_en
# come from the top's own test pins across the strip without registers. The chain
# ends took at most 2,414 ps at the routed top and keep the plan's 4,000 ps of the
# 10,000 ps period; scan_en took 4,067 ps and gets 4,170.
source /opt/signoff/sdc.tcl
set tile_edge [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {rst_n tile_id* bc_* ctl_* snap_* mbist_* test_mode}]
set_input_delay {*}$tile_edge -max 600 $data_inputs
set_input_delay {*}$tile_edge -min -20 $data_inputs

set data_outputs [get_ports {snap_data* sum_dev* sum_off* sum_trace*}]
set_output_delay {*}$tile_edge -max 600 $data_outputs
set_output_delay {*}$tile_edge -min -30 $data_outputs
set_output_delay {*}$tile_edge -max 650 [get_ports snap_valid]
set_output_delay {*}$tile_edge -min -30 [get_ports snap_valid]
set_output_delay {*}$tile_edge -max 700 [get_ports sum_valid]
set_output_delay {*}$tile_edge -min 0 [get_ports sum_valid]
set_output_delay {*}$tile_edge -max 600 [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$tile_edge -min -50 [get_ports {mbist_done mbist_fail*}]

set_input_delay {*}$tile_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$tile_edge -min -20 [get_ports scan_in*]
set_input_delay {*}$tile_edge -max 4170 [get_ports scan_en]
set_input_delay {*}$tile_edge -min 0 [get_ports scan_en]
set_output_delay {*}$tile_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$tile_edge -min 0 [get_ports scan_out*]
