// Top of bilge-cvu: eight tiles in two rows of four around a strip that holds
// the ingress, the broadcast and row chain registers of each tile column, tick
// control, the reduction and divide, the snapshot egress, BIST control and the
// AXI4-Lite registers. Each domain synchronises its own reset, and the core
// reset reaches each tile through a register in its column.
module cvu_top
  import cvu_pkg::*;
  import cvu_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_clk,
  input  logic                    axi_rst_n,

  // Ingress stream
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [BeatBits-1:0]     in_data,
  input  logic                    in_last,

  // Egress stream
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [BeatBits-1:0]     out_data,
  output logic                    out_last,

  // AXI4-Lite slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [AxiAddrBits-1:0]  s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [AxiDataBits-1:0]  s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [AxiAddrBits-1:0]  s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [AxiDataBits-1:0]  s_axi_rdata,
  output logic [1:0]              s_axi_rresp,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    mbist_mode,
  input  logic [TopChains-1:0]    scan_in,
  output logic [TopChains-1:0]    scan_out
);

  localparam int OwnChains = TopCoreChains + TopAxiChains;

  // Resets
  logic                           core_reset_n;
  logic                           axi_reset_n;
  logic                           core_crossing_hold;

  // Ingress and broadcast
  logic                           fill_bank_free;
  logic                           word_valid;
  logic [WordBits-1:0]            word_data;
  logic                           word_last;
  logic                           tick_accepted;
  logic                           tick_filled;
  logic                           frame_error_toggle;
  logic                           broadcast_valid [Columns];
  logic [WordBits-1:0]            broadcast_data [Columns];
  logic                           broadcast_last [Columns];

  // Tick control
  logic                           sweep;
  logic                           clear;
  logic [ShiftBits-1:0]           k;
  logic                           column_sweep [Columns];
  logic                           column_clear [Columns];
  logic [ShiftBits-1:0]           column_k [Columns];
  logic [ShiftBits-1:0]           ctrl_k;
  logic [ShiftBits-1:0]           divide_k;
  logic                           snapshot_request_toggle;
  logic                           snapshot_begin;
  logic                           delta_ready;
  logic                           snapshot_reads_done;
  logic                           snapshot_done_toggle;
  logic                           snapshot_pending;
  logic                           snapshot_streaming;
  logic                           snapshot_in_progress;

  // Snapshot requests
  logic                           request_valid_west;
  logic [2:0]                     request_tile_west;
  logic [3:0]                     request_row_west;
  logic [4:0]                     request_group_west;
  logic                           request_valid [Columns];
  logic [2:0]                     request_tile [Columns];
  logic [3:0]                     request_row [Columns];
  logic [4:0]                     request_group [Columns];
  logic                           south_request [Columns];
  logic                           north_request [Columns];

  // Tile outputs
  logic                           tile_snap_valid [Tiles];
  logic [BeatBits-1:0]            tile_snap_data [Tiles];
  logic                           tile_sum_valid [Tiles];
  logic [SumBits-1:0]             tile_sum_dev [Tiles];
  logic [SumBits-1:0]             tile_sum_off [Tiles];
  logic [TraceBits-1:0]           tile_sum_trace [Tiles];
  logic                           tile_mbist_done [Tiles];
  logic [MacrosPerTile-1:0]       tile_mbist_fail [Tiles];

  // Row chains
  logic                           south_snap_valid [Columns];
  logic                           south_sum_valid [Columns];
  logic [ChainBits-1:0]           south_payload [Columns];
  logic                           north_snap_valid [Columns];
  logic                           north_sum_valid [Columns];
  logic [ChainBits-1:0]           north_payload [Columns];

  // Reduction and divide
  logic                           sums_arrived;
  logic                           total_valid;
  logic [SumBits-1:0]             total_dev;
  logic [SumBits-1:0]             total_off;
  logic [TraceBits+2:0]           total_trace;
  logic                           divide_done;
  logic [DeltaBits-1:0]           delta;
  logic [EntryBits-1:0]           mu;
  logic [DeltaBits-1:0]           factor;
  logic [48:0]                    diagonal_term;
  logic [31:0]                    tick_count;

  // BIST
  logic                           mbist_start;
  logic                           column_mbist_start [Columns];
  logic                           column_mbist_done [Tiles];
  logic [MacrosPerTile-1:0]       column_mbist_fail [Tiles];
  logic [Tiles-1:0]               mbist_done_vector;
  logic                           mbist_start_toggle;
  logic                           mbist_end_toggle;
  logic                           mbist_run_active;
  logic [AllMacros-1:0]           mbist_flags;

  // Tile resets
  logic                           tile_reset_n [Columns];

  // Reset synchronisers
  cvu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_reset_n)
  );

  cvu_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .reset_n     (axi_reset_n)
  );

  assign core_crossing_hold = !core_reset_n || !axi_reset_n;

  // Ingress
  cvu_ingress u_ingress (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .mbist_mode         (mbist_mode),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_last            (in_last),
    .fill_bank_free     (fill_bank_free),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .tick_accepted      (tick_accepted),
    .tick_filled        (tick_filled),
    .frame_error_toggle (frame_error_toggle)
  );

  // Tick control
  cvu_tick_control u_tick_control (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .crossing_hold           (core_crossing_hold),
    .mbist_mode              (mbist_mode),
    .tick_accepted           (tick_accepted),
    .tick_filled             (tick_filled),
    .fill_bank_free          (fill_bank_free),
    .ctrl_k                  (ctrl_k),
    .snapshot_request_toggle (snapshot_request_toggle),
    .sweep                   (sweep),
    .clear                   (clear),
    .k                       (k),
    .sums_arrived            (sums_arrived),
    .divide_done             (divide_done),
    .divide_k                (divide_k),
    .snapshot_begin          (snapshot_begin),
    .snapshot_pending        (snapshot_pending),
    .delta_ready             (delta_ready),
    .snapshot_reads_done     (snapshot_reads_done)
  );

  // Reduction of the tiles' sums
  cvu_sum_reduce u_sum_reduce (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .south_valid  (south_sum_valid[Columns-1]),
    .south_sums   (south_payload[Columns-1]),
    .north_sums   (north_payload[Columns-1]),
    .sums_arrived (sums_arrived),
    .total_valid  (total_valid),
    .total_dev    (total_dev),
    .total_off    (total_off),
    .total_trace  (total_trace)
  );

  // Shrinkage intensity
  cvu_delta_divide u_delta_divide (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .total_valid   (total_valid),
    .total_dev     (total_dev),
    .total_off     (total_off),
    .total_trace   (total_trace),
    .divide_k      (divide_k),
    .divide_done   (divide_done),
    .delta         (delta),
    .mu            (mu),
    .factor        (factor),
    .diagonal_term (diagonal_term),
    .tick_count    (tick_count)
  );

  // Snapshot egress
  cvu_egress u_egress (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .snapshot_begin       (snapshot_begin),
    .delta_ready          (delta_ready),
    .snapshot_reads_done  (snapshot_reads_done),
    .snapshot_done_toggle (snapshot_done_toggle),
    .snapshot_streaming   (snapshot_streaming),
    .factor               (factor),
    .diagonal_term        (diagonal_term),
    .request_valid        (request_valid_west),
    .request_tile         (request_tile_west),
    .request_row          (request_row_west),
    .request_group        (request_group_west),
    .south_valid          (south_snap_valid[Columns-1]),
    .south_data           (south_payload[Columns-1][BeatBits-1:0]),
    .north_valid          (north_snap_valid[Columns-1]),
    .north_data           (north_payload[Columns-1][BeatBits-1:0]),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_last             (out_last)
  );

  // BIST control
  always_comb begin
    for (int tile = 0; tile < Tiles; tile++) begin
      mbist_done_vector[tile] = column_mbist_done[tile];
    end
  end

  cvu_bist_control u_bist_control (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .crossing_hold (core_crossing_hold),
    .start_toggle  (mbist_start_toggle),
    .end_toggle    (mbist_end_toggle),
    .flags         (mbist_flags),
    .run_active    (mbist_run_active),
    .start         (mbist_start),
    .tile_done     (mbist_done_vector),
    .tile_fail     (column_mbist_fail)
  );

  // AXI4-Lite registers
  assign snapshot_in_progress = snapshot_pending || snapshot_streaming;

  cvu_axi_regs u_axi_regs (
    .axi_clk                 (axi_clk),
    .axi_reset_n             (axi_reset_n),
    .core_in_reset           (!core_reset_n),
    .mbist_mode              (mbist_mode),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .tick_count              (tick_count),
    .delta                   (delta),
    .mu                      (mu),
    .mbist_flags             (mbist_flags),
    .snapshot_in_progress    (snapshot_in_progress),
    .mbist_in_progress       (mbist_run_active),
    .frame_error_toggle      (frame_error_toggle),
    .snapshot_done_toggle    (snapshot_done_toggle),
    .mbist_end_toggle        (mbist_end_toggle),
    .snapshot_request_toggle (snapshot_request_toggle),
    .mbist_start_toggle      (mbist_start_toggle),
    .ctrl_k                  (ctrl_k)
  );

  // The top's own chains are stitched in the layout
  assign scan_out[Tiles*TileChains +: OwnChains] = '0;

  // Column registers
  cvu_column #(
    .Column (0)
  ) u_column_0 (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .tile_reset_n        (tile_reset_n[0]),
    .broadcast_valid_in  (word_valid),
    .broadcast_data_in   (word_data),
    .broadcast_last_in   (word_last),
    .broadcast_valid     (broadcast_valid[0]),
    .broadcast_data      (broadcast_data[0]),
    .broadcast_last      (broadcast_last[0]),
    .sweep_in            (sweep),
    .clear_in            (clear),
    .k_in                (k),
    .mbist_start_in      (mbist_start),
    .sweep               (column_sweep[0]),
    .clear               (column_clear[0]),
    .k                   (column_k[0]),
    .mbist_start         (column_mbist_start[0]),
    .request_valid_in    (request_valid_west),
    .request_tile_in     (request_tile_west),
    .request_row_in      (request_row_west),
    .request_group_in    (request_group_west),
    .request_valid       (request_valid[0]),
    .request_tile        (request_tile[0]),
    .request_row         (request_row[0]),
    .request_group       (request_group[0]),
    .south_request       (south_request[0]),
    .north_request       (north_request[0]),
    .south_snap_valid_in   (1'b0),
    .south_sum_valid_in    (1'b0),
    .south_payload_in      ('0),
    .south_tile_snap_valid (tile_snap_valid[0]),
    .south_tile_snap_data  (tile_snap_data[0]),
    .south_tile_sum_valid  (tile_sum_valid[0]),
    .south_tile_sum_dev    (tile_sum_dev[0]),
    .south_tile_sum_off    (tile_sum_off[0]),
    .south_tile_sum_trace  (tile_sum_trace[0]),
    .south_snap_valid      (south_snap_valid[0]),
    .south_sum_valid       (south_sum_valid[0]),
    .south_payload         (south_payload[0]),
    .north_snap_valid_in   (1'b0),
    .north_sum_valid_in    (1'b0),
    .north_payload_in      ('0),
    .north_tile_snap_valid (tile_snap_valid[4]),
    .north_tile_snap_data  (tile_snap_data[4]),
    .north_tile_sum_valid  (tile_sum_valid[4]),
    .north_tile_sum_dev    (tile_sum_dev[4]),
    .north_tile_sum_off    (tile_sum_off[4]),
    .north_tile_sum_trace  (tile_sum_trace[4]),
    .north_snap_valid      (north_snap_valid[0]),
    .north_sum_valid       (north_sum_valid[0]),
    .north_payload         (north_payload[0]),
    .south_mbist_done_in (tile_mbist_done[0]),
    .south_mbist_fail_in (tile_mbist_fail[0]),
    .north_mbist_done_in (tile_mbist_done[4]),
    .north_mbist_fail_in (tile_mbist_fail[4]),
    .south_mbist_done    (column_mbist_done[0]),
    .south_mbist_fail    (column_mbist_fail[0]),
    .north_mbist_done    (column_mbist_done[4]),
    .north_mbist_fail    (column_mbist_fail[4])
  );

  cvu_column #(
    .Column (1)
  ) u_column_1 (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .tile_reset_n        (tile_reset_n[1]),
    .broadcast_valid_in  (broadcast_valid[0]),
    .broadcast_data_in   (broadcast_data[0]),
    .broadcast_last_in   (broadcast_last[0]),
    .broadcast_valid     (broadcast_valid[1]),
    .broadcast_data      (broadcast_data[1]),
    .broadcast_last      (broadcast_last[1]),
    .sweep_in            (sweep),
    .clear_in            (clear),
    .k_in                (k),
    .mbist_start_in      (mbist_start),
    .sweep               (column_sweep[1]),
    .clear               (column_clear[1]),
    .k                   (column_k[1]),
    .mbist_start         (column_mbist_start[1]),
    .request_valid_in    (request_valid[0]),
    .request_tile_in     (request_tile[0]),
    .request_row_in      (request_row[0]),
    .request_group_in    (request_group[0]),
    .request_valid       (request_valid[1]),
    .request_tile        (request_tile[1]),
    .request_row         (request_row[1]),
    .request_group       (request_group[1]),
    .south_request       (south_request[1]),
    .north_request       (north_request[1]),
    .south_snap_valid_in   (south_snap_valid[0]),
    .south_sum_valid_in    (south_sum_valid[0]),
    .south_payload_in      (south_payload[0]),
    .south_tile_snap_valid (tile_snap_valid[1]),
    .south_tile_snap_data  (tile_snap_data[1]),
    .south_tile_sum_valid  (tile_sum_valid[1]),
    .south_tile_sum_dev    (tile_sum_dev[1]),
    .south_tile_sum_off    (tile_sum_off[1]),
    .south_tile_sum_trace  (tile_sum_trace[1]),
    .south_snap_valid      (south_snap_valid[1]),
    .south_sum_valid       (south_sum_valid[1]),
    .south_payload         (south_payload[1]),
    .north_snap_valid_in   (north_snap_valid[0]),
    .north_sum_valid_in    (north_sum_valid[0]),
    .north_payload_in      (north_payload[0]),
    .north_tile_snap_valid (tile_snap_valid[5]),
    .north_tile_snap_data  (tile_snap_data[5]),
    .north_tile_sum_valid  (tile_sum_valid[5]),
    .north_tile_sum_dev    (tile_sum_dev[5]),
    .north_tile_sum_off    (tile_sum_off[5]),
    .north_tile_sum_trace  (tile_sum_trace[5]),
    .north_snap_valid      (north_snap_valid[1]),
    .north_sum_valid       (north_sum_valid[1]),
    .north_payload         (north_payload[1]),
    .south_mbist_done_in (tile_mbist_done[1]),
    .south_mbist_fail_in (tile_mbist_fail[1]),
    .north_mbist_done_in (tile_mbist_done[5]),
    .north_mbist_fail_in (tile_mbist_fail[5]),
    .south_mbist_done    (column_mbist_done[1]),
    .south_mbist_fail    (column_mbist_fail[1]),
    .north_mbist_done    (column_mbist_done[5]),
    .north_mbist_fail    (column_mbist_fail[5])
  );

  cvu_column #(
    .Column (2)
  ) u_column_2 (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .tile_reset_n        (tile_reset_n[2]),
    .broadcast_valid_in  (broadcast_valid[1]),
    .broadcast_data_in   (broadcast_data[1]),
    .broadcast_last_in   (broadcast_last[1]),
    .broadcast_valid     (broadcast_valid[2]),
    .broadcast_data      (broadcast_data[2]),
    .broadcast_last      (broadcast_last[2]),
    .sweep_in            (sweep),
    .clear_in            (clear),
    .k_in                (k),
    .mbist_start_in      (mbist_start),
    .sweep               (column_sweep[2]),
    .clear               (column_clear[2]),
    .k                   (column_k[2]),
    .mbist_start         (column_mbist_start[2]),
    .request_valid_in    (request_valid[1]),
    .request_tile_in     (request_tile[1]),
    .request_row_in      (request_row[1]),
    .request_group_in    (request_group[1]),
    .request_valid       (request_valid[2]),
    .request_tile        (request_tile[2]),
    .request_row         (request_row[2]),
    .request_group       (request_group[2]),
    .south_request       (south_request[2]),
    .north_request       (north_request[2]),
    .south_snap_valid_in   (south_snap_valid[1]),
    .south_sum_valid_in    (south_sum_valid[1]),
    .south_payload_in      (south_payload[1]),
    .south_tile_snap_valid (tile_snap_valid[2]),
    .south_tile_snap_data  (tile_snap_data[2]),
    .south_tile_sum_valid  (tile_sum_valid[2]),
    .south_tile_sum_dev    (tile_sum_dev[2]),
    .south_tile_sum_off    (tile_sum_off[2]),
    .south_tile_sum_trace  (tile_sum_trace[2]),
    .south_snap_valid      (south_snap_valid[2]),
    .south_sum_valid       (south_sum_valid[2]),
    .south_payload         (south_payload[2]),
    .north_snap_valid_in   (north_snap_valid[1]),
    .north_sum_valid_in    (north_sum_valid[1]),
    .north_payload_in      (north_payload[1]),
    .north_tile_snap_valid (tile_snap_valid[6]),
    .north_tile_snap_data  (tile_snap_data[6]),
    .north_tile_sum_valid  (tile_sum_valid[6]),
    .north_tile_sum_dev    (tile_sum_dev[6]),
    .north_tile_sum_off    (tile_sum_off[6]),
    .north_tile_sum_trace  (tile_sum_trace[6]),
    .north_snap_valid      (north_snap_valid[2]),
    .north_sum_valid       (north_sum_valid[2]),
    .north_payload         (north_payload[2]),
    .south_mbist_done_in (tile_mbist_done[2]),
    .south_mbist_fail_in (tile_mbist_fail[2]),
    .north_mbist_done_in (tile_mbist_done[6]),
    .north_mbist_fail_in (tile_mbist_fail[6]),
    .south_mbist_done    (column_mbist_done[2]),
    .south_mbist_fail    (column_mbist_fail[2]),
    .north_mbist_done    (column_mbist_done[6]),
    .north_mbist_fail    (column_mbist_fail[6])
  );

  cvu_column #(
    .Column (3)
  ) u_column_3 (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .tile_reset_n        (tile_reset_n[3]),
    .broadcast_valid_in  (broadcast_valid[2]),
    .broadcast_data_in   (broadcast_data[2]),
    .broadcast_last_in   (broadcast_last[2]),
    .broadcast_valid     (broadcast_valid[3]),
    .broadcast_data      (broadcast_data[3]),
    .broadcast_last      (broadcast_last[3]),
    .sweep_in            (sweep),
    .clear_in            (clear),
    .k_in                (k),
    .mbist_start_in      (mbist_start),
    .sweep               (column_sweep[3]),
    .clear               (column_clear[3]),
    .k                   (column_k[3]),
    .mbist_start         (column_mbist_start[3]),
    .request_valid_in    (request_valid[2]),
    .request_tile_in     (request_tile[2]),
    .request_row_in      (request_row[2]),
    .request_group_in    (request_group[2]),
    .request_valid       (request_valid[3]),
    .request_tile        (request_tile[3]),
    .request_row         (request_row[3]),
    .request_group       (request_group[3]),
    .south_request       (south_request[3]),
    .north_request       (north_request[3]),
    .south_snap_valid_in   (south_snap_valid[2]),
    .south_sum_valid_in    (south_sum_valid[2]),
    .south_payload_in      (south_payload[2]),
    .south_tile_snap_valid (tile_snap_valid[3]),
    .south_tile_snap_data  (tile_snap_data[3]),
    .south_tile_sum_valid  (tile_sum_valid[3]),
    .south_tile_sum_dev    (tile_sum_dev[3]),
    .south_tile_sum_off    (tile_sum_off[3]),
    .south_tile_sum_trace  (tile_sum_trace[3]),
    .south_snap_valid      (south_snap_valid[3]),
    .south_sum_valid       (south_sum_valid[3]),
    .south_payload         (south_payload[3]),
    .north_snap_valid_in   (north_snap_valid[2]),
    .north_sum_valid_in    (north_sum_valid[2]),
    .north_payload_in      (north_payload[2]),
    .north_tile_snap_valid (tile_snap_valid[7]),
    .north_tile_snap_data  (tile_snap_data[7]),
    .north_tile_sum_valid  (tile_sum_valid[7]),
    .north_tile_sum_dev    (tile_sum_dev[7]),
    .north_tile_sum_off    (tile_sum_off[7]),
    .north_tile_sum_trace  (tile_sum_trace[7]),
    .north_snap_valid      (north_snap_valid[3]),
    .north_sum_valid       (north_sum_valid[3]),
    .north_payload         (north_payload[3]),
    .south_mbist_done_in (tile_mbist_done[3]),
    .south_mbist_fail_in (tile_mbist_fail[3]),
    .north_mbist_done_in (tile_mbist_done[7]),
    .north_mbist_fail_in (tile_mbist_fail[7]),
    .south_mbist_done    (column_mbist_done[3]),
    .south_mbist_fail    (column_mbist_fail[3]),
    .north_mbist_done    (column_mbist_done[7]),
    .north_mbist_fail    (column_mbist_fail[7])
  );

  // Tiles
  cvu_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_reset_n[0]),
    .tile_id     (3'd0),
    .bc_valid    (broadcast_valid[0]),
    .bc_data     (broadcast_data[0]),
    .bc_last     (broadcast_last[0]),
    .ctl_sweep   (column_sweep[0]),
    .ctl_clear   (column_clear[0]),
    .ctl_k       (column_k[0]),
    .snap_req    (south_request[0]),
    .snap_row    (request_row[0]),
    .snap_col    (request_group[0]),
    .snap_valid  (tile_snap_valid[0]),
    .snap_data   (tile_snap_data[0]),
    .sum_valid   (tile_sum_valid[0]),
    .sum_dev     (tile_sum_dev[0]),
    .sum_off     (tile_sum_off[0]),
    .sum_trace   (tile_sum_trace[0]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[0]),
    .mbist_done  (tile_mbist_done[0]),
    .mbist_fail  (tile_mbist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*TileChains +: TileChains]),
    .scan_out    (scan_out[0*TileChains +: TileChains])
  );

  cvu_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_reset_n[1]),
    .tile_id     (3'd1),
    .bc_valid    (broadcast_valid[1]),
    .bc_data     (broadcast_data[1]),
    .bc_last     (broadcast_last[1]),
    .ctl_sweep   (column_sweep[1]),
    .ctl_clear   (column_clear[1]),
    .ctl_k       (column_k[1]),
    .snap_req    (south_request[1]),
    .snap_row    (request_row[1]),
    .snap_col    (request_group[1]),
    .snap_valid  (tile_snap_valid[1]),
    .snap_data   (tile_snap_data[1]),
    .sum_valid   (tile_sum_valid[1]),
    .sum_dev     (tile_sum_dev[1]),
    .sum_off     (tile_sum_off[1]),
    .sum_trace   (tile_sum_trace[1]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[1]),
    .mbist_done  (tile_mbist_done[1]),
    .mbist_fail  (tile_mbist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*TileChains +: TileChains]),
    .scan_out    (scan_out[1*TileChains +: TileChains])
  );

  cvu_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_reset_n[2]),
    .tile_id     (3'd2),
    .bc_valid    (broadcast_valid[2]),
    .bc_data     (broadcast_data[2]),
    .bc_last     (broadcast_last[2]),
    .ctl_sweep   (column_sweep[2]),
    .ctl_clear   (column_clear[2]),
    .ctl_k       (column_k[2]),
    .snap_req    (south_request[2]),
    .snap_row    (request_row[2]),
    .snap_col    (request_group[2]),
    .snap_valid  (tile_snap_valid[2]),
    .snap_data   (tile_snap_data[2]),
    .sum_valid   (tile_sum_valid[2]),
    .sum_dev     (tile_sum_dev[2]),
    .sum_off     (tile_sum_off[2]),
    .sum_trace   (tile_sum_trace[2]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[2]),
    .mbist_done  (tile_mbist_done[2]),
    .mbist_fail  (tile_mbist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*TileChains +: TileChains]),
    .scan_out    (scan_out[2*TileChains +: TileChains])
  );

  cvu_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_reset_n[3]),
    .tile_id     (3'd3),
    .bc_valid    (broadcast_valid[3]),
    .bc_data     (broadcast_data[3]),
    .bc_last     (broadcast_last[3]),
    .ctl_sweep   (column_sweep[3]),
    .ctl_clear   (column_clear[3]),
    .ctl_k       (column_k[3]),
    .snap_req    (south_request[3]),
    .snap_row    (request_row[3]),
    .snap_col    (request_group[3]),
    .snap_valid  (tile_snap_valid[3]),
    .snap_data   (tile_snap_data[3]),
    .sum_valid   (tile_sum_valid[3]),
    .sum_dev     (tile_sum_dev[3]),
    .sum_off     (tile_sum_off[3]),
    .sum_trace   (tile_sum_trace[3]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[3]),
    .mbist_done  (tile_mbist_done[3]),
    .mbist_fail  (tile_mbist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*TileChains +: TileChains]),
    .scan_out    (scan_out[3*TileChains +: TileChains])
  );

  cvu_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_reset_n[0]),
    .tile_id     (3'd4),
    .bc_valid    (broadcast_valid[0]),
    .bc_data     (broadcast_data[0]),
    .bc_last     (broadcast_last[0]),
    .ctl_sweep   (column_sweep[0]),
    .ctl_clear   (column_clear[0]),
    .ctl_k       (column_k[0]),
    .snap_req    (north_request[0]),
    .snap_row    (request_row[0]),
    .snap_col    (request_group[0]),
    .snap_valid  (tile_snap_valid[4]),
    .snap_data   (tile_snap_data[4]),
    .sum_valid   (tile_sum_valid[4]),
    .sum_dev     (tile_sum_dev[4]),
    .sum_off     (tile_sum_off[4]),
    .sum_trace   (tile_sum_trace[4]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[0]),
    .mbist_done  (tile_mbist_done[4]),
    .mbist_fail  (tile_mbist_fail[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*TileChains +: TileChains]),
    .scan_out    (scan_out[4*TileChains +: TileChains])
  );

  cvu_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_reset_n[1]),
    .tile_id     (3'd5),
    .bc_valid    (broadcast_valid[1]),
    .bc_data     (broadcast_data[1]),
    .bc_last     (broadcast_last[1]),
    .ctl_sweep   (column_sweep[1]),
    .ctl_clear   (column_clear[1]),
    .ctl_k       (column_k[1]),
    .snap_req    (north_request[1]),
    .snap_row    (request_row[1]),
    .snap_col    (request_group[1]),
    .snap_valid  (tile_snap_valid[5]),
    .snap_data   (tile_snap_data[5]),
    .sum_valid   (tile_sum_valid[5]),
    .sum_dev     (tile_sum_dev[5]),
    .sum_off     (tile_sum_off[5]),
    .sum_trace   (tile_sum_trace[5]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[1]),
    .mbist_done  (tile_mbist_done[5]),
    .mbist_fail  (tile_mbist_fail[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*TileChains +: TileChains]),
    .scan_out    (scan_out[5*TileChains +: TileChains])
  );

  cvu_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_reset_n[2]),
    .tile_id     (3'd6),
    .bc_valid    (broadcast_valid[2]),
    .bc_data     (broadcast_data[2]),
    .bc_last     (broadcast_last[2]),
    .ctl_sweep   (column_sweep[2]),
    .ctl_clear   (column_clear[2]),
    .ctl_k       (column_k[2]),
    .snap_req    (north_request[2]),
    .snap_row    (request_row[2]),
    .snap_col    (request_group[2]),
    .snap_valid  (tile_snap_valid[6]),
    .snap_data   (tile_snap_data[6]),
    .sum_valid   (tile_sum_valid[6]),
    .sum_dev     (tile_sum_dev[6]),
    .sum_off     (tile_sum_off[6]),
    .sum_trace   (tile_sum_trace[6]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[2]),
    .mbist_done  (tile_mbist_done[6]),
    .mbist_fail  (tile_mbist_fail[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*TileChains +: TileChains]),
    .scan_out    (scan_out[6*TileChains +: TileChains])
  );

  cvu_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_reset_n[3]),
    .tile_id     (3'd7),
    .bc_valid    (broadcast_valid[3]),
    .bc_data     (broadcast_data[3]),
    .bc_last     (broadcast_last[3]),
    .ctl_sweep   (column_sweep[3]),
    .ctl_clear   (column_clear[3]),
    .ctl_k       (column_k[3]),
    .snap_req    (north_request[3]),
    .snap_row    (request_row[3]),
    .snap_col    (request_group[3]),
    .snap_valid  (tile_snap_valid[7]),
    .snap_data   (tile_snap_data[7]),
    .sum_valid   (tile_sum_valid[7]),
    .sum_dev     (tile_sum_dev[7]),
    .sum_off     (tile_sum_off[7]),
    .sum_trace   (tile_sum_trace[7]),
    .mbist_mode  (mbist_mode),
    .mbist_start (column_mbist_start[3]),
    .mbist_done  (tile_mbist_done[7]),
    .mbist_fail  (tile_mbist_fail[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*TileChains +: TileChains]),
    .scan_out    (scan_out[7*TileChains +: TileChains])
  );

endmodule
