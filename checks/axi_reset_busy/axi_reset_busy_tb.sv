// Busy flags of cvu_top across an AXI reset during a snapshot and during a March run
`timescale 1ns/1ps

module axi_reset_busy_tb;
  import cvu_pkg::*;

  localparam logic [11:0] AddrCommand = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrTickCount = 12'h010;
  localparam logic [11:0] AddrMbistFail0 = 12'h020;
  localparam logic [11:0] AddrMbistFail1 = 12'h024;
  localparam logic [11:0] AddrMbistFail2 = 12'h028;
  localparam logic [31:0] CommandSnapshot = 32'h1;
  localparam logic [31:0] CommandMbistStart = 32'h2;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  localparam logic [31:0] StatusIdle = 32'h00;
  localparam logic [31:0] StatusSnapAbort = 32'h02;
  localparam logic [31:0] StatusSnapBusy = 32'h04;
  localparam logic [31:0] StatusMbistBusy = 32'h08;
  localparam logic [31:0] StatusMbistDone = 32'h10;
  localparam int StatusMbistDoneBit = 4;
  localparam int StatusCoreResetBit = 6;

  // Interface bounds
  localparam int CoreResetCycles = 16;
  localparam int AxiResetCycles = 8;
  localparam int ModePinDelayCycles = 8;
  localparam int ClearEndCycles = 140;
  localparam int SnapshotStartLimit = 96;
  localparam int SnapBusyFallCycles = 16;
  localparam int AxiAccessLimit = 110;

  // A beat shown four cycles or more after rst_n fell means the reset did
  // not stop the stream.
  localparam int ResetActCycles = 4;

  // A clean March run as the project measures it, so a run that restarts
  // partway (about 6,800 cycles) ends too late
  localparam int MbistRunCycles = 5776;
  localparam int MbistRunMargin = 200;

  localparam int BeatsBeforeReset = 100;
  localparam int MbistResetDelay = 1000;
  localparam int QuietCycles = 2 * SnapshotStartLimit + 64;
  localparam int WatchdogCycles = 40000;

  // Clocks
  // axi_clk toggles in the same step as each rising edge of clk, so both
  // domains sample at the same time.
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic mbist_mode = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [BeatBits-1:0] in_data = '0;
  logic in_last = 1'b0;

  logic out_valid;
  logic out_ready = 1'b1;
  logic [BeatBits-1:0] out_data;
  logic out_last;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [AxiAddrBits-1:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [AxiDataBits-1:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AxiAddrBits-1:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [AxiDataBits-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TopChains-1:0] scan_in = '0;
  logic [TopChains-1:0] scan_out;

  cvu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Verdict
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("axi_reset_busy: all checks passed at cycle %0d, clk period %0.3f ns", cycle, period_ns);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle >= WatchdogCycles) begin
      fail($sformatf("watchdog after %0d cycles", WatchdogCycles));
    end
  end

  // Egress monitor
  // out_ready is always high, so a beat shown on a falling edge of clk is
  // taken on the next rising edge. Beats are allowed only while a snapshot
  // is open, which a core reset closes once it has acted. The stimulus
  // changes on the same falling edges, so the monitor counts the reset from
  // the cycle in which rst_n fell and not from what it sees.
  bit monitor_on = 1'b0;
  bit snapshot_open = 1'b0;
  bit snapshot_zero = 1'b0;
  bit snapshot_ended = 1'b0;
  int snapshot_beats = 0;
  longint snapshot_first = 0;
  longint snapshot_last = 0;
  longint core_fall_cycle = 0;

  always @(negedge clk) begin : egress_monitor
    if (rst_n !== 1'b1 && cycle >= core_fall_cycle + ResetActCycles) begin
      snapshot_open = 1'b0;
    end
    if (monitor_on) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid unknown");
      end else if (out_valid === 1'b1) begin
        if (!snapshot_open) begin
          fail($sformatf("egress beat with no snapshot open (%0d beats before it)", snapshot_beats));
        end
        if ($isunknown({out_last, out_data})) begin
          fail($sformatf("out_last or out_data unknown on beat %0d", snapshot_beats));
        end
        if (out_last !== 1'(snapshot_beats == SnapshotBeats - 1)) begin
          fail($sformatf("out_last %b on beat %0d", out_last, snapshot_beats));
        end
        if (snapshot_zero && out_data !== '0) begin
          fail($sformatf("beat %0d is %h, expected 0 before any tick", snapshot_beats, out_data));
        end
        if (snapshot_beats == 0) begin
          snapshot_first = cycle + 1;
        end
        snapshot_last = cycle + 1;
        snapshot_beats = snapshot_beats + 1;
        if (out_last === 1'b1) begin
          snapshot_ended = 1'b1;
          snapshot_open = 1'b0;
        end
      end
    end
  end

  task automatic open_snapshot(input bit zero);
    snapshot_zero = zero;
    snapshot_ended = 1'b0;
    snapshot_beats = 0;
    snapshot_open = 1'b1;
  endtask

  task automatic wait_beats(input int count, input longint limit);
    while (snapshot_beats < count) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%0d beats by cycle %0d, expected %0d", snapshot_beats, limit, count));
      end
    end
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // AXI4-Lite master
  // Inputs change on the falling edge of clk before a rising edge of
  // axi_clk, and outputs are sampled there.
  task automatic axi_cycle();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RespOkay: return "OKAY";
      RespSlverr: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output longint accepted);
    int waited;

    axi_cycle();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      axi_cycle();
      waited = waited + 1;
      if (waited > AxiAccessLimit) begin
        fail($sformatf("write to 0x%03h not accepted", address));
      end
    end
    accepted = cycle + 1;
    axi_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      axi_cycle();
      waited = waited + 1;
      if (waited > AxiAccessLimit) begin
        fail($sformatf("no response to the write to 0x%03h", address));
      end
    end
    response = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output longint accepted);
    int waited;

    axi_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      axi_cycle();
      waited = waited + 1;
      if (waited > AxiAccessLimit) begin
        fail($sformatf("read of 0x%03h not accepted", address));
      end
    end
    accepted = cycle + 1;
    axi_cycle();
    s_axi_arvalid = 1'b0;

    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_cycle();
      waited = waited + 1;
      if (waited > AxiAccessLimit) begin
        fail($sformatf("no data for the read of 0x%03h", address));
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                             input string what, output longint accepted);
    logic [1:0] response;
    axi_write(address, data, response, accepted);
    if (response !== expected) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %s, expected %s",
                     what, data, address, response_name(response), response_name(expected)));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data, output longint accepted);
    logic [1:0] response;
    axi_read(address, data, response, accepted);
    if (response !== RespOkay) begin
      fail($sformatf("read of 0x%03h answered %s", address, response_name(response)));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h gave 0x%08h", address, data));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    longint accepted;
    read_okay(address, data, accepted);
    if (data !== expected) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Resets
  longint core_rise_cycle = 0;

  task automatic core_reset(input bit change_mode, input logic mode);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    if (change_mode) begin
      repeat (ModePinDelayCycles) @(negedge clk);
      mbist_mode = mode;
    end
    repeat (CoreResetCycles) @(negedge clk);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
  endtask

  task automatic axi_reset();
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (2 * AxiResetCycles) @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint accepted;
    int polls;

    repeat (8) @(negedge clk);
    polls = 0;
    do begin
      read_okay(AddrStatus, status, accepted);
      polls = polls + 1;
      if (polls > 50) begin
        fail("STATUS.CORE_RESET stays high after rst_n rose");
      end
    end while (status[StatusCoreResetBit] !== 1'b0);
  endtask

  // Ingress
  // A beat is held from a falling edge of clk until in_ready is seen high,
  // and taken on the rising edge after that.
  task automatic send_beat(input logic [BeatBits-1:0] data, input bit last);
    int waited;

    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("ingress beat not taken");
      end
    end
    @(posedge clk);
  endtask

  task automatic end_ingress();
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
  endtask

  function automatic logic [BeatBits-1:0] beat_data(input int index);
    logic [31:0] word;
    word = 32'(index + 1) * 32'h9E37_79B9;
    return {word, ~word, {word[15:0], word[31:16]}, word ^ 32'h5A5A_A5A5};
  endfunction

  // Snapshot cut by a core reset after an AXI reset
  task automatic snapshot_cut_case();
    logic [31:0] count;
    longint accepted;
    longint limit;

    // Two ticks, swept
    send_beat(beat_data(0), 1'b1);
    for (int beat = 0; beat < 2 * BeatsPerTick; beat++) begin
      send_beat(beat_data(beat + 1), (beat % BeatsPerTick) == BeatsPerTick - 1);
    end
    end_ingress();
    limit = cycle + 3000;
    do begin
      read_okay(AddrTickCount, count, accepted);
      if (cycle > limit) begin
        fail($sformatf("TICK_COUNT stays at %0d, expected 2", count));
      end
    end while (count != 2);
    read_check(AddrStatus, StatusIdle, "STATUS after two good ticks");

    // Request, then an AXI reset in mid-stream
    open_snapshot(1'b0);
    write_check(AddrCommand, CommandSnapshot, RespOkay, "first SNAPSHOT", accepted);
    wait_beats(1, accepted + SnapshotStartLimit);
    wait_beats(BeatsBeforeReset, cycle + 2 * BeatsBeforeReset);
    axi_reset();
    read_check(AddrStatus, StatusSnapBusy, "STATUS after an AXI reset in mid-snapshot");

    // Core reset while it still streams
    if (snapshot_ended || snapshot_beats >= SnapshotBeats - 32) begin
      fail($sformatf("snapshot near its end (%0d beats) before the core reset", snapshot_beats));
    end
    core_reset(1'b0, 1'b0);
    wait_core_ready();
    if (snapshot_ended) begin
      fail("snapshot crossed by an AXI reset ended with out_last across a core reset");
    end
    $display("axi_reset_busy: core reset cut the first snapshot after %0d of %0d beats",
             snapshot_beats, SnapshotBeats);
    read_check(AddrStatus, StatusSnapAbort, "STATUS after a core reset cut a snapshot crossed by an AXI reset");
    write_check(AddrStatus, 32'h3, RespOkay, "STATUS clear", accepted);
    read_check(AddrStatus, StatusIdle, "STATUS after the clear");
  endtask

  // Second SNAPSHOT after an AXI reset while one streams
  task automatic snapshot_refused_case();
    logic [31:0] status;
    logic [1:0] response;
    longint accepted;
    longint start_limit;
    int busy_reads;

    // No tick since the core reset, so every entry is 0
    open_snapshot(1'b1);
    write_check(AddrCommand, CommandSnapshot, RespOkay, "second SNAPSHOT", accepted);
    start_limit = (accepted > core_rise_cycle + 1 + ClearEndCycles) ? accepted : core_rise_cycle + 1 + ClearEndCycles;
    start_limit = start_limit + SnapshotStartLimit;
    wait_beats(1, start_limit);
    wait_beats(BeatsBeforeReset, cycle + 2 * BeatsBeforeReset);
    axi_reset();
    write_check(AddrCommand, CommandSnapshot, RespSlverr, "SNAPSHOT after an AXI reset while a snapshot streams",
                accepted);

    // Busy until the last beat
    busy_reads = 0;
    while (!snapshot_ended) begin
      read_okay(AddrStatus, status, accepted);
      if (!snapshot_ended) begin
        if (status !== StatusSnapBusy) begin
          fail($sformatf("STATUS 0x%08h near beat %0d of a snapshot crossed by an AXI reset", status,
                         snapshot_beats));
        end
        busy_reads = busy_reads + 1;
      end else if (status !== StatusSnapBusy && status !== StatusIdle) begin
        fail($sformatf("STATUS 0x%08h at the last beat of a snapshot crossed by an AXI reset", status));
      end
      if (cycle > start_limit + SnapshotBeats + 100) begin
        fail($sformatf("snapshot stopped after %0d of %0d beats", snapshot_beats, SnapshotBeats));
      end
    end
    if (snapshot_beats != SnapshotBeats || snapshot_last - snapshot_first + 1 != SnapshotBeats) begin
      fail($sformatf("%0d beats over %0d cycles, expected %0d on consecutive cycles", snapshot_beats,
                     snapshot_last - snapshot_first + 1, SnapshotBeats));
    end
    if (busy_reads == 0) begin
      fail("no STATUS read while the second snapshot streamed");
    end
    $display("axi_reset_busy: second snapshot, %0d beats on cycles %0d to %0d, %0d STATUS reads of 0x%0h",
             snapshot_beats, snapshot_first, snapshot_last, busy_reads, StatusSnapBusy);

    // Idle after the last beat, and no snapshot queued
    wait_until(snapshot_last + SnapBusyFallCycles);
    read_check(AddrStatus, StatusIdle, "STATUS after the last beat of a snapshot crossed by an AXI reset");
    wait_until(snapshot_last + QuietCycles);
    read_check(AddrStatus, StatusIdle, "STATUS after a refused SNAPSHOT");
    if (snapshot_beats != SnapshotBeats) begin
      fail($sformatf("%0d beats after the refused SNAPSHOT", snapshot_beats - SnapshotBeats));
    end
  endtask

  // March run crossed by an AXI reset
  task automatic mbist_case();
    logic [31:0] status;
    logic [31:0] words [3];
    longint start;
    longint accepted;
    longint length;

    core_reset(1'b1, 1'b1);
    wait_core_ready();
    read_check(AddrStatus, StatusIdle, "STATUS in mbist mode");
    write_check(AddrCommand, CommandMbistStart, RespOkay, "MBIST_START", start);
    read_check(AddrStatus, StatusMbistBusy, "STATUS right after MBIST_START");

    wait_until(start + MbistResetDelay);
    axi_reset();
    read_check(AddrStatus, StatusMbistBusy, "STATUS after an AXI reset during a March run");
    write_check(AddrCommand, CommandMbistStart, RespSlverr, "MBIST_START after an AXI reset during a March run",
                accepted);

    // Busy until done, at a clean run's length
    forever begin
      read_okay(AddrStatus, status, accepted);
      if (status[StatusMbistDoneBit] === 1'b1) begin
        break;
      end
      if (status !== StatusMbistBusy) begin
        fail($sformatf("STATUS 0x%08h during a March run crossed by an AXI reset", status));
      end
      if (cycle - start > MbistRunCycles + MbistRunMargin) begin
        fail($sformatf("no MBIST_DONE %0d cycles after the start, a clean run takes %0d", cycle - start,
                       MbistRunCycles));
      end
    end
    length = accepted - start;
    $display("axi_reset_busy: March run crossed by an AXI reset ended %0d cycles after its start", length);
    if (length < MbistRunCycles - MbistRunMargin || length > MbistRunCycles + MbistRunMargin) begin
      fail($sformatf("March run took %0d cycles, a clean one %0d", length, MbistRunCycles));
    end
    if (status !== StatusMbistDone) begin
      fail($sformatf("STATUS 0x%08h at the end of a March run crossed by an AXI reset", status));
    end
    read_okay(AddrMbistFail0, words[0], accepted);
    read_okay(AddrMbistFail1, words[1], accepted);
    read_okay(AddrMbistFail2, words[2], accepted);
    if (words[0] !== '0 || words[1] !== '0 || words[2] !== '0) begin
      fail($sformatf("fail flags %h %h %h on clean memories", words[2], words[1], words[0]));
    end

    // Back to func
    core_reset(1'b1, 1'b0);
    wait_core_ready();
    read_check(AddrStatus, StatusMbistDone, "STATUS after the core reset back to func");
  endtask

  initial begin
    // Power-up, both resets at their minimum lengths
    repeat (CoreResetCycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise_cycle = cycle;
    monitor_on = 1'b1;
    wait_core_ready();

    snapshot_cut_case();
    snapshot_refused_case();
    mbist_case();
    pass();
  end

endmodule
