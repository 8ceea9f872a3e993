# cvu_top, memory BIST mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock
# The divider stands outside the block and its output enters on its own port, so
# the timer finds no path from clk to axi_clk and gives the generated clock no
# latency of its own. The divider's delay of 20 to 80 ps is taken into the
# crossings' uncertainty instead, where only it matters: a later axi_clk edge
# costs hold into the AXI domain (8 + 80 ps) and setup out of it (60 + 80 ps).
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Crossings
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 88 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 140 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macros
# The register files inside the tiles have a typical view only, so they take 10%.
# Only flat timing, which reads the tiles' netlists, loads them.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Mode pins
# The mode pins change only while the resets are asserted, so they are static here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

# Drivers and loads
set driven_inputs [get_ports -filter "direction == input" {clk axi_clk rst_n axi_rst_n in_* out_* s_axi_* scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Ingress
set ingress_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core_edge -max 450 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 450 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Egress
set egress_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_edge -max 500 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs
set_input_delay {*}$core_edge -max 500 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 900 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 900 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Scan
# The chain ends carry nothing outside shift. They keep 200 ps outside the block
# (a fifth of 1.0 ns, the least that the limits allow at either period), which
# holds the stitched chain ends near their pins. The last two chains of the chain map
# are the AXI flops' own and count from axi_clk.
set chain_count [llength [get_ports scan_in*]]
set core_chain_ports {}
set axi_chain_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count - 2} {
    lappend core_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend axi_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set core_scan_inputs [get_ports -filter "direction == input" [concat $core_chain_ports]]
set core_scan_outputs [get_ports -filter "direction == output" $core_chain_ports]
set axi_scan_inputs [get_ports -filter "direction == input" $axi_chain_ports]
set axi_scan_outputs [get_ports -filter "direction == output" $axi_chain_ports]
set_input_delay {*}$core_edge -max 200 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 200 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$axi_edge -max 200 $axi_scan_inputs
set_input_delay {*}$axi_edge -min 0 $axi_scan_inputs
set_output_delay {*}$axi_edge -max 200 $axi_scan_outputs
set_output_delay {*}$axi_edge -min 0 $axi_scan_outputs

# Resets
# Each reset pin is asynchronous and feeds only its two-stage synchroniser.
# The core reset reaches its synchroniser within one period of its own clock
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# An asynchronous pin has no hold relation to the core clock
set_false_path -hold -from [get_ports rst_n]
# The AXI reset reaches its synchroniser within one period of its own clock
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_rst_n]
# An asynchronous pin has no hold relation to the AXI clock
set_false_path -hold -from [get_ports axi_rst_n]
