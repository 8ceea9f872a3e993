// One lane of the snapshot scaler, ((32768 - delta) * C + addend) >>> 15, with
// the product as two 32 x 8 products in one register stage, their sum in the
// next, and the sum with the addend (the diagonal term or the rounding
// constant) in the third
module cvu_scaler
  import cvu_pkg::*;
(
  input  logic                  clk,
  input  logic [EntryBits-1:0]  entry,
  input  logic                  diagonal,
  input  logic [DeltaBits-1:0]  factor,
  input  logic [48:0]           diagonal_term,
  output logic [EntryBits-1:0]  scaled
);

  localparam int TotalBits = 49;
  localparam int SliceBits = DeltaBits / 2;
  localparam int PartialBits = EntryBits + SliceBits;

  logic [DeltaBits-1:0]           local_factor;
  logic signed [PartialBits-1:0]  low_product;
  logic signed [PartialBits-1:0]  high_product;
  logic                           partial_diagonal;
  logic signed [TotalBits-1:0]    product;
  logic                           product_diagonal;
  logic signed [TotalBits-1:0]    addend;
  logic signed [TotalBits-1:0]    total;

  // Each lane keeps its own copy of the factor, which changes only between
  // snapshots, so that one register does not drive all four lanes
  always_ff @(posedge clk) begin
    local_factor <= factor;
  end

  // Two 32 x 8 products
  always_ff @(posedge clk) begin
    low_product <= signed'(entry) * signed'({1'b0, local_factor[SliceBits-1:0]});
    high_product <= signed'(entry) * signed'({1'b0, local_factor[DeltaBits-1:SliceBits]});
    partial_diagonal <= diagonal;
  end

  // Their sum
  always_ff @(posedge clk) begin
    product <= TotalBits'(low_product) + (TotalBits'(high_product) <<< SliceBits);
    product_diagonal <= partial_diagonal;
  end

  // Sum with the addend
  assign addend = product_diagonal ? signed'(diagonal_term) : TotalBits'(16384);

  always_ff @(posedge clk) begin
    total <= product + addend;
  end

  assign scaled = total[EntryBits+14:15];

endmodule
