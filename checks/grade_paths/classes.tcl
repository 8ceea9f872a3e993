# Classes of failing endpoints by cause, first match wins
# Each entry: name, level/stage pattern, check, and a pattern on "start -> end".
# Flat timing names a tile's objects under its instance (u_tile_3/...), so the
# tile's patterns have no anchor on the left.
set classes {
  {hold_before_repair */placed hold {.}}

  {lane_loop {tile/* flat/*} setup {u_lane\.(entry|stage3_\w+|u_product\.product)\S* -> \S*u_lane\.(stage3_difference|stage3_carry|write_entry)}}
  {multiplier_sum {tile/* flat/*} setup {\.u_(product|entry_square|deviation_square)\.(low|middle|high)_product\S* -> \S*\.u_(product|entry_square|deviation_square)\.product\[}}
  {multiplier_inputs {tile/* flat/*} setup { -> \S*\.u_(product|entry_square|deviation_square)\.(low|middle|high)_product\[}}
  {tile_sums {tile/* flat/*} setup { -> \S*((deviation|offdiagonal)_(pairs|total|sum)|trace_sum)\[}}
  {tile_chain_ends tile/* setup {^scan_in\[| -> scan_out\[}}

  {out_ready {top/* flat/*} setup {^out_ready -> u_egress\.}}
  {core_reset_to_axi {top/* flat/*} setup {^u_core_reset_sync\.\S* -> u_axi_regs\.}}
  {axi_command {top/* flat/*} setup {^s_axi_\w+(\[\d+\])? -> u_axi_regs\.}}
  {egress_outputs {top/* flat/*} setup {^u_egress\.\S* -> out_(data|valid|last)}}
  {scalers {top/* flat/*} setup { -> u_egress\.g_lane\[\d+\]\.u_scaler\.}}
  {egress_control {top/* flat/*} setup {^u_egress\.(read_pointer|fifo_count)\S* -> u_egress\.(out_entry|credits)}}
  {sum_reduction {top/* flat/*} setup { -> u_sum_reduce\.}}
  {delta_divide {top/* flat/*} setup { -> u_delta_divide\.}}
  {top_chain_ends {top/* flat/*} setup { -> scan_out\[}}
}
