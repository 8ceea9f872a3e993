// Signed 16 x 16 multiplier in two register stages. Stage 1 forms the
// Baugh-Wooley partial products and reduces them in six levels of full adders
// to a sum row and a carry row, which are registered. Stage 2 adds the two
// rows. The reduction is written out as XOR and majority gates so that every
// carry-propagate add stays behind the row registers.
module cvu_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  // Rows at each level of the reduction, 17 down to 2
  localparam int Levels = 6;
  localparam int Height [Levels+1] = '{17, 12, 8, 6, 4, 3, 2};

  logic [31:0] rows [Levels+1][17];

  // Partial products. Products with exactly one sign bit are inverted, and
  // the constant row adds 2^16 + 2^31 to make up for the inversions.
  for (genvar i = 0; i < 16; i++) begin : gen_partial
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_bit
      if (bit_index < i || bit_index > i + 15) begin : gen_empty
        assign rows[0][i][bit_index] = 1'b0;
      end else if ((i == 15) != (bit_index - i == 15)) begin : gen_inverted
        assign rows[0][i][bit_index] = !(multiplicand[bit_index-i] && multiplier[i]);
      end else begin : gen_plain
        assign rows[0][i][bit_index] = multiplicand[bit_index-i] && multiplier[i];
      end
    end
  end

  assign rows[0][16] = 32'h8001_0000;

  // Carry-save levels, three rows into two; the rest pass down
  for (genvar level = 0; level < Levels; level++) begin : gen_level
    localparam int Groups = Height[level] / 3;

    for (genvar group = 0; group < Groups; group++) begin : gen_compress
      logic [31:0] a, b, c;

      assign a = rows[level][3*group];
      assign b = rows[level][3*group+1];
      assign c = rows[level][3*group+2];
      assign rows[level+1][2*group] = a ^ b ^ c;
      assign rows[level+1][2*group+1] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    end

    for (genvar row = 3 * Groups; row < Height[level]; row++) begin : gen_pass
      assign rows[level+1][row-Groups] = rows[level][row];
    end

    for (genvar row = Height[level+1]; row < 17; row++) begin : gen_unused
      assign rows[level+1][row] = '0;
    end
  end

  // Stage 1 registers: the sum row and the carry row, whose bit 0 is always 0
  logic [31:0] sum_row;
  logic [31:1] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= rows[Levels][0];
    carry_row <= rows[Levels][1][31:1];
  end

  // Stage 2: one carry-propagate add
  always_ff @(posedge clk) begin
    product <= sum_row + {carry_row, 1'b0};
  end

endmodule
