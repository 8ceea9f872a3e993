// A lane updates the entries of its own columns, one a cycle, in a six-stage
// read-modify-write loop through its two memories (read address, registered
// read with half select, difference, shift with the dither carry, update,
// masked write). Beside the loop it squares the upper halves of the difference
// and of the new entry, and passes new diagonal entries on for the trace.
module cvu_lane
  import cvu_pkg::*;
#(
  parameter int Lane = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Read request
  input  logic                 issue_valid,
  input  logic                 issue_update,
  input  logic [6:0]           issue_word,
  input  logic                 issue_macro,
  input  logic                 issue_half,
  input  logic                 issue_diagonal,
  input  logic [ShiftBits-1:0] issue_shift,

  // Clear request
  input  logic       clear_valid,
  input  logic [6:0] clear_word,

  // Returns of the requested entry, from registers loaded with the request
  input  logic signed [ReturnBits-1:0] row_return,
  input  logic signed [ReturnBits-1:0] column_return,

  // Memories
  output logic [1:0]       ram_read_enable,
  output logic [6:0]       ram_read_address,
  input  logic [1:0][63:0] ram_read_data,
  output logic [1:0]       ram_write_enable,
  output logic [6:0]       ram_write_address,
  output logic [63:0]      ram_write_data,
  output logic [63:0]      ram_write_mask,

  // Results
  output logic [EntryBits-1:0] read_entry,
  output logic [31:0]          deviation_square,
  output logic [31:0]          offdiagonal_square,
  output logic [EntryBits-1:0] trace_term
);

  localparam logic [15:0] Seed = 16'hACE1 ^ 16'(Lane * 16'h1111);

  // Stage 0: read address
  logic                 stage0_update;
  logic [1:0]           stage0_read_enable;
  logic [6:0]           stage0_word;
  logic                 stage0_macro;
  logic                 stage0_half;
  logic                 stage0_diagonal;
  logic [ShiftBits-1:0] stage0_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_update <= 1'b0;
      stage0_read_enable <= 2'b00;
    end else begin
      stage0_update <= issue_valid && issue_update;
      stage0_read_enable <= {issue_valid && issue_macro, issue_valid && !issue_macro};
    end
  end

  always_ff @(posedge clk) begin
    stage0_word <= issue_word;
    stage0_macro <= issue_macro;
    stage0_half <= issue_half;
    stage0_diagonal <= issue_diagonal;
    stage0_shift <= issue_shift;
  end

  assign ram_read_enable = stage0_read_enable;
  assign ram_read_address = stage0_word;

  // Stage 1: memory read
  logic                 stage1_update;
  logic [6:0]           stage1_word;
  logic                 stage1_macro;
  logic                 stage1_half;
  logic                 stage1_diagonal;
  logic [ShiftBits-1:0] stage1_shift;
  logic [63:0]          read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_update <= 1'b0;
    end else begin
      stage1_update <= stage0_update;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word <= stage0_word;
    stage1_macro <= stage0_macro;
    stage1_half <= stage0_half;
    stage1_diagonal <= stage0_diagonal;
    stage1_shift <= stage0_shift;
  end

  assign read_word = ram_read_data[stage1_macro];

  // Stage 2: difference
  logic                 stage2_update;
  logic [6:0]           stage2_word;
  logic                 stage2_macro;
  logic                 stage2_half;
  logic                 stage2_diagonal;
  logic [ShiftBits-1:0] stage2_shift;
  logic [EntryBits-1:0] entry;
  logic signed [31:0]   product;
  logic [32:0]          difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_update <= 1'b0;
    end else begin
      stage2_update <= stage1_update;
    end
  end

  always_ff @(posedge clk) begin
    stage2_word <= stage1_word;
    stage2_macro <= stage1_macro;
    stage2_half <= stage1_half;
    stage2_diagonal <= stage1_diagonal;
    stage2_shift <= stage1_shift;
    entry <= stage1_half ? read_word[63:32] : read_word[31:0];
  end

  assign read_entry = entry;

  cvu_multiplier u_product (
    .clk          (clk),
    .multiplicand (row_return),
    .multiplier   (column_return),
    .product      (product)
  );

  assign difference = {product[31], product} - {entry[31], entry};

  // Stage 3: shift and dither carry
  logic                 stage3_update;
  logic [6:0]           stage3_word;
  logic                 stage3_macro;
  logic                 stage3_half;
  logic                 stage3_diagonal;
  logic [ShiftBits-1:0] stage3_shift;
  logic [14:0]          stage3_mask;
  logic [15:0]          stage3_select;
  logic [EntryBits-1:0] stage3_entry;
  logic signed [32:0]   stage3_difference;
  logic [15:0]          dither;
  logic [15:0]          dithered;
  logic                 carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_update <= 1'b0;
    end else begin
      stage3_update <= stage2_update;
    end
  end

  always_ff @(posedge clk) begin
    stage3_word <= stage2_word;
    stage3_macro <= stage2_macro;
    stage3_half <= stage2_half;
    stage3_diagonal <= stage2_diagonal;
    stage3_shift <= stage2_shift;
    stage3_mask <= 15'((16'd1 << stage2_shift) - 16'd1);
    stage3_select <= 16'd1 << stage2_shift;
    stage3_entry <= entry;
    stage3_difference <= difference;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither <= Seed;
    end else if (stage3_update) begin
      dither <= {dither[14:0], dither[15] ^ dither[14] ^ dither[12] ^ dither[3]};
    end
  end

  // The carry out of the low k bits of d + r flips bit k, so it is bit k of
  // d + r xor bit k of d. Only this carry goes on to the update adder.
  assign dithered = stage3_difference[15:0] + {1'b0, dither[14:0] & stage3_mask};
  assign carry = |((dithered ^ stage3_difference[15:0]) & stage3_select);

  // Stage 4: update
  logic                 stage4_update;
  logic [6:0]           stage4_word;
  logic                 stage4_macro;
  logic                 stage4_half;
  logic                 stage4_diagonal;
  logic [EntryBits-1:0] stage4_entry;
  logic [EntryBits-1:0] stage4_shifted;
  logic                 stage4_carry;
  logic [EntryBits-1:0] updated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_update <= 1'b0;
    end else begin
      stage4_update <= stage3_update;
    end
  end

  always_ff @(posedge clk) begin
    stage4_word <= stage3_word;
    stage4_macro <= stage3_macro;
    stage4_half <= stage3_half;
    stage4_diagonal <= stage3_diagonal;
    stage4_entry <= stage3_entry;
    stage4_shifted <= 32'(stage3_difference >>> stage3_shift);
    stage4_carry <= carry;
  end

  // At k = 0 the dither is 0 and C + d is p, so that case needs no mux
  assign updated = stage4_entry + stage4_shifted + {31'd0, stage4_carry};

  // Stage 5: masked write, or a clear of both memories
  logic                 write_update;
  logic                 write_diagonal;
  logic [1:0]           write_enable;
  logic [6:0]           write_word;
  logic [1:0]           write_halves;
  logic [EntryBits-1:0] write_entry;
  logic signed [15:0]   square_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      write_enable <= 2'b00;
    end else if (clear_valid) begin
      write_update <= 1'b0;
      write_enable <= 2'b11;
    end else begin
      write_update <= stage4_update;
      write_enable <= {stage4_update && stage4_macro, stage4_update && !stage4_macro};
    end
  end

  always_ff @(posedge clk) begin
    write_diagonal <= stage4_diagonal;
    if (clear_valid) begin
      write_word <= clear_word;
      write_halves <= 2'b11;
      write_entry <= '0;
    end else begin
      write_word <= stage4_word;
      write_halves <= {stage4_half, !stage4_half};
      write_entry <= updated;
    end
  end

  // The squarer takes its own copy of the new entry's upper half, so that
  // the hold buffers of the memory inputs stay off its path.
  always_ff @(posedge clk) begin
    square_entry <= updated[31:16];
  end

  assign ram_write_enable = write_enable;
  assign ram_write_address = write_word;
  assign ram_write_data = {write_entry, write_entry};
  assign ram_write_mask = {{32{write_halves[1]}}, {32{write_halves[0]}}};

  // Squares of the upper halves of sat(d) and of the new entry
  logic               deviation_overflow;
  logic signed [15:0] saturated_high;
  logic signed [15:0] deviation_high;
  logic signed [15:0] stage4_deviation;
  logic signed [31:0] deviation_product;
  logic signed [31:0] entry_product;
  logic [1:0]         deviation_update;
  logic [1:0]         square_update;
  logic [1:0]         square_diagonal;

  assign deviation_overflow = stage3_difference[32] != stage3_difference[31];
  assign saturated_high = {stage3_difference[32], {15{!stage3_difference[32]}}};
  assign deviation_high = deviation_overflow ? saturated_high : stage3_difference[31:16];

  always_ff @(posedge clk) begin
    stage4_deviation <= deviation_high;
  end

  cvu_squarer u_deviation_square (
    .clk     (clk),
    .operand (stage4_deviation),
    .square  (deviation_product)
  );

  cvu_squarer u_entry_square (
    .clk     (clk),
    .operand (square_entry),
    .square  (entry_product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deviation_update <= 2'b00;
      square_update <= 2'b00;
    end else begin
      deviation_update <= {deviation_update[0], stage4_update};
      square_update <= {square_update[0], write_update};
    end
  end

  always_ff @(posedge clk) begin
    square_diagonal <= {square_diagonal[0], write_diagonal};
  end

  // The deviation square is one cycle ahead of the entry square
  assign deviation_square = deviation_update[1] ? deviation_product : 32'd0;
  assign offdiagonal_square = (square_update[1] && !square_diagonal[1]) ? entry_product : 32'd0;

  // New diagonal entry for the trace
  always_ff @(posedge clk) begin
    trace_term <= (write_update && write_diagonal) ? write_entry : '0;
  end

endmodule
