// March run over all 72 memories on the flat netlist, clean and with one stuck bit
`timescale 1ns/1ps

module gate_mbist_tb;
  import cvu_pkg::*;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCommand = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrMbistFail0 = 12'h020;
  localparam logic [11:0] AddrMbistFail1 = 12'h024;
  localparam logic [11:0] AddrMbistFail2 = 12'h028;
  localparam logic [31:0] IdValue = 32'h4356_5501;
  localparam logic [31:0] CommandMbistStart = 32'h2;
  localparam int StatusMbistBusy = 3;
  localparam int StatusMbistDone = 4;
  localparam int StatusMbistFail = 5;
  localparam int CycleLimit = 50000;

  logic                   clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic                   mbist_mode = 1'b1;

  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [AxiAddrBits-1:0] s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [AxiDataBits-1:0] s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [AxiAddrBits-1:0] s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic [AxiDataBits-1:0] s_axi_rdata;
  logic [1:0]             s_axi_rresp;

  longint cycle = 0;
  int errors = 0;

  // Streams idle, mbist mode from the start
  cvu_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .in_last       (1'b0),
    .out_valid     (),
    .out_ready     (1'b1),
    .out_data      (),
    .out_last      (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_mode    (mbist_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Clocks
  // axi_clk is clk divided by two, rising with clk. +clk_period_ps=909 runs the
  // speed grade's clock.
  int unsigned clk_period_ps = 1000;
  initial void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
  always #(clk_period_ps / 2000.0) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;
  always @(posedge clk) cycle <= cycle + 1;

  // An AXI access that is never answered ends the run here
  initial begin
    repeat (3 * CycleLimit) @(posedge clk);
    $fatal(1, "gate_mbist: no end after %0d clk cycles", 3 * CycleLimit);
  end

  function automatic void fail(string message);
    errors++;
    $display("gate_mbist: error: %s", message);
  endfunction

  // The half cycle of clk before a rising edge of axi_clk, where the bench drives and samples
  task automatic before_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // AXI4-Lite write, returning the response and the clk cycle of the accepting edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output longint accepted);
    before_axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) before_axi_edge();
    accepted = cycle + 1;
    before_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) before_axi_edge();
    response = s_axi_bresp;
  endtask

  // AXI4-Lite read, returning the data and the clk cycle in which it was seen
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint seen);
    before_axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (s_axi_arready !== 1'b1) before_axi_edge();
    before_axi_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) before_axi_edge();
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
    end
    data = s_axi_rdata;
    seen = cycle;
    before_axi_edge();
  endtask

  // One March run: start, wait for MBIST_DONE, read the flags
  task automatic march_run(input string name, output longint cycles, output logic [71:0] flags);
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] words [3];
    longint accepted;
    longint seen;

    axi_write(AddrCommand, CommandMbistStart, response, accepted);
    if (response !== 2'b00) begin
      fail($sformatf("%s: MBIST_START answered %b", name, response));
    end
    axi_read(AddrStatus, status, seen);
    if (status[StatusMbistBusy] !== 1'b1 || status[StatusMbistDone] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%08h right after MBIST_START", name, status));
    end
    do begin
      axi_read(AddrStatus, status, seen);
      if ($isunknown(status[StatusMbistDone]) || $isunknown(status[StatusMbistBusy])) begin
        fail($sformatf("%s: STATUS 0x%08h is unknown", name, status));
        break;
      end
    end while (status[StatusMbistDone] !== 1'b1 && seen - accepted <= CycleLimit);
    cycles = seen - accepted;
    if (status[StatusMbistDone] !== 1'b1) begin
      fail($sformatf("%s: no MBIST_DONE %0d cycles after the start, STATUS 0x%08h", name, cycles, status));
      flags = 'x;
      return;
    end
    if (status[StatusMbistBusy] !== 1'b0) begin
      fail($sformatf("%s: MBIST_BUSY still set with MBIST_DONE, STATUS 0x%08h", name, status));
    end

    axi_read(AddrMbistFail0, words[0], seen);
    axi_read(AddrMbistFail1, words[1], seen);
    axi_read(AddrMbistFail2, words[2], seen);
    flags = {words[2][7:0], words[1], words[0]};
    if ($isunknown(flags) || words[2][31:8] !== '0) begin
      fail($sformatf("%s: flags %h %h %h", name, words[2], words[1], words[0]));
    end
    if (status[StatusMbistFail] !== |flags) begin
      fail($sformatf("%s: STATUS.MBIST_FAIL %b with flags %h", name, status[StatusMbistFail], flags));
    end
    $display("gate_mbist: %s: STATUS 0x%08h %0d clk cycles after the accepted start, flags %h, limit %0d",
             name, status, cycles, flags, CycleLimit);
    if (cycles > CycleLimit) begin
      fail($sformatf("%s: %0d cycles, over %0d", name, cycles, CycleLimit));
    end
  endtask

  initial begin
    logic [31:0] id;
    longint seen;
    longint cycles;
    logic [71:0] flags;
    logic [71:0] expected;
    int fault_tile;
    int fault_memory;
    int fault_address;
    int fault_bit;
    int fault_value;
    int flag;

    if (!$value$plusargs("fault_tile=%d", fault_tile)) fault_tile = 5;
    if (!$value$plusargs("fault_memory=%d", fault_memory)) fault_memory = 8;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 37;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 21;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1;

    // Mode set under both resets, which last 20 clk cycles
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (300) @(posedge clk);

    axi_read(AddrId, id, seen);
    if (id !== IdValue) begin
      fail($sformatf("ID reads 0x%08h", id));
    end

    // Clean run
    march_run("clean run", cycles, flags);
    if (flags !== '0) begin
      fail($sformatf("clean run: flags %h, expected none", flags));
    end

    // One stuck bit, which must raise exactly its memory's flag
    flag = MacrosPerTile * fault_tile + fault_memory;
    cvu_fault_pkg::address[flag] = fault_address;
    cvu_fault_pkg::bit_index[flag] = fault_bit;
    cvu_fault_pkg::stuck_value[flag] = fault_value[0];
    cvu_fault_pkg::faulty = '0;
    cvu_fault_pkg::faulty[flag] = 1'b1;
    expected = '0;
    expected[flag] = 1'b1;
    march_run($sformatf("fault run (u_tile_%0d memory %0d, word %0d bit %0d stuck at %0d, flag %0d)",
                        fault_tile, fault_memory, fault_address, fault_bit, fault_value, flag),
              cycles, flags);
    if (flags !== expected) begin
      fail($sformatf("fault run: flags %h, expected %h", flags, expected));
    end

    $display("gate_mbist: %0d memories, 2 runs, %0d errors", AllMacros, errors);
    if (errors != 0) begin
      $error("gate_mbist FAIL");
    end else begin
      $display("gate_mbist PASS");
    end
    $finish;
  end

endmodule
