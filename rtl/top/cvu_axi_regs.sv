// AXI4-Lite slave and register file in the axi_clk domain. Ready signals are
// registered, so a write is taken one cycle after both address and data are
// valid, and a read one cycle after its address. Commands and completions
// cross to and from the core as toggles, which both sides ignore while either
// domain is in reset, and core values are read as levels. The busy flags are
// loaded from the core's levels while the AXI side is in reset.
module cvu_axi_regs
  import cvu_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_reset_n,
  input  logic                     core_in_reset,
  input  logic                     mbist_mode,

  // Write channels
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AxiAddrBits-1:0]   s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [AxiDataBits-1:0]   s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,

  // Read channels
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AxiAddrBits-1:0]   s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [AxiDataBits-1:0]   s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // Core values, read as levels
  input  logic [31:0]              tick_count,
  input  logic [DeltaBits-1:0]     delta,
  input  logic [EntryBits-1:0]     mu,
  input  logic [AllMacros-1:0]     mbist_flags,
  input  logic                     snapshot_in_progress,
  input  logic                     mbist_in_progress,

  // Toggles
  input  logic                     frame_error_toggle,
  input  logic                     snapshot_done_toggle,
  input  logic                     mbist_end_toggle,
  output logic                     snapshot_request_toggle,
  output logic                     mbist_start_toggle,

  // Configuration
  output logic [ShiftBits-1:0]     ctrl_k
);

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;
  localparam logic [31:0] IdValue = 32'h4356_5501;
  localparam logic [ShiftBits-1:0] KReset = 4'd6;

  // Register word addresses
  localparam logic [9:0] IdAddress = 10'h000;
  localparam logic [9:0] CtrlAddress = 10'h001;
  localparam logic [9:0] CommandAddress = 10'h002;
  localparam logic [9:0] StatusAddress = 10'h003;
  localparam logic [9:0] TickCountAddress = 10'h004;
  localparam logic [9:0] DeltaAddress = 10'h005;
  localparam logic [9:0] MuAddress = 10'h006;
  localparam logic [9:0] Fail0Address = 10'h008;
  localparam logic [9:0] Fail1Address = 10'h009;
  localparam logic [9:0] Fail2Address = 10'h00A;

  logic                   crossing_hold;
  logic                   frame_error_seen;
  logic                   snapshot_done_seen;
  logic                   mbist_end_seen;
  logic                   frame_error_event;
  logic                   snapshot_done_event;
  logic                   mbist_end_event;

  logic                   write_ready;
  logic                   write_accept;
  logic [9:0]             write_address;
  logic                   read_ready;
  logic                   read_accept;
  logic [9:0]             read_address;

  logic                   command_write;
  logic                   snapshot_command;
  logic                   mbist_command;
  logic                   snapshot_refused;
  logic                   mbist_refused;
  logic                   status_write;
  logic [1:0]             status_clear;
  logic [1:0]             write_response;
  logic                   write_error;

  logic                   frame_error;
  logic                   snapshot_abort;
  logic                   snapshot_busy;
  logic                   snapshot_carried;
  logic                   mbist_busy;
  logic                   mbist_carried;
  logic                   mbist_done;
  logic [AllMacros-1:0]   fail_copy;
  logic [31:0]            status_value;
  logic [31:0]            read_value;
  logic [1:0]             read_response;
  logic                   read_error;

  // Core toggles, masked while either side is in reset
  assign crossing_hold = !axi_reset_n || core_in_reset;

  always_ff @(posedge axi_clk) begin
    frame_error_seen <= frame_error_toggle;
    snapshot_done_seen <= snapshot_done_toggle;
    mbist_end_seen <= mbist_end_toggle;
  end

  assign frame_error_event = (frame_error_toggle != frame_error_seen) && !crossing_hold;
  assign snapshot_done_event = (snapshot_done_toggle != snapshot_done_seen) && !crossing_hold;
  assign mbist_end_event = (mbist_end_toggle != mbist_end_seen) && !crossing_hold;

  // Handshakes
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = read_ready && s_axi_arvalid;
  assign write_address = s_axi_awaddr[AxiAddrBits-1:2];
  assign read_address = s_axi_araddr[AxiAddrBits-1:2];

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
      read_ready <= !read_ready && s_axi_arvalid && !s_axi_rvalid;
    end
  end

  // Write decode
  assign command_write = write_accept && (write_address == CommandAddress) && s_axi_wstrb[0];
  assign snapshot_refused = core_in_reset || mbist_mode || snapshot_busy;
  assign mbist_refused = core_in_reset || !mbist_mode || mbist_busy;
  assign snapshot_command = command_write && s_axi_wdata[0] && !s_axi_wdata[1] && !snapshot_refused;
  assign mbist_command = command_write && s_axi_wdata[1] && !s_axi_wdata[0] && !mbist_refused;
  assign status_write = write_accept && (write_address == StatusAddress) && s_axi_wstrb[0];
  assign status_clear = status_write ? s_axi_wdata[1:0] : 2'b00;

  always_comb begin
    case (write_address)
      CtrlAddress: begin
        write_response = Okay;
      end
      StatusAddress: begin
        write_response = Okay;
      end
      CommandAddress: begin
        if (!s_axi_wstrb[0]) begin
          write_response = Okay;
        end else if (s_axi_wdata[0] && s_axi_wdata[1]) begin
          write_response = SlaveError;
        end else if (s_axi_wdata[0] && snapshot_refused) begin
          write_response = SlaveError;
        end else if (s_axi_wdata[1] && mbist_refused) begin
          write_response = SlaveError;
        end else begin
          write_response = Okay;
        end
      end
      default: begin
        write_response = SlaveError;
      end
    endcase
  end

  // Write response, OKAY or SLVERR, so only bit 1 is stored
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_accept) begin
      s_axi_bvalid <= 1'b1;
      write_error <= (write_response == SlaveError);
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_bresp = write_error ? SlaveError : Okay;

  // CTRL
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      ctrl_k <= KReset;
    end else if (write_accept && (write_address == CtrlAddress) && s_axi_wstrb[0]) begin
      ctrl_k <= s_axi_wdata[ShiftBits-1:0];
    end
  end

  // Snapshot bookkeeping. A core reset while a snapshot is owed aborts it.
  // During an AXI reset the busy flag follows the core's level, since the
  // done toggle is ignored then. A flag carried out of the reset clears
  // when that level falls.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      snapshot_request_toggle <= 1'b0;
      snapshot_busy <= snapshot_in_progress && !core_in_reset;
      snapshot_carried <= snapshot_in_progress && !core_in_reset;
      snapshot_abort <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (snapshot_command) begin
        snapshot_request_toggle <= !snapshot_request_toggle;
      end
      if (snapshot_command) begin
        snapshot_busy <= 1'b1;
      end else if (snapshot_done_event || core_in_reset || (snapshot_carried && !snapshot_in_progress)) begin
        snapshot_busy <= 1'b0;
      end
      if (core_in_reset || !snapshot_in_progress) begin
        snapshot_carried <= 1'b0;
      end
      if (snapshot_busy && core_in_reset) begin
        snapshot_abort <= 1'b1;
      end else if (status_clear[1]) begin
        snapshot_abort <= 1'b0;
      end
      if (frame_error_event) begin
        frame_error <= 1'b1;
      end else if (status_clear[0]) begin
        frame_error <= 1'b0;
      end
    end
  end

  // March run bookkeeping. The fail copies survive a core reset. The busy
  // flag is carried through an AXI reset like the snapshot's.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      mbist_start_toggle <= 1'b0;
      mbist_busy <= mbist_in_progress && !core_in_reset;
      mbist_carried <= mbist_in_progress && !core_in_reset;
      mbist_done <= 1'b0;
      fail_copy <= '0;
    end else begin
      if (mbist_command) begin
        mbist_start_toggle <= !mbist_start_toggle;
        mbist_busy <= 1'b1;
        mbist_done <= 1'b0;
        fail_copy <= '0;
      end else if (mbist_end_event) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
        fail_copy <= mbist_flags;
      end else if (core_in_reset || (mbist_carried && !mbist_in_progress)) begin
        mbist_busy <= 1'b0;
      end
      if (core_in_reset || !mbist_in_progress) begin
        mbist_carried <= 1'b0;
      end
    end
  end

  // Read decode
  assign status_value = {25'd0, core_in_reset, |fail_copy, mbist_done, mbist_busy, snapshot_busy, snapshot_abort, frame_error};

  always_comb begin
    read_response = Okay;
    case (read_address)
      IdAddress: begin
        read_value = IdValue;
      end
      CtrlAddress: begin
        read_value = 32'(ctrl_k);
      end
      CommandAddress: begin
        read_value = '0;
      end
      StatusAddress: begin
        read_value = status_value;
      end
      TickCountAddress: begin
        read_value = tick_count;
        read_response = core_in_reset ? SlaveError : Okay;
      end
      DeltaAddress: begin
        read_value = 32'(delta);
        read_response = core_in_reset ? SlaveError : Okay;
      end
      MuAddress: begin
        read_value = mu;
        read_response = core_in_reset ? SlaveError : Okay;
      end
      Fail0Address: begin
        read_value = fail_copy[31:0];
      end
      Fail1Address: begin
        read_value = fail_copy[63:32];
      end
      Fail2Address: begin
        read_value = 32'(fail_copy[AllMacros-1:64]);
      end
      default: begin
        read_value = '0;
        read_response = SlaveError;
      end
    endcase
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      s_axi_rvalid <= 1'b1;
      read_error <= (read_response == SlaveError);
      if (read_response == Okay) begin
        s_axi_rdata <= read_value;
      end else begin
        s_axi_rdata <= '0;
      end
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp = read_error ? SlaveError : Okay;

endmodule
