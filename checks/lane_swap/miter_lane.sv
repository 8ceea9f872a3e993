// Lane against the lane with stage0_word[2] inverted, on the same inputs and
// the same read data: enables and masks match, and the mutant's memory
// addresses are the original's with bit 2 inverted, except for clear writes.
// The lane's other outputs lie outside the fanout of stage0_word.
module miter_lane (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 issue_valid,
  input  logic                 issue_update,
  input  logic [6:0]           issue_word,
  input  logic                 issue_macro,
  input  logic                 issue_half,
  input  logic                 issue_diagonal,
  input  logic [3:0]           issue_shift,
  input  logic                 clear_valid,
  input  logic [6:0]           clear_word,
  input  logic signed [15:0]   row_return,
  input  logic signed [15:0]   column_return,
  input  logic [1:0][63:0]     ram_read_data
);
  logic [1:0] re_o, re_m, we_o, we_m;
  logic [6:0] ra_o, ra_m, wa_o, wa_m;
  logic [63:0] wd_o, wd_m, wm_o, wm_m;
  logic [31:0] entry_o, entry_m, dev_o, dev_m, off_o, off_m, trace_o, trace_m;

  cvu_lane #(.Lane(1)) original (
    .clk, .rst_n, .issue_valid, .issue_update, .issue_word, .issue_macro, .issue_half,
    .issue_diagonal, .issue_shift, .clear_valid, .clear_word, .row_return, .column_return,
    .ram_read_enable(re_o), .ram_read_address(ra_o), .ram_read_data,
    .ram_write_enable(we_o), .ram_write_address(wa_o), .ram_write_data(wd_o), .ram_write_mask(wm_o),
    .read_entry(entry_o), .deviation_square(dev_o), .offdiagonal_square(off_o), .trace_term(trace_o));

  cvu_lane_m11 #(.Lane(1)) mutant (
    .clk, .rst_n, .issue_valid, .issue_update, .issue_word, .issue_macro, .issue_half,
    .issue_diagonal, .issue_shift, .clear_valid, .clear_word, .row_return, .column_return,
    .ram_read_enable(re_m), .ram_read_address(ra_m), .ram_read_data,
    .ram_write_enable(we_m), .ram_write_address(wa_m), .ram_write_data(wd_m), .ram_write_mask(wm_m),
    .read_entry(entry_m), .deviation_square(dev_m), .offdiagonal_square(off_m), .trace_term(trace_m));

  // reset in the first cycle, checks from cycle 8 on, when no state from
  // before the reset is left in the pipeline
  logic [3:0] age = 4'd0;
  logic clear_q = 1'b0;
  always_ff @(posedge clk) begin
    if (age != 4'd15) age <= age + 4'd1;
    clear_q <= clear_valid;
  end

  always @* begin
    if (age == 4'd0) assume (!rst_n);
    if (age >= 4'd8) begin
      assert (re_o == re_m);
      assert (we_o == we_m);
      assert (wm_o == wm_m);
      assert (ra_m == (ra_o ^ 7'd4));
      if (clear_q) assert (wa_m == wa_o);
      else assert (wa_m == (wa_o ^ 7'd4));
    end
  end
endmodule
