// Reduction of the tiles' sums. The row chains deliver the four tiles of each
// row on four consecutive cycles, so one adder per sum and row pair and one
// accumulator add them up in turn. The sums land in a register beside the
// adders first, as the snapshot beats do ahead of the scalers.
module cvu_sum_reduce
  import cvu_pkg::*;
  import cvu_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset_n,

  // East end of the row chains
  input  logic                      south_valid,
  input  logic [ChainBits-1:0]      south_sums,
  input  logic [ChainBits-1:0]      north_sums,

  // Totals of one tick
  output logic                      sums_arrived,
  output logic                      total_valid,
  output logic [SumBits-1:0]        total_dev,
  output logic [SumBits-1:0]        total_off,
  output logic [TraceBits+2:0]      total_trace
);

  localparam int TotalTraceBits = TraceBits + 3;

  logic                             landed_valid;
  logic [ChainBits-1:0]             landed_south;
  logic [ChainBits-1:0]             landed_north;
  logic                             pair_valid;
  logic [SumBits-1:0]               pair_dev;
  logic [SumBits-1:0]               pair_off;
  logic [TotalTraceBits-1:0]        pair_trace;
  logic [1:0]                       arrival_count;
  logic [1:0]                       pair_count;
  logic [SumBits-1:0]               south_dev;
  logic [SumBits-1:0]               south_off;
  logic [TraceBits-1:0]             south_trace;
  logic [SumBits-1:0]               north_dev;
  logic [SumBits-1:0]               north_off;
  logic [TraceBits-1:0]             north_trace;

  // Count arrivals so that the first one releases the bank at once
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      arrival_count <= '0;
    end else if (south_valid) begin
      arrival_count <= arrival_count + 2'd1;
    end
  end

  assign sums_arrived = south_valid && (arrival_count == 2'd0);

  // Landing register, which takes the chains' wire delay
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= south_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_south <= south_sums;
    landed_north <= north_sums;
  end

  assign {south_trace, south_off, south_dev} = landed_south;
  assign {north_trace, north_off, north_dev} = landed_north;

  // South plus north
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_dev <= south_dev + north_dev;
    pair_off <= south_off + north_off;
    pair_trace <= TotalTraceBits'(signed'(south_trace)) + TotalTraceBits'(signed'(north_trace));
  end

  // Accumulate four pairs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pair_count <= '0;
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid && (pair_count == 2'd3);
      if (pair_valid) begin
        pair_count <= pair_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_count == 2'd0) begin
        total_dev <= pair_dev;
        total_off <= pair_off;
        total_trace <= pair_trace;
      end else begin
        total_dev <= total_dev + pair_dev;
        total_off <= total_off + pair_off;
        total_trace <= total_trace + pair_trace;
      end
    end
  end

endmodule
