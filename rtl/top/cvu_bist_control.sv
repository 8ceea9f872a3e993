// Core side of the March run: turns the AXI start toggle into one start pulse
// for all tiles, and toggles the end of run back once every tile reports done.
module cvu_bist_control
  import cvu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  crossing_hold,

  // Crossing to the AXI side
  input  logic                  start_toggle,
  output logic                  end_toggle,
  output logic [AllMacros-1:0]  flags,
  output logic                  run_active,

  // Tiles, through the column registers
  output logic                  start,
  input  logic [Tiles-1:0]      tile_done,
  input  logic [MacrosPerTile-1:0] tile_fail [Tiles]
);

  logic start_seen;
  logic start_request;
  logic all_done;
  logic all_done_previous;
  logic run_end;

  // Start toggle, masked while either side is in reset
  always_ff @(posedge clk) begin
    start_seen <= start_toggle;
  end

  assign start_request = (start_toggle != start_seen) && !crossing_hold;

  // End of run when every tile has raised done since the start
  assign run_end = all_done && !all_done_previous && run_active;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      start <= 1'b0;
      run_active <= 1'b0;
      all_done <= 1'b0;
      all_done_previous <= 1'b0;
      end_toggle <= 1'b0;
    end else begin
      start <= start_request;
      all_done <= &tile_done;
      all_done_previous <= all_done;
      if (start_request) begin
        run_active <= 1'b1;
      end else if (run_end) begin
        run_active <= 1'b0;
      end
      if (run_end) begin
        end_toggle <= !end_toggle;
      end
    end
  end

  // Flag 9t + m is memory m of tile t
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < Tiles; tile++) begin
      flags[MacrosPerTile*tile +: MacrosPerTile] <= tile_fail[tile];
    end
  end

endmodule
