// cvu_top beside a copy with bit 7 of tile 7's sum_off register inverted
`timescale 1ns/10ps

module cvu_sum_off_tb;
  import cvu_pkg::*;

  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrCommand = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrTickCount = 12'h010;
  localparam logic [11:0] AddrDelta = 12'h014;
  localparam logic [11:0] AddrMu = 12'h018;
  localparam int StatusCoreReset = 6;
  localparam int ResetCycles = 16;
  localparam int MaxTicks = 8;
  localparam int WaitLimit = 4000;
  localparam int RunLimit = 40000;

  logic                   clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  longint                 cycle = 0;

  // Inputs, shared by both tops
  logic                   in_valid = 1'b0;
  logic [BeatBits-1:0]    in_data = '0;
  logic                   in_last = 1'b0;
  logic                   out_ready = 1'b1;
  logic                   awvalid = 1'b0;
  logic [AxiAddrBits-1:0] awaddr = '0;
  logic                   wvalid = 1'b0;
  logic [AxiDataBits-1:0] wdata = '0;
  logic                   bready = 1'b0;
  logic                   arvalid = 1'b0;
  logic [AxiAddrBits-1:0] araddr = '0;
  logic                   rready = 1'b0;

  // Outputs of each top
  typedef struct packed {
    logic                   in_ready;
    logic                   out_valid;
    logic [BeatBits-1:0]    out_data;
    logic                   out_last;
    logic                   awready;
    logic                   wready;
    logic                   bvalid;
    logic [1:0]             bresp;
    logic                   arready;
    logic                   rvalid;
    logic [AxiDataBits-1:0] rdata;
    logic [1:0]             rresp;
    logic [TopChains-1:0]   scan_out;
  } outputs_t;

  outputs_t design_ports;
  outputs_t mutant_ports;

  `define CVU_TOP_PORTS(outputs) \
    .clk (clk), .rst_n (rst_n), .axi_clk (axi_clk), .axi_rst_n (axi_rst_n), \
    .in_valid (in_valid), .in_ready (outputs.in_ready), .in_data (in_data), .in_last (in_last), \
    .out_valid (outputs.out_valid), .out_ready (out_ready), .out_data (outputs.out_data), .out_last (outputs.out_last), \
    .s_axi_awvalid (awvalid), .s_axi_awready (outputs.awready), .s_axi_awaddr (awaddr), \
    .s_axi_wvalid (wvalid), .s_axi_wready (outputs.wready), .s_axi_wdata (wdata), .s_axi_wstrb (4'hF), \
    .s_axi_bvalid (outputs.bvalid), .s_axi_bready (bready), .s_axi_bresp (outputs.bresp), \
    .s_axi_arvalid (arvalid), .s_axi_arready (outputs.arready), .s_axi_araddr (araddr), \
    .s_axi_rvalid (outputs.rvalid), .s_axi_rready (rready), .s_axi_rdata (outputs.rdata), .s_axi_rresp (outputs.rresp), \
    .test_mode (1'b0), .scan_en (1'b0), .mbist_mode (1'b0), .scan_in ('0), .scan_out (outputs.scan_out)

  cvu_top u_design (`CVU_TOP_PORTS(design_ports));
  cvu_top_m31 u_mutant (`CVU_TOP_PORTS(mutant_ports));
  `undef CVU_TOP_PORTS

  // Clocks
  // axi_clk is clk divided by two, rising with clk.
  always #0.5 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Verdict
  task automatic fail(input string reason);
    $display("sum_off FAIL at cycle %0d: %s", cycle, reason);
    $finish;
  endtask

  // Every port of the copy against the design, and tile 7's sum_off
  int sum_off_differences = 0;
  int sum_valid_cycles = 0;
  int sum_valid_differences = 0;

  function automatic string differing_ports();
    string names = "";
    if (mutant_ports.in_ready !== design_ports.in_ready) names = {names, " in_ready"};
    if (mutant_ports.out_valid !== design_ports.out_valid) names = {names, " out_valid"};
    if (mutant_ports.out_data !== design_ports.out_data) names = {names, " out_data"};
    if (mutant_ports.out_last !== design_ports.out_last) names = {names, " out_last"};
    if (mutant_ports.awready !== design_ports.awready) names = {names, " s_axi_awready"};
    if (mutant_ports.wready !== design_ports.wready) names = {names, " s_axi_wready"};
    if (mutant_ports.bvalid !== design_ports.bvalid) names = {names, " s_axi_bvalid"};
    if (mutant_ports.bresp !== design_ports.bresp) names = {names, " s_axi_bresp"};
    if (mutant_ports.arready !== design_ports.arready) names = {names, " s_axi_arready"};
    if (mutant_ports.rvalid !== design_ports.rvalid) names = {names, " s_axi_rvalid"};
    if (mutant_ports.rdata !== design_ports.rdata) begin
      names = {names, $sformatf(" s_axi_rdata (0x%08h, design 0x%08h)", mutant_ports.rdata, design_ports.rdata)};
    end
    if (mutant_ports.rresp !== design_ports.rresp) names = {names, " s_axi_rresp"};
    if (mutant_ports.scan_out !== design_ports.scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge clk) begin
    if (mutant_ports !== design_ports) begin
      fail({"the copy differs from the design on", differing_ports()});
    end
    if (u_mutant.u_tile_7.sum_off !== u_design.u_tile_7.sum_off) begin
      sum_off_differences++;
    end
    if (u_design.u_tile_7.sum_valid === 1'b1) begin
      sum_valid_cycles++;
      if (u_mutant.u_tile_7.sum_off !== u_design.u_tile_7.sum_off) begin
        sum_valid_differences++;
      end
    end
    if (cycle > RunLimit) begin
      fail("run limit reached");
    end
  end

  // Stimulus and the model's results
  logic [BeatBits-1:0] beats [BeatsPerTick*MaxTicks];
  logic [BeatBits-1:0] expected [3+2*MaxTicks];
  int ticks;

  function automatic logic [31:0] expected_delta(input int tick);
    return expected[1 + tick][31:0];
  endfunction

  function automatic logic [31:0] expected_mu(input int tick);
    return expected[1 + ticks + tick][31:0];
  endfunction

  // AXI4-Lite master, driven on the falling clk edge before each axi_clk rise
  task automatic axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    axi_edge();
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!(design_ports.awready && design_ports.wready)) begin
      axi_edge();
      if (++waited > WaitLimit) fail($sformatf("write to 0x%03h not accepted", address));
    end
    axi_edge();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!design_ports.bvalid) begin
      axi_edge();
      if (++waited > WaitLimit) fail($sformatf("no write response from 0x%03h", address));
    end
    if (design_ports.bresp != 2'b00) fail($sformatf("write to 0x%03h answered %0d", address, design_ports.bresp));
    axi_edge();
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    axi_edge();
    araddr = address;
    arvalid = 1'b1;
    while (!design_ports.arready) begin
      axi_edge();
      if (++waited > WaitLimit) fail($sformatf("read of 0x%03h not accepted", address));
    end
    axi_edge();
    arvalid = 1'b0;
    rready = 1'b1;
    while (!design_ports.rvalid) begin
      axi_edge();
      if (++waited > WaitLimit) fail($sformatf("no read data from 0x%03h", address));
    end
    if (design_ports.rresp != 2'b00) fail($sformatf("read of 0x%03h answered %0d", address, design_ports.rresp));
    data = design_ports.rdata;
    axi_edge();
    rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("%s is 0x%08h, the model gives 0x%08h", what, data, value));
    $display("%s 0x%08h", what, data);
  endtask

  // Ingress, from a falling edge, one beat a cycle while in_ready is high
  task automatic push_beat(input logic [BeatBits-1:0] data, input bit last);
    logic ready;
    int waited = 0;
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    do begin
      ready = design_ports.in_ready;
      @(negedge clk);
      if (++waited > WaitLimit) fail("ingress stalled");
    end while (!ready);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic wait_tick_count(input int count);
    logic [31:0] value;
    int polls = 0;
    do begin
      axi_read(AddrTickCount, value);
      if (++polls > WaitLimit / 8) fail($sformatf("TICK_COUNT stays at %0d, expected %0d", value, count));
    end while (value !== 32'(count));
  endtask

  // Snapshot beats, summed as the model sums them
  logic [BeatBits-1:0] snapshot_sum = '0;
  int snapshot_beats = 0;
  bit snapshot_ended = 1'b0;

  always @(negedge clk) begin
    if (design_ports.out_valid === 1'b1 && out_ready) begin
      snapshot_sum <= snapshot_sum + design_ports.out_data;
      snapshot_beats <= snapshot_beats + 1;
      if (design_ports.out_last === 1'b1) snapshot_ended <= 1'b1;
    end
  end

  string folder;
  logic [31:0] status;

  initial begin
    if (!$value$plusargs("stimulus=%s", folder)) fail("no +stimulus=FOLDER");
    $readmemh({folder, "/expect.hex"}, expected);
    ticks = int'(expected[0]);
    if (ticks < 1 || ticks > MaxTicks) fail($sformatf("%s/expect.hex gives %0d ticks", folder, ticks));
    $readmemh({folder, "/ticks.hex"}, beats, 0, BeatsPerTick * ticks - 1);

    // Reset, then the beat with in_last that ends the discard after it
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    do axi_read(AddrStatus, status); while (status[StatusCoreReset]);
    push_beat('0, 1'b1);
    axi_write(AddrCtrl, 32'(expected[1]));

    // Ticks
    for (int tick = 1; tick <= ticks; tick++) begin
      for (int beat = 0; beat < BeatsPerTick; beat++) begin
        push_beat(beats[BeatsPerTick * (tick - 1) + beat], beat == BeatsPerTick - 1);
      end
      wait_tick_count(tick);
      read_check(AddrDelta, expected_delta(tick), $sformatf("DELTA after tick %0d", tick));
      read_check(AddrMu, expected_mu(tick), $sformatf("MU after tick %0d", tick));
    end

    // Snapshot
    axi_write(AddrCommand, 32'h1);
    while (!snapshot_ended) @(negedge clk);
    @(negedge clk);
    if (snapshot_beats != SnapshotBeats) fail($sformatf("snapshot of %0d beats", snapshot_beats));
    if (snapshot_sum !== expected[2 + 2 * ticks]) begin
      fail($sformatf("snapshot beats sum to 0x%032h, the model gives 0x%032h", snapshot_sum, expected[2 + 2 * ticks]));
    end
    $display("snapshot of %0d beats matches the model", snapshot_beats);

    if (sum_valid_cycles != ticks) fail($sformatf("tile 7 raised sum_valid in %0d cycles", sum_valid_cycles));
    $display("tile 7 sum_off of the copy differed in %0d of %0d cycles, %0d of them with sum_valid, no port did",
             sum_off_differences, cycle, sum_valid_differences);
    if (sum_off_differences == 0) fail("the copy's sum_off never differed, so it was not exercised");
    if (sum_valid_differences != 0) fail("the copy's sum_off differed while sum_valid was high");
    $display("sum_off PASS");
    $finish;
  end

endmodule
