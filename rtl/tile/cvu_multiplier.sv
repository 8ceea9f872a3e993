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

  // One level of full adders: rows 3g to 3g+2 become a sum row and a carry
  // row, and the rows left over pass down
  function automatic logic [16:0][31:0] compress(input logic [16:0][31:0] rows, input int height);
    int groups;
    logic [31:0] a, b, c;
    groups = height / 3;
    compress = '0;
    for (int group = 0; group < 5; group++) begin
      if (group < groups) begin
        a = rows[3*group];
        b = rows[3*group+1];
        c = rows[3*group+2];
        compress[2*group] = a ^ b ^ c;
        compress[2*group+1] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
      end
    end
    for (int row = 0; row < 17; row++) begin
      if (row >= 3 * groups && row < height) begin
        compress[row-groups] = rows[row];
      end
    end
  endfunction

  // Partial products. Products with exactly one sign bit are inverted, and
  // the constant row adds 2^16 + 2^31 to make up for the inversions.
  logic [16:0][31:0] partial;

  for (genvar i = 0; i < 16; i++) begin : gen_partial
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_bit
      if (bit_index < i || bit_index > i + 15) begin : gen_empty
        assign partial[i][bit_index] = 1'b0;
      end else if ((i == 15) != (bit_index - i == 15)) begin : gen_inverted
        assign partial[i][bit_index] = !(multiplicand[bit_index-i] && multiplier[i]);
      end else begin : gen_plain
        assign partial[i][bit_index] = multiplicand[bit_index-i] && multiplier[i];
      end
    end
  end

  assign partial[16] = 32'h8001_0000;

  // Six levels, 17 rows down to 2
  logic [16:0][31:0] level1, level2, level3, level4, level5, level6;

  assign level1 = compress(partial, 17);
  assign level2 = compress(level1, 12);
  assign level3 = compress(level2, 8);
  assign level4 = compress(level3, 6);
  assign level5 = compress(level4, 4);
  assign level6 = compress(level5, 3);

  // Stage 1 registers: the sum row and the carry row, whose bit 0 is always 0
  logic [31:0] sum_row;
  logic [31:1] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= level6[0];
    carry_row <= level6[1][31:1];
  end

  // Stage 2: one carry-propagate add
  always_ff @(posedge clk) begin
    product <= sum_row + {carry_row, 1'b0};
  end

endmodule
