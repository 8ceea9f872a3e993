// Shrinkage intensity of one tick. The denominator (2^(k+1) - 1) * S_off is
// formed in two cycles, S_dev >= denominator (compared by halves in two more)
// clamps delta to 32768, which also covers S_off = 0, and otherwise a
// restoring divide gives the 15 quotient
// bits of (S_dev << 15) / denominator, one a cycle, most significant first.
// delta * mu for the scalers follows in two cycles, as two 32 x 8 products
// and then their sum, as in the scalers.
module cvu_delta_divide
  import cvu_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,

  // Totals of one tick
  input  logic                    total_valid,
  input  logic [SumBits-1:0]      total_dev,
  input  logic [SumBits-1:0]      total_off,
  input  logic [TraceBits+2:0]    total_trace,
  input  logic [ShiftBits-1:0]    divide_k,

  // Results of the last completed tick
  output logic                    divide_done,
  output logic [DeltaBits-1:0]    delta,
  output logic [EntryBits-1:0]    mu,
  output logic [DeltaBits-1:0]    factor,
  output logic [48:0]             diagonal_term,
  output logic [31:0]             tick_count
);

  localparam int QuotientBits = DeltaBits - 1;
  localparam int DenominatorBits = 64;
  localparam int RemainderBits = DenominatorBits + 1;
  localparam int ProductBits = 49;
  localparam int SliceBits = DeltaBits / 2;
  localparam int PartialBits = EntryBits + SliceBits;
  localparam logic [DeltaBits-1:0] DeltaOne = DeltaBits'(32768);

  typedef enum logic [3:0] {
    Idle,
    Shift,
    Subtract,
    Compare,
    Clamp,
    Divide,
    Product,
    Sum,
    Finish
  } phase_t;

  phase_t                         phase;
  logic [3:0]                     step;
  logic [SumBits-1:0]             dev;
  logic [SumBits-1:0]             off;
  logic [ShiftBits-1:0]           shift_k;
  logic [EntryBits-1:0]           next_mu;
  logic [DeltaBits-1:0]           next_delta;
  logic [DenominatorBits-2:0]     shifted_off;
  logic [DenominatorBits-1:0]     denominator;
  logic [DenominatorBits-1:0]     remainder;
  logic [RemainderBits-1:0]       doubled;
  logic [RemainderBits-1:0]       difference;
  logic                           quotient_bit;
  logic                           high_greater;
  logic                           high_equal;
  logic                           low_at_least;
  logic                           clamped;
  logic signed [PartialBits-1:0]  low_product;
  logic signed [PartialBits-1:0]  high_product;
  logic signed [ProductBits-1:0]  product;

  // Restoring divide step
  assign doubled = {remainder, 1'b0};
  assign difference = doubled - RemainderBits'(denominator);
  assign quotient_bit = !difference[RemainderBits-1];

  // Sequence
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= Idle;
      step <= '0;
      divide_done <= 1'b0;
    end else begin
      divide_done <= 1'b0;
      case (phase)
        Idle: begin
          if (total_valid) begin
            phase <= Shift;
          end
        end
        Shift: begin
          phase <= Subtract;
        end
        Subtract: begin
          phase <= Compare;
        end
        Compare: begin
          phase <= Clamp;
        end
        Clamp: begin
          step <= '0;
          phase <= Divide;
        end
        Divide: begin
          step <= step + 4'd1;
          if (clamped || (step == 4'(QuotientBits - 1))) begin
            phase <= Product;
          end
        end
        Product: begin
          phase <= Sum;
        end
        Sum: begin
          phase <= Finish;
        end
        Finish: begin
          phase <= Idle;
          divide_done <= 1'b1;
        end
        default: begin
          phase <= Idle;
        end
      endcase
    end
  end

  // Operands and denominator
  always_ff @(posedge clk) begin
    if ((phase == Idle) && total_valid) begin
      dev <= total_dev;
      off <= total_off;
      shift_k <= divide_k;
      next_mu <= total_trace[TraceBits+2:7];
    end
    if (phase == Shift) begin
      shifted_off <= (DenominatorBits-1)'(off) << shift_k;
    end
    if (phase == Subtract) begin
      denominator <= {shifted_off, 1'b0} - DenominatorBits'(off);
    end
  end

  // Clamp compare by halves
  // A 64-bit compare in one cycle missed the clock by 60 ps after routing.
  always_ff @(posedge clk) begin
    if (phase == Compare) begin
      high_greater <= (DenominatorBits'(dev) >> 32) > (denominator >> 32);
      high_equal <= (DenominatorBits'(dev) >> 32) == (denominator >> 32);
      low_at_least <= dev[31:0] >= denominator[31:0];
    end
  end

  // Quotient bits, or 32768 when clamped
  always_ff @(posedge clk) begin
    if (phase == Clamp) begin
      clamped <= high_greater || (high_equal && low_at_least);
      remainder <= DenominatorBits'(dev);
      next_delta <= '0;
    end else if (phase == Divide) begin
      if (clamped) begin
        next_delta <= DeltaOne;
      end else begin
        next_delta <= {next_delta[DeltaBits-2:0], quotient_bit};
        if (quotient_bit) begin
          remainder <= difference[DenominatorBits-1:0];
        end else begin
          remainder <= doubled[DenominatorBits-1:0];
        end
      end
    end
  end

  // delta * mu, two 32 x 8 products and then their sum
  always_ff @(posedge clk) begin
    if (phase == Product) begin
      low_product <= signed'(next_mu) * signed'({1'b0, next_delta[SliceBits-1:0]});
      high_product <= signed'(next_mu) * signed'({1'b0, next_delta[DeltaBits-1:SliceBits]});
    end
    if (phase == Sum) begin
      product <= ProductBits'(low_product) + (ProductBits'(high_product) <<< SliceBits);
    end
  end

  // Results, kept until the next tick completes
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      delta <= '0;
      mu <= '0;
      factor <= DeltaOne;
      diagonal_term <= ProductBits'(16384);
      tick_count <= '0;
    end else if (phase == Finish) begin
      mu <= next_mu;
      tick_count <= tick_count + 32'd1;
      delta <= next_delta;
      factor <= DeltaOne - next_delta;
      diagonal_term <= product + ProductBits'(16384);
    end
  end

endmodule
