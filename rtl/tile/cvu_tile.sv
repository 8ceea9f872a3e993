// The tile holds rows 16t to 16t+15 of the covariance matrix, where t is
// tile_id. It buffers each tick's returns in two banks, and a sweep then reads
// one bank while four lanes update one row and four neighbouring columns a
// cycle in their own memories. It also sums the lanes' squares and the
// diagonal for the top, serves snapshot reads and clears, and runs the BIST.
module cvu_tile
  import cvu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,

  // Broadcast returns
  input  logic                bc_valid,
  input  logic [WordBits-1:0] bc_data,
  input  logic                bc_last,

  // Sweep and clear
  input  logic                 ctl_sweep,
  input  logic                 ctl_clear,
  input  logic [ShiftBits-1:0] ctl_k,

  // Snapshot reads
  input  logic                  snap_req,
  input  logic [3:0]            snap_row,
  input  logic [4:0]            snap_col,
  output logic                  snap_valid,
  output logic [Lanes*EntryBits-1:0] snap_data,

  // Sums of a sweep
  output logic                 sum_valid,
  output logic [SumBits-1:0]   sum_dev,
  output logic [SumBits-1:0]   sum_off,
  output logic [TraceBits-1:0] sum_trace,

  // Memory BIST
  input  logic                     mbist_mode,
  input  logic                     mbist_start,
  output logic                     mbist_done,
  output logic [MacrosPerTile-1:0] mbist_fail,

  // Scan, stitched in the layout
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TileChains-1:0] scan_in,
  output logic [TileChains-1:0] scan_out
);

  localparam logic [8:0] LastEntry = 9'(SweepCycles - 1);
  localparam int SumHalf = SumBits / 2;
  localparam int TraceHalf = TraceBits / 2;

  assign scan_out = '0;

  // Input registers
  logic                 reset_n;
  logic [2:0]           tile_number;
  logic                 bc_valid_q;
  logic [WordBits-1:0]  bc_data_q;
  logic                 bc_last_q;
  logic                 ctl_sweep_q;
  logic                 ctl_clear_q;
  logic [ShiftBits-1:0] ctl_k_q;
  logic                 snap_req_q;
  logic [3:0]           snap_row_q;
  logic [4:0]           snap_col_q;
  logic                 mbist_start_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid_q <= 1'b0;
      ctl_sweep_q <= 1'b0;
      ctl_clear_q <= 1'b0;
      snap_req_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      ctl_sweep_q <= ctl_sweep;
      ctl_clear_q <= ctl_clear;
      snap_req_q <= snap_req;
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
    bc_data_q <= bc_data;
    bc_last_q <= bc_last;
    ctl_k_q <= ctl_k;
    snap_row_q <= snap_row;
    snap_col_q <= snap_col;
  end

  // mbist_mode is static and goes to the collars unregistered, so that case
  // analysis on the pin reaches the collar muxes

  // Return buffer fill, word w of a tick at address {bank, w}
  logic       write_bank;
  logic [4:0] write_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
      write_count <= 5'd0;
    end else if (bc_valid_q) begin
      // bc_last before word 31 abandons the partial tick and keeps the bank
      if (bc_last_q && (write_count == 5'd31)) begin
        write_bank <= !write_bank;
        write_count <= 5'd0;
      end else if (bc_last_q) begin
        write_count <= 5'd0;
      end else begin
        write_count <= write_count + 5'd1;
      end
    end
  end

  // Own returns x_i, one set for each bank
  logic [ReturnBits-1:0] row_returns [2][TileRows];
  logic                  own_word;

  assign own_word = write_count[4:2] == tile_number;

  always_ff @(posedge clk) begin
    if (bc_valid_q && own_word) begin
      for (int e = 0; e < 4; e++) begin
        row_returns[write_bank][{write_count[1:0], 2'(e)}] <= bc_data_q[ReturnBits*e +: ReturnBits];
      end
    end
  end

  // Bank of the next sweep
  // Both banks can be full before a sweep starts (after the clear, or during a
  // snapshot), so sweeps take the banks in fill order rather than the newest.
  logic next_sweep_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_sweep_bank <= 1'b0;
    end else if (ctl_sweep_q) begin
      next_sweep_bank <= !next_sweep_bank;
    end
  end

  // Sweep counter, entry n is row n / 32 and column group n mod 32
  logic                 sweep_active;
  logic [8:0]           sweep_count;
  logic                 sweep_bank;
  logic [ShiftBits-1:0] sweep_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
    end else if (ctl_sweep_q) begin
      sweep_active <= 1'b1;
    end else if (sweep_count == LastEntry) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_sweep_q) begin
      sweep_count <= 9'd0;
      sweep_bank <= next_sweep_bank;
      sweep_shift <= ctl_k_q;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // Issue, two cycles after the return buffer read so that p meets C
  logic                 issue_active;
  logic [8:0]           issue_count;
  logic                 issue_bank;
  logic [ShiftBits-1:0] issue_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
    end else begin
      issue_active <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    issue_count <= sweep_count;
    issue_bank <= sweep_bank;
    issue_shift <= sweep_shift;
  end

  // Requests to the lanes, a sweep entry or else a snapshot read
  logic             request_valid;
  logic [3:0]       request_row;
  logic [4:0]       request_group;
  logic [6:0]       request_word;
  logic [6:0]       global_row;
  logic [Lanes-1:0] request_diagonal;

  assign request_valid = issue_active || snap_req_q;
  assign request_row = issue_active ? issue_count[8:5] : snap_row_q;
  assign request_group = issue_active ? issue_count[4:0] : snap_col_q;

  // Entry (i, 4g + l) is in lane l, memory g[2], word {i, g[4:3], g[1]} and
  // half g[0]. The entry read in the cycle of a write is five groups on, in
  // another word of the row or in the next row, so a word is never read while
  // it is written. The two halves of a word are written in consecutive cycles.
  assign request_word = {request_row, request_group[4:3], request_group[1]};

  // Global i == j where 16t + i = 4g + l
  assign global_row = {tile_number, request_row};

  always_comb begin
    for (int l = 0; l < Lanes; l++) begin
      request_diagonal[l] = (request_group == global_row[6:2]) && (global_row[1:0] == 2'(l));
    end
  end

  // Operand registers, loaded with the lanes' request registers
  logic [ReturnBits-1:0] row_return;
  logic [WordBits-1:0]   column_returns;
  logic [63:0]           xmem_read_data;

  always_ff @(posedge clk) begin
    row_return <= row_returns[issue_bank][issue_count[8:5]];
    column_returns <= xmem_read_data;
  end

  // Clear, 128 words of every covariance memory
  logic       clear_active;
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b0;
    end else if (ctl_clear_q) begin
      clear_active <= 1'b1;
    end else if (clear_count == 7'd127) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_clear_q) begin
      clear_count <= 7'd0;
    end else if (clear_active) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  // Lanes
  logic [CMacros-1:0]                cmem_core_read_enable;
  logic [CMacros-1:0][6:0]           cmem_core_read_address;
  logic [CMacros-1:0]                cmem_core_write_enable;
  logic [CMacros-1:0][6:0]           cmem_core_write_address;
  logic [CMacros-1:0][63:0]          cmem_core_write_data;
  logic [CMacros-1:0][63:0]          cmem_core_write_mask;
  logic [CMacros-1:0][63:0]          cmem_read_data;
  logic [Lanes-1:0][EntryBits-1:0]   lane_entry;
  logic [Lanes-1:0][31:0]            lane_deviation;
  logic [Lanes-1:0][31:0]            lane_offdiagonal;
  logic [Lanes-1:0][EntryBits-1:0]   lane_trace;

  for (genvar lane = 0; lane < Lanes; lane++) begin : gen_lane
    logic [6:0]  read_address;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    cvu_lane #(
      .Lane (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (reset_n),
      .issue_valid        (request_valid),
      .issue_update       (issue_active),
      .issue_word         (request_word),
      .issue_macro        (request_group[2]),
      .issue_half         (request_group[0]),
      .issue_diagonal     (issue_active && request_diagonal[lane]),
      .issue_shift        (issue_shift),
      .clear_valid        (clear_active),
      .clear_word         (clear_count),
      .row_return         (row_return),
      .column_return      (column_returns[ReturnBits*lane +: ReturnBits]),
      .ram_read_enable    (cmem_core_read_enable[2*lane +: 2]),
      .ram_read_address   (read_address),
      .ram_read_data      (cmem_read_data[2*lane +: 2]),
      .ram_write_enable   (cmem_core_write_enable[2*lane +: 2]),
      .ram_write_address  (write_address),
      .ram_write_data     (write_data),
      .ram_write_mask     (write_mask),
      .read_entry         (lane_entry[lane]),
      .deviation_square   (lane_deviation[lane]),
      .offdiagonal_square (lane_offdiagonal[lane]),
      .trace_term         (lane_trace[lane])
    );

    for (genvar memory = 2 * lane; memory < 2 * lane + 2; memory++) begin : gen_memory
      assign cmem_core_read_address[memory] = read_address;
      assign cmem_core_write_address[memory] = write_address;
      assign cmem_core_write_data[memory] = write_data;
      assign cmem_core_write_mask[memory] = write_mask;
    end
  end

  // Flags of the sweep's first and last entries, from the lanes' stage 0 on
  logic [9:0]  first_flags;
  logic [11:0] last_flags;
  logic [2:0]  snap_flags;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_flags <= '0;
      last_flags <= '0;
      snap_flags <= '0;
    end else begin
      first_flags <= {first_flags[8:0], issue_active && (issue_count == 9'd0)};
      last_flags <= {last_flags[10:0], issue_active && (issue_count == LastEntry)};
      snap_flags <= {snap_flags[1:0], !issue_active && snap_req_q};
    end
  end

  // Pair and total sums of the lanes' squares
  logic [1:0][32:0] deviation_pairs;
  logic [1:0][32:0] offdiagonal_pairs;
  logic [33:0]      deviation_total;
  logic [33:0]      offdiagonal_total;

  always_ff @(posedge clk) begin
    deviation_pairs[0] <= {1'b0, lane_deviation[0]} + {1'b0, lane_deviation[1]};
    deviation_pairs[1] <= {1'b0, lane_deviation[2]} + {1'b0, lane_deviation[3]};
    offdiagonal_pairs[0] <= {1'b0, lane_offdiagonal[0]} + {1'b0, lane_offdiagonal[1]};
    offdiagonal_pairs[1] <= {1'b0, lane_offdiagonal[2]} + {1'b0, lane_offdiagonal[3]};
    deviation_total <= {1'b0, deviation_pairs[0]} + {1'b0, deviation_pairs[1]};
    offdiagonal_total <= {1'b0, offdiagonal_pairs[0]} + {1'b0, offdiagonal_pairs[1]};
  end

  // Accumulators in two halves, restarted by the first entry. The carry of
  // the lower half goes into the upper half one cycle later. It is cleared by
  // reset and not taken on a first term, so nothing of an earlier sweep is
  // added in.
  logic [SumHalf-1:0]   deviation_lower;
  logic [SumHalf-1:0]   deviation_upper;
  logic                 deviation_carry;
  logic [SumHalf-1:0]   offdiagonal_lower;
  logic [SumHalf-1:0]   offdiagonal_upper;
  logic                 offdiagonal_carry;
  logic [SumBits-1:0]   deviation_term;
  logic [SumBits-1:0]   offdiagonal_term;
  logic [SumHalf:0]     deviation_lower_sum;
  logic [SumHalf:0]     offdiagonal_lower_sum;

  assign deviation_term = SumBits'(deviation_total);
  assign offdiagonal_term = SumBits'(offdiagonal_total);
  assign deviation_lower_sum = {1'b0, deviation_lower} + {1'b0, deviation_term[SumHalf-1:0]};
  assign offdiagonal_lower_sum = {1'b0, offdiagonal_lower} + {1'b0, offdiagonal_term[SumHalf-1:0]};

  always_ff @(posedge clk) begin
    if (first_flags[8]) begin
      deviation_lower <= deviation_term[SumHalf-1:0];
      deviation_upper <= deviation_term[SumBits-1:SumHalf];
    end else begin
      deviation_lower <= deviation_lower_sum[SumHalf-1:0];
      deviation_upper <= deviation_upper + deviation_term[SumBits-1:SumHalf] + SumHalf'(deviation_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (first_flags[9]) begin
      offdiagonal_lower <= offdiagonal_term[SumHalf-1:0];
      offdiagonal_upper <= offdiagonal_term[SumBits-1:SumHalf];
    end else begin
      offdiagonal_lower <= offdiagonal_lower_sum[SumHalf-1:0];
      offdiagonal_upper <= offdiagonal_upper + offdiagonal_term[SumBits-1:SumHalf] + SumHalf'(offdiagonal_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deviation_carry <= 1'b0;
      offdiagonal_carry <= 1'b0;
    end else begin
      deviation_carry <= !first_flags[8] && deviation_lower_sum[SumHalf];
      offdiagonal_carry <= !first_flags[9] && offdiagonal_lower_sum[SumHalf];
    end
  end

  // Trace, one lane at most holds a diagonal entry in a cycle
  logic [EntryBits-1:0] trace_term;
  logic [TraceBits-1:0] trace_wide;
  logic [TraceHalf-1:0] trace_lower;
  logic [TraceHalf-1:0] trace_upper;
  logic                 trace_carry;
  logic [TraceHalf:0]   trace_lower_sum;

  always_ff @(posedge clk) begin
    trace_term <= lane_trace[0] | lane_trace[1] | lane_trace[2] | lane_trace[3];
  end

  assign trace_wide = TraceBits'(signed'(trace_term));
  assign trace_lower_sum = {1'b0, trace_lower} + {1'b0, trace_wide[TraceHalf-1:0]};

  always_ff @(posedge clk) begin
    if (first_flags[7]) begin
      trace_lower <= trace_wide[TraceHalf-1:0];
      trace_upper <= trace_wide[TraceBits-1:TraceHalf];
    end else begin
      trace_lower <= trace_lower_sum[TraceHalf-1:0];
      trace_upper <= trace_upper + trace_wide[TraceBits-1:TraceHalf] + TraceHalf'(trace_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trace_carry <= 1'b0;
    end else begin
      trace_carry <= !first_flags[7] && trace_lower_sum[TraceHalf];
    end
  end

  // Sum outputs. Each register takes its sum in the cycle after the sum's last
  // add, while the accumulator may already take the next sweep's first term,
  // so the last carry is added here. The trace is final one cycle before the
  // deviation and two before the off-diagonal sum, and sum_valid follows the
  // off-diagonal sum by one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_dev <= '0;
      sum_off <= '0;
      sum_trace <= '0;
    end else begin
      sum_valid <= last_flags[11];
      if (last_flags[9]) begin
        sum_dev <= {deviation_upper + SumHalf'(deviation_carry), deviation_lower};
      end
      if (last_flags[10]) begin
        sum_off <= {offdiagonal_upper + SumHalf'(offdiagonal_carry), offdiagonal_lower};
      end
      if (last_flags[8]) begin
        sum_trace <= {trace_upper + TraceHalf'(trace_carry), trace_lower};
      end
    end
  end

  // Snapshot outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snap_valid <= 1'b0;
      snap_data <= '0;
    end else begin
      snap_valid <= snap_flags[2];
      if (snap_flags[2]) begin
        snap_data <= lane_entry;
      end
    end
  end

  // March engine
  logic       bist_clear;
  logic       bist_read;
  logic       bist_write;
  logic [6:0] bist_address;
  logic [3:0] bist_data_code;
  logic [1:0] bist_mask_code;
  logic       bist_done;
  logic [MacrosPerTile-1:0] bist_fail;

  cvu_mbist_engine u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (mbist_start_q && mbist_mode),
    .bist_clear     (bist_clear),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data_code (bist_data_code),
    .bist_mask_code (bist_mask_code),
    .done           (bist_done)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // Covariance memory collars
  logic [CMacros-1:0]       cmem_read_enable;
  logic [CMacros-1:0][6:0]  cmem_read_address;
  logic [CMacros-1:0]       cmem_write_enable;
  logic [CMacros-1:0][6:0]  cmem_write_address;
  logic [CMacros-1:0][63:0] cmem_write_data;
  logic [CMacros-1:0][63:0] cmem_write_mask;

  for (genvar memory = 0; memory < CMacros; memory++) begin : gen_cmem_collar
    cvu_mbist_collar #(
      .AddressBits (7)
    ) u_collar (
      .clk                (clk),
      .rst_n              (reset_n),
      .mbist_mode         (mbist_mode),
      .core_read_enable   (cmem_core_read_enable[memory]),
      .core_read_address  (cmem_core_read_address[memory]),
      .core_write_enable  (cmem_core_write_enable[memory]),
      .core_write_address (cmem_core_write_address[memory]),
      .core_write_data    (cmem_core_write_data[memory]),
      .core_write_mask    (cmem_core_write_mask[memory]),
      .bist_clear         (bist_clear),
      .bist_read          (bist_read),
      .bist_write         (bist_write),
      .bist_address       (bist_address),
      .bist_data_code     (bist_data_code),
      .bist_mask_code     (bist_mask_code),
      .bist_fail          (bist_fail[memory]),
      .ram_read_enable    (cmem_read_enable[memory]),
      .ram_read_address   (cmem_read_address[memory]),
      .ram_read_data      (cmem_read_data[memory]),
      .ram_write_enable   (cmem_write_enable[memory]),
      .ram_write_address  (cmem_write_address[memory]),
      .ram_write_data     (cmem_write_data[memory]),
      .ram_write_mask     (cmem_write_mask[memory])
    );
  end

  // Covariance memories, named one by one for the floorplan
  cvu_ram_128x64 u_cmem0 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[0]),
    .read_address  (cmem_read_address[0]),
    .read_data     (cmem_read_data[0]),
    .write_enable  (cmem_write_enable[0]),
    .write_address (cmem_write_address[0]),
    .write_data    (cmem_write_data[0]),
    .write_mask    (cmem_write_mask[0])
  );

  cvu_ram_128x64 u_cmem1 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[1]),
    .read_address  (cmem_read_address[1]),
    .read_data     (cmem_read_data[1]),
    .write_enable  (cmem_write_enable[1]),
    .write_address (cmem_write_address[1]),
    .write_data    (cmem_write_data[1]),
    .write_mask    (cmem_write_mask[1])
  );

  cvu_ram_128x64 u_cmem2 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[2]),
    .read_address  (cmem_read_address[2]),
    .read_data     (cmem_read_data[2]),
    .write_enable  (cmem_write_enable[2]),
    .write_address (cmem_write_address[2]),
    .write_data    (cmem_write_data[2]),
    .write_mask    (cmem_write_mask[2])
  );

  cvu_ram_128x64 u_cmem3 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[3]),
    .read_address  (cmem_read_address[3]),
    .read_data     (cmem_read_data[3]),
    .write_enable  (cmem_write_enable[3]),
    .write_address (cmem_write_address[3]),
    .write_data    (cmem_write_data[3]),
    .write_mask    (cmem_write_mask[3])
  );

  cvu_ram_128x64 u_cmem4 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[4]),
    .read_address  (cmem_read_address[4]),
    .read_data     (cmem_read_data[4]),
    .write_enable  (cmem_write_enable[4]),
    .write_address (cmem_write_address[4]),
    .write_data    (cmem_write_data[4]),
    .write_mask    (cmem_write_mask[4])
  );

  cvu_ram_128x64 u_cmem5 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[5]),
    .read_address  (cmem_read_address[5]),
    .read_data     (cmem_read_data[5]),
    .write_enable  (cmem_write_enable[5]),
    .write_address (cmem_write_address[5]),
    .write_data    (cmem_write_data[5]),
    .write_mask    (cmem_write_mask[5])
  );

  cvu_ram_128x64 u_cmem6 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[6]),
    .read_address  (cmem_read_address[6]),
    .read_data     (cmem_read_data[6]),
    .write_enable  (cmem_write_enable[6]),
    .write_address (cmem_write_address[6]),
    .write_data    (cmem_write_data[6]),
    .write_mask    (cmem_write_mask[6])
  );

  cvu_ram_128x64 u_cmem7 (
    .clk           (clk),
    .read_enable   (cmem_read_enable[7]),
    .read_address  (cmem_read_address[7]),
    .read_data     (cmem_read_data[7]),
    .write_enable  (cmem_write_enable[7]),
    .write_address (cmem_write_address[7]),
    .write_data    (cmem_write_data[7]),
    .write_mask    (cmem_write_mask[7])
  );

  // Return buffer, written from the broadcast and read by the sweep
  logic        xmem_read_enable;
  logic [5:0]  xmem_read_address;
  logic        xmem_write_enable;
  logic [5:0]  xmem_write_address;
  logic [63:0] xmem_write_data;
  logic [63:0] xmem_write_mask;

  cvu_mbist_collar #(
    .AddressBits (6)
  ) u_xmem_collar (
    .clk                (clk),
    .rst_n              (reset_n),
    .mbist_mode         (mbist_mode),
    .core_read_enable   (sweep_active),
    .core_read_address  ({sweep_bank, sweep_count[4:0]}),
    .core_write_enable  (bc_valid_q),
    .core_write_address ({write_bank, write_count}),
    .core_write_data    (bc_data_q),
    .core_write_mask    ({64{1'b1}}),
    .bist_clear         (bist_clear),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data_code     (bist_data_code),
    .bist_mask_code     (bist_mask_code),
    .bist_fail          (bist_fail[CMacros]),
    .ram_read_enable    (xmem_read_enable),
    .ram_read_address   (xmem_read_address),
    .ram_read_data      (xmem_read_data),
    .ram_write_enable   (xmem_write_enable),
    .ram_write_address  (xmem_write_address),
    .ram_write_data     (xmem_write_data),
    .ram_write_mask     (xmem_write_mask)
  );

  cvu_ram_64x64 u_xmem (
    .clk           (clk),
    .read_enable   (xmem_read_enable),
    .read_address  (xmem_read_address),
    .read_data     (xmem_read_data),
    .write_enable  (xmem_write_enable),
    .write_address (xmem_write_address),
    .write_data    (xmem_write_data),
    .write_mask    (xmem_write_mask)
  );

endmodule
