// Tick control: tracks the two x buffer banks, clears the covariance memories
// after a core reset and decides when a sweep or a snapshot starts. A bank is
// in use from its last good beat until the sums of its sweep come back, and a
// sweep starts when a bank has filled and the previous sweep has run its
// SweepCycles. A snapshot starts when no sweep or clear runs, ahead of a sweep
// that could start in the same cycle, and holds sweeps off until its reads
// have returned.
module cvu_tick_control
  import cvu_pkg::*;
  import cvu_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  crossing_hold,
  input  logic                  mbist_mode,

  // Ingress
  input  logic                  tick_accepted,
  input  logic                  tick_filled,
  output logic                  fill_bank_free,

  // Registers
  input  logic [ShiftBits-1:0]  ctrl_k,
  input  logic                  snapshot_request_toggle,

  // Tile control
  output logic                  sweep,
  output logic                  clear,
  output logic [ShiftBits-1:0]  k,

  // Reduction and divide
  input  logic                  sums_arrived,
  input  logic                  divide_done,
  output logic [ShiftBits-1:0]  divide_k,

  // Snapshot
  output logic                  snapshot_begin,
  output logic                  snapshot_pending,
  output logic                  delta_ready,
  input  logic                  snapshot_reads_done
);

  localparam int SweepCountBits = $clog2(SweepCycles);
  localparam int ClearCountBits = $clog2(TileClearCycles + 1);

  logic                         fill_bank;
  logic                         release_bank;
  logic                         sweep_bank;
  logic [1:0]                   in_use;
  logic [1:0]                   ready_banks;
  logic [FillDelay-1:0]         filled_delay;
  logic [ShiftBits-1:0]         bank_k [2];
  logic [SweepCountBits-1:0]    sweep_remaining;
  logic                         sweep_busy;
  logic                         clear_issued;
  logic [ClearCountBits-1:0]    clear_remaining;
  logic                         clear_busy;
  logic                         snapshot_request_seen;
  logic                         snapshot_request;
  logic                         snapshot_start;
  logic                         snapshot_active;
  logic                         sweep_start;
  logic                         bank_arrived;
  logic [1:0]                   pending_divides;

  // Snapshot request toggle from the AXI side, masked while either side is in reset
  always_ff @(posedge clk) begin
    snapshot_request_seen <= snapshot_request_toggle;
  end

  assign snapshot_request = (snapshot_request_toggle != snapshot_request_seen) && !crossing_hold;

  // Start decisions
  assign sweep_busy = (sweep_remaining != '0);
  assign clear_busy = !clear_issued || (clear_remaining != '0);
  assign snapshot_start = snapshot_pending && !sweep_busy && !clear_busy && !snapshot_active;
  assign snapshot_begin = snapshot_start;
  assign sweep_start = (ready_banks != 2'd0) && !sweep_busy && !clear_busy && !snapshot_active && !snapshot_pending;

  // Bank bookkeeping. A tick that completes in this cycle moves the fill to
  // the other bank, so in_ready looks at that one.
  assign fill_bank_free = tick_accepted ? !in_use[!fill_bank] : !in_use[fill_bank];
  assign bank_arrived = filled_delay[FillDelay-1];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_bank <= 1'b0;
      release_bank <= 1'b0;
      sweep_bank <= 1'b0;
      in_use <= 2'b00;
      ready_banks <= 2'd0;
      filled_delay <= '0;
    end else begin
      filled_delay <= {filled_delay[FillDelay-2:0], tick_filled};
      if (tick_accepted) begin
        fill_bank <= !fill_bank;
      end
      if (sweep_start) begin
        sweep_bank <= !sweep_bank;
      end
      if (sums_arrived) begin
        release_bank <= !release_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (tick_accepted && (fill_bank == 1'(bank))) begin
          in_use[bank] <= 1'b1;
        end else if (sums_arrived && (release_bank == 1'(bank))) begin
          in_use[bank] <= 1'b0;
        end
      end
      if (bank_arrived && !sweep_start) begin
        ready_banks <= ready_banks + 2'd1;
      end else if (!bank_arrived && sweep_start) begin
        ready_banks <= ready_banks - 2'd1;
      end
    end
  end

  // Sweep timing and k
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sweep <= 1'b0;
      sweep_remaining <= '0;
      k <= '0;
    end else begin
      sweep <= sweep_start;
      if (sweep_start) begin
        sweep_remaining <= SweepCountBits'(SweepCycles - 1);
        k <= ctrl_k;
      end else if (sweep_busy) begin
        sweep_remaining <= sweep_remaining - 1'b1;
      end
    end
  end

  // Each bank keeps the k of its sweep until the sums come back
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      bank_k[sweep_bank] <= ctrl_k;
    end
    if (sums_arrived) begin
      divide_k <= bank_k[release_bank];
    end
  end

  // Clear after each core reset, outside BIST mode
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear <= 1'b0;
      clear_issued <= 1'b0;
      clear_remaining <= '0;
    end else begin
      clear <= !clear_issued && !mbist_mode;
      if (!clear_issued && !mbist_mode) begin
        clear_issued <= 1'b1;
        clear_remaining <= ClearCountBits'(TileClearCycles);
      end else if (clear_remaining != '0) begin
        clear_remaining <= clear_remaining - 1'b1;
      end
    end
  end

  // Snapshot state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      snapshot_pending <= 1'b0;
      snapshot_active <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_pending <= 1'b0;
      end else if (snapshot_request) begin
        snapshot_pending <= 1'b1;
      end
      if (snapshot_start) begin
        snapshot_active <= 1'b1;
      end else if (snapshot_reads_done) begin
        snapshot_active <= 1'b0;
      end
    end
  end

  // Divides still owed, so that read credits wait for this tick's delta
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending_divides <= 2'd0;
    end else if (sweep_start && !divide_done) begin
      pending_divides <= pending_divides + 2'd1;
    end else if (!sweep_start && divide_done) begin
      pending_divides <= pending_divides - 2'd1;
    end
  end

  assign delta_ready = (pending_divides == 2'd0);

endmodule
