// Signed 16-bit squarer in two register stages, a drop-in for cvu_multiplier
// with both inputs tied together. Each cross product a_i a_j (i < j) occurs
// twice in a square, so it is taken once at twice the weight, and a_i a_i is
// a_i. That leaves 137 terms, which a Dadda tree of 78 full adders and 27 half
// adders reduces in four levels to a sum row and a carry row. Stage 2 adds the
// two rows.
module cvu_squarer (
  input  logic               clk,
  input  logic signed [15:0] operand,
  output logic signed [31:0] square
);

  // A 16-bit square is at most 2^30, so the terms only fill columns 0 to 30
  localparam int Columns = 31;
  localparam int Depth = 9;
  localparam int Levels = 4;
  localparam int Targets [Levels] = '{6, 4, 3, 2};

  function automatic logic [1:0][Columns-1:0] carry_save_square(input logic [15:0] a);
    logic [Columns-1:0][Depth-1:0] terms;
    logic [Columns-1:0][Depth-1:0] next;
    int height [Columns];
    int next_height [Columns];
    int excess;
    int full;
    int half;
    int used;
    int weight;
    logic x, y, z;

    terms = '0;
    for (int column = 0; column < Columns; column++) begin
      height[column] = 0;
    end

    // Squares of single bits and cross products, each once at twice its
    // weight. a_1 and a_0 a_1 in column 2 are replaced by their sum, a_1 & !a_0
    // there and a_0 a_1 in column 3, so columns 0 to 2 end with one term each
    // and columns 3 to 30 with exactly two.
    for (int i = 0; i < 16; i++) begin
      if (i != 1) begin
        terms[2*i][height[2*i]] = a[i];
        height[2*i]++;
      end
    end
    terms[2][height[2]] = a[1] && !a[0];
    height[2]++;

    for (int i = 0; i < 15; i++) begin
      for (int j = i + 1; j < 15; j++) begin
        weight = (i == 0 && j == 1) ? 3 : i + j + 1;
        terms[weight][height[weight]] = a[i] && a[j];
        height[weight]++;
      end
    end

    // The cross products with the sign bit have negative weight. Each is
    // inverted, which adds 2^31 - 2^16 in all, and that is taken back by
    // adding 2^16, the same modulo 2^31. With the inverted a_0 a_15 in column
    // 16, the constant becomes a_0 a_15 there and its inverse in column 17.
    for (int i = 1; i < 15; i++) begin
      terms[i+16][height[i+16]] = !(a[i] && a[15]);
      height[i+16]++;
    end
    terms[16][height[16]] = a[0] && a[15];
    height[16]++;
    terms[17][height[17]] = !(a[0] && a[15]);
    height[17]++;

    // Dadda levels
    for (int level = 0; level < Levels; level++) begin
      next = '0;
      for (int column = 0; column < Columns; column++) begin
        next_height[column] = 0;
      end

      for (int column = 0; column < Columns; column++) begin
        excess = height[column] + next_height[column] - Targets[level];
        full = (excess > 0) ? excess / 2 : 0;
        half = (excess > 0) ? excess % 2 : 0;
        used = 0;

        for (int adder = 0; adder < Depth / 3; adder++) begin
          if (adder < full) begin
            x = terms[column][used];
            y = terms[column][used+1];
            z = terms[column][used+2];
            used += 3;
            next[column][next_height[column]] = x ^ y ^ z;
            next_height[column]++;
            if (column + 1 < Columns) begin
              next[column+1][next_height[column+1]] = (x && y) || (x && z) || (y && z);
              next_height[column+1]++;
            end
          end
        end

        if (half > 0) begin
          x = terms[column][used];
          y = terms[column][used+1];
          used += 2;
          next[column][next_height[column]] = x ^ y;
          next_height[column]++;
          if (column + 1 < Columns) begin
            next[column+1][next_height[column+1]] = x && y;
            next_height[column+1]++;
          end
        end

        for (int row = 0; row < Depth; row++) begin
          if (row >= used && row < height[column]) begin
            next[column][next_height[column]] = terms[column][row];
            next_height[column]++;
          end
        end
      end

      terms = next;
      height = next_height;
    end

    for (int column = 0; column < Columns; column++) begin
      carry_save_square[0][column] = terms[column][0];
      carry_save_square[1][column] = terms[column][1];
    end
  endfunction

  logic [1:0][Columns-1:0] rows;

  assign rows = carry_save_square(operand);

  // Stage 1 registers: bits 0 and 2 of the square, and the two rows from
  // column 3 up. Bit 1 of a square is always 0.
  logic [1:0]  low_row;
  logic [30:3] sum_row;
  logic [30:3] carry_row;

  always_ff @(posedge clk) begin
    low_row <= {rows[0][2], rows[0][0]};
    sum_row <= rows[0][30:3];
    carry_row <= rows[1][30:3];
  end

  // Stage 2: one carry-propagate add
  logic [1:0]  low_square;
  logic [30:3] high_square;

  always_ff @(posedge clk) begin
    low_square <= low_row;
    high_square <= sum_row + carry_row;
  end

  assign square = {1'b0, high_square, low_square[1], 1'b0, low_square[0]};

endmodule
