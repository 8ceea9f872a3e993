// One lane with its two memories against the same with stage0_word[2]
// inverted. The clear runs as in the tile (ctl_clear, then words 0 to 127),
// and nothing is issued from a reset until a clear has ended, as the top
// ensures. From then on both lanes see the same read data, and each memory
// of the mutant holds at word a^4 what the original holds at word a.
module miter_memory (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ctl_clear,
  input  logic                 issue_valid,
  input  logic                 issue_update,
  input  logic [6:0]           issue_word,
  input  logic                 issue_macro,
  input  logic                 issue_half,
  input  logic                 issue_diagonal,
  input  logic [3:0]           issue_shift,
  input  logic signed [15:0]   row_return,
  input  logic signed [15:0]   column_return,
  input  logic [1:0][63:0]     collision_data,
  input  logic [1:0][63:0]     other_data,
  input  logic [6:0]           tracked
);
  logic [1:0] re_o, re_m, we_o, we_m;
  logic [6:0] ra_o, ra_m, wa_o, wa_m;
  logic [63:0] wd_o, wd_m, wm_o, wm_m;
  logic [1:0][63:0] rd_o, rd_m;
  logic [31:0] entry_o, entry_m, dev_o, dev_m, off_o, off_m, trace_o, trace_m;

  // Clear sequence of the tile
  logic       clear_active;
  logic [6:0] clear_count;
  logic       cleared;
  logic       cleared_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      cleared <= 1'b0;
    end else if (ctl_clear) begin
      clear_active <= 1'b1;
    end else if (clear_active && clear_count == 7'd127) begin
      clear_active <= 1'b0;
      cleared <= 1'b1;
    end
  end

  // The last clear write lands one cycle after clear_active falls
  always_ff @(posedge clk) begin
    cleared_q <= rst_n && cleared;
  end

  always_ff @(posedge clk) begin
    if (ctl_clear) begin
      clear_count <= 7'd0;
    end else if (clear_active) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  cvu_lane #(.Lane(1)) original (
    .clk, .rst_n, .issue_valid, .issue_update, .issue_word, .issue_macro, .issue_half,
    .issue_diagonal, .issue_shift, .clear_valid(clear_active), .clear_word(clear_count),
    .row_return, .column_return,
    .ram_read_enable(re_o), .ram_read_address(ra_o), .ram_read_data(rd_o),
    .ram_write_enable(we_o), .ram_write_address(wa_o), .ram_write_data(wd_o), .ram_write_mask(wm_o),
    .read_entry(entry_o), .deviation_square(dev_o), .offdiagonal_square(off_o), .trace_term(trace_o));

  cvu_lane_m11 #(.Lane(1)) mutant (
    .clk, .rst_n, .issue_valid, .issue_update, .issue_word, .issue_macro, .issue_half,
    .issue_diagonal, .issue_shift, .clear_valid(clear_active), .clear_word(clear_count),
    .row_return, .column_return,
    .ram_read_enable(re_m), .ram_read_address(ra_m), .ram_read_data(rd_m),
    .ram_write_enable(we_m), .ram_write_address(wa_m), .ram_write_data(wd_m), .ram_write_mask(wm_m),
    .read_entry(entry_m), .deviation_square(dev_m), .offdiagonal_square(off_m), .trace_term(trace_m));

  // Each memory is followed at one word only, word tracked of the original
  // and word tracked ^ 4 of the mutant, with tracked free but fixed. Reads
  // of other words return the same free data in both, which the same proof
  // at those words justifies.
  logic [63:0] word_o [2];
  logic [63:0] word_m [2];
  logic [6:0]  tracked_m;

  assign tracked_m = tracked ^ 7'd4;

  for (genvar m = 0; m < 2; m++) begin : gen_memory
    always_ff @(posedge clk) begin
      if (re_o[m]) rd_o[m] <= (we_o[m] && wa_o == ra_o) ? collision_data[m] : (ra_o == tracked) ? word_o[m] : other_data[m];
      if (re_m[m]) rd_m[m] <= (we_m[m] && wa_m == ra_m) ? collision_data[m] : (ra_m == tracked_m) ? word_m[m] : other_data[m];
      if (we_o[m] && wa_o == tracked) word_o[m] <= (word_o[m] & ~wm_o) | (wd_o & wm_o);
      if (we_m[m] && wa_m == tracked_m) word_m[m] <= (word_m[m] & ~wm_m) | (wd_m & wm_m);
    end
  end

  // Reset in the first cycle, one clear a reset, nothing issued before it ends
  logic started = 1'b0;
  logic clear_seen;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) clear_seen <= 1'b0;
    else if (ctl_clear) clear_seen <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (!cleared) assume (!issue_valid);
    if (!rst_n || clear_seen || clear_active) assume (!ctl_clear);
  end

  // Until the clear has ended the lanes write only the clear's words
  logic clear_write;
  always_ff @(posedge clk) begin
    clear_write <= clear_active;
  end

  always @* begin
    if (started && !cleared_q && we_o != 2'b00) assert (clear_write);
    if (started && !cleared_q && we_m != 2'b00) assert (clear_write);
  end

  // Read data is equal from the first read after the clear on
  logic [1:0] read_seen;
  always_ff @(posedge clk) begin
    if (!rst_n || !cleared_q) read_seen <= 2'b00;
    else read_seen <= read_seen | re_o;
  end

  logic [6:0] tracked_q;
  always_ff @(posedge clk) begin
    tracked_q <= tracked;
  end

  always @* begin
    if (started) assume (tracked == tracked_q);
  end

  // The lane proof's relations, from cycle 8 on
  logic [7:0] age = 8'd0;
  always_ff @(posedge clk) begin
    if (age != 8'd255) age <= age + 8'd1;
  end

  // Invariants of the clear sequence, for the induction
  always @* begin
    if (started) begin
      assert (!(cleared && clear_active));
      if (clear_active || cleared) assert (clear_seen);
      if (clear_active) assert (int'(age) > int'(clear_count));
      if (cleared) assert (age >= 8'd128);
      assert (original.dither == mutant.dither);
    end
  end

  always @* begin
    if (age >= 8'd8) begin
      assert (re_o == re_m);
      assert (we_o == we_m);
      assert (wm_o == wm_m);
      assert (ra_m == (ra_o ^ 7'd4));
      if (clear_write) assert (wa_m == wa_o);
      else assert (wa_m == (wa_o ^ 7'd4));
      if (cleared_q && !clear_write && we_o != 2'b00) assert (wd_o == wd_m);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_check
    always @* begin
      if (started && cleared_q && read_seen[m]) assert (rd_o[m] == rd_m[m]);
      if (started && cleared_q) assert (word_o[m] == word_m[m]);
      // words already cleared, for the induction
      if (started && rst_n && clear_active && (int'(tracked) + 1 < int'(clear_count))) assert (word_o[m] == '0);
      if (started && rst_n && clear_active && (int'(tracked_m) + 1 < int'(clear_count))) assert (word_m[m] == '0);
      if (started && rst_n && cleared && !cleared_q && tracked != 7'd127) assert (word_o[m] == '0);
      if (started && rst_n && cleared && !cleared_q && tracked_m != 7'd127) assert (word_m[m] == '0);
    end
  end
endmodule
