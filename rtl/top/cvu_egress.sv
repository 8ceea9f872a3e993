// Snapshot egress at the east end of the strip. Read requests for the 4,096
// beats leave in row-major order while read credits remain, go west and then
// east along the columns, and come back on the row chains after the same
// round trip from every tile. Each returning beat is scaled in four lanes and
// written into a FIFO that holds one round trip, whose head feeds two output
// registers used in turn. Credits are withheld until the tick's delta has been
// loaded. The FIFO's read pointer is one-hot and kept in four copies, one for
// each quarter of the head select, and pop and issue read flags that are
// registered from the next state, so neither waits on a count compare.
module cvu_egress
  import cvu_pkg::*;
  import cvu_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset_n,

  // Snapshot control
  input  logic                  snapshot_begin,
  input  logic                  delta_ready,
  output logic                  snapshot_reads_done,
  output logic                  snapshot_done_toggle,
  output logic                  snapshot_streaming,

  // Scaling constants
  input  logic [DeltaBits-1:0]  factor,
  input  logic [48:0]           diagonal_term,

  // Requests, at the west end of the strip
  output logic                  request_valid,
  output logic [2:0]            request_tile,
  output logic [3:0]            request_row,
  output logic [4:0]            request_group,

  // East end of the row chains
  input  logic                  south_valid,
  input  logic [BeatBits-1:0]   south_data,
  input  logic                  north_valid,
  input  logic [BeatBits-1:0]   north_data,

  // Stream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BeatBits-1:0]   out_data,
  output logic                  out_last
);

  localparam int IndexBits = $clog2(SnapshotBeats);
  localparam int PointerBits = $clog2(EgressDepth);
  localparam int CountBits = $clog2(EgressDepth + 1);
  localparam int Quarters = 4;
  localparam int QuarterBits = BeatBits / Quarters;
  localparam logic [IndexBits-1:0] LastIndex = IndexBits'(SnapshotBeats - 1);

  logic                         generating;
  logic [IndexBits-1:0]         request_index;
  logic [CountBits-1:0]         credits;
  logic [CountBits-1:0]         next_credits;
  logic                         credits_left;
  logic                         issue;
  logic                         issue_valid;
  logic [IndexBits-1:0]         issue_index;
  logic                         west_valid [RequestWestStages];
  logic [IndexBits-1:0]         west_index [RequestWestStages];

  logic                         arrival_valid;
  logic [BeatBits-1:0]          arrival_data;
  logic [IndexBits-1:0]         arrival_index;
  logic [6:0]                   arrival_row;
  logic [4:0]                   arrival_group;
  logic [Lanes-1:0]             arrival_diagonal;
  logic [BeatBits-1:0]          entry_data;
  logic [Lanes-1:0]             entry_diagonal;
  logic [ScalerStages-1:0]      scaled_valid;
  logic [ScalerStages-1:0]      scaled_last;
  logic [BeatBits-1:0]          scaled_data;

  logic [BeatBits:0]            fifo_entry [EgressDepth];
  logic [PointerBits-1:0]       write_pointer;
  logic [EgressDepth-1:0]       read_pointer [Quarters];
  logic [CountBits-1:0]         fifo_count;
  logic [CountBits-1:0]         next_fifo_count;
  logic                         fifo_nonempty;
  logic [BeatBits:0]            fifo_head;
  logic                         push;
  logic                         pop;

  logic [BeatBits:0]            out_entry [2];
  logic                         write_select;
  logic                         read_select;
  logic                         out_full;
  logic                         take;
  logic                         snapshot_begin_toggle;

  // A snapshot streams from its start until its out_last beat is taken. The
  // level compares two toggles, so that out_ready drives no extra flop.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      snapshot_begin_toggle <= 1'b0;
    end else if (snapshot_begin) begin
      snapshot_begin_toggle <= !snapshot_begin_toggle;
    end
  end

  assign snapshot_streaming = (snapshot_begin_toggle != snapshot_done_toggle);

  // Request generator
  assign issue = generating && delta_ready && credits_left;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      generating <= 1'b0;
      request_index <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      if (snapshot_begin) begin
        generating <= 1'b1;
        request_index <= '0;
      end else if (issue) begin
        request_index <= request_index + 1'b1;
        if (request_index == LastIndex) begin
          generating <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= request_index;
  end

  // Westward stages, without reset like the column stages they feed
  always_ff @(posedge clk) begin
    west_valid[0] <= issue_valid;
    west_index[0] <= issue_index;
    for (int stage = 1; stage < RequestWestStages; stage++) begin
      west_valid[stage] <= west_valid[stage-1];
      west_index[stage] <= west_index[stage-1];
    end
  end

  assign request_valid = west_valid[RequestWestStages-1];
  assign request_tile = west_index[RequestWestStages-1][11:9];
  assign request_row = west_index[RequestWestStages-1][8:5];
  assign request_group = west_index[RequestWestStages-1][4:0];

  // Read credits, one for each FIFO entry
  always_comb begin
    next_credits = credits;
    if (issue && !pop) begin
      next_credits = credits - 1'b1;
    end else if (!issue && pop) begin
      next_credits = credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credits <= CountBits'(EgressDepth);
      credits_left <= 1'b1;
    end else begin
      credits <= next_credits;
      credits_left <= (next_credits != '0);
    end
  end

  // Returning beats in request order
  assign arrival_valid = south_valid || north_valid;
  // Rows 64 to 127 come back on the north chain
  assign arrival_data = arrival_index[IndexBits-1] ? north_data : south_data;
  assign arrival_row = arrival_index[11:5];
  assign arrival_group = arrival_index[4:0];

  always_comb begin
    for (int lane = 0; lane < Lanes; lane++) begin
      arrival_diagonal[lane] = (arrival_group == arrival_row[6:2]) && (arrival_row[1:0] == 2'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      arrival_index <= '0;
      snapshot_reads_done <= 1'b0;
    end else begin
      snapshot_reads_done <= arrival_valid && (arrival_index == LastIndex);
      if (arrival_valid) begin
        arrival_index <= arrival_index + 1'b1;
      end
    end
  end

  // Scalers, behind a register that takes the chain's wire delay
  always_ff @(posedge clk) begin
    entry_data <= arrival_data;
    entry_diagonal <= arrival_diagonal;
  end

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    cvu_scaler u_scaler (
      .clk           (clk),
      .entry         (entry_data[EntryBits*lane +: EntryBits]),
      .diagonal      (entry_diagonal[lane]),
      .factor        (factor),
      .diagonal_term (diagonal_term),
      .scaled        (scaled_data[EntryBits*lane +: EntryBits])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scaled_valid <= '0;
    end else begin
      scaled_valid <= {scaled_valid[ScalerStages-2:0], arrival_valid};
    end
  end

  always_ff @(posedge clk) begin
    scaled_last <= {scaled_last[ScalerStages-2:0], arrival_index == LastIndex};
  end

  // FIFO
  assign push = scaled_valid[ScalerStages-1];
  assign pop = fifo_nonempty && !out_full;

  always_comb begin
    next_fifo_count = fifo_count;
    if (push && !pop) begin
      next_fifo_count = fifo_count + 1'b1;
    end else if (!push && pop) begin
      next_fifo_count = fifo_count - 1'b1;
    end
  end

  // A pointer copy reset to 0 would select no entry, so each starts one-hot
  // at entry 0
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      for (int quarter = 0; quarter < Quarters; quarter++) begin
        read_pointer[quarter] <= EgressDepth'(1);
      end
      fifo_count <= '0;
      fifo_nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PointerBits'(EgressDepth - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        for (int quarter = 0; quarter < Quarters; quarter++) begin
          read_pointer[quarter] <= {read_pointer[quarter][EgressDepth-2:0], read_pointer[quarter][EgressDepth-1]};
        end
      end
      fifo_count <= next_fifo_count;
      fifo_nonempty <= (next_fifo_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= {scaled_last[ScalerStages-1], scaled_data};
    end
  end

  // Head select, each quarter from its own pointer copy, the last flag with
  // the top quarter
  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < EgressDepth; entry++) begin
      for (int quarter = 0; quarter < Quarters; quarter++) begin
        fifo_head[QuarterBits*quarter +: QuarterBits] = fifo_head[QuarterBits*quarter +: QuarterBits]
          | ({QuarterBits{read_pointer[quarter][entry]}} & fifo_entry[entry][QuarterBits*quarter +: QuarterBits]);
      end
      fifo_head[BeatBits] = fifo_head[BeatBits] | (read_pointer[Quarters-1][entry] && fifo_entry[entry][BeatBits]);
    end
  end

  // Output stage
  // Two registers are filled and emptied in turn. out_ready moves only the
  // select and occupancy flops, so that no wide enable waits on it within the
  // cycle. A beat written while the other is taken keeps one beat a cycle.
  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      out_valid <= 1'b0;
      out_full <= 1'b0;
      snapshot_done_toggle <= 1'b0;
    end else begin
      if (pop) begin
        write_select <= !write_select;
      end
      if (take) begin
        read_select <= !read_select;
      end
      if (pop && !take) begin
        out_valid <= 1'b1;
        out_full <= out_valid;
      end else if (!pop && take) begin
        out_valid <= out_full;
        out_full <= 1'b0;
      end
      if (take && out_last) begin
        snapshot_done_toggle <= !snapshot_done_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !write_select) begin
      out_entry[0] <= fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && write_select) begin
      out_entry[1] <= fifo_head;
    end
  end

  assign out_data = out_entry[read_select][BeatBits-1:0];
  assign out_last = out_valid && out_entry[read_select][BeatBits];

endmodule
