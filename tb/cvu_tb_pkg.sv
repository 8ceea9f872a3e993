// Register map and bench limits for the cvu_top testbench
package cvu_tb_pkg;

  // Register addresses
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrCommand = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrTickCount = 12'h010;
  localparam logic [11:0] AddrDelta = 12'h014;
  localparam logic [11:0] AddrMu = 12'h018;
  localparam logic [11:0] AddrMbistFail0 = 12'h020;
  localparam logic [11:0] AddrMbistFail1 = 12'h024;
  localparam logic [11:0] AddrMbistFail2 = 12'h028;

  // Reset values
  localparam logic [31:0] IdValue = 32'h4356_5501;
  localparam logic [31:0] CtrlReset = 32'h0000_0006;

  // COMMAND bits
  localparam logic [31:0] CommandSnapshot = 32'h1;
  localparam logic [31:0] CommandMbistStart = 32'h2;

  // STATUS bits
  localparam int StatusFrameError = 0;
  localparam int StatusSnapAbort = 1;
  localparam int StatusSnapBusy = 2;
  localparam int StatusMbistBusy = 3;
  localparam int StatusMbistDone = 4;
  localparam int StatusMbistFail = 5;
  localparam int StatusCoreReset = 6;

  // Responses
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  // Minimum reset lengths, in cycles of each domain's own clock
  localparam int CoreResetCycles = 16;
  localparam int ModePinDelayCycles = 8;
  localparam int AxiResetCycles = 8;

  // Cycles after its pin falls by which a reset has surely taken effect
  localparam int ResetActCycles = 3;

  // Timing limits from the interface
  localparam int SnapshotStartLimit = 96;
  localparam int TickCyclesLimit = 1024;
  localparam int MbistCyclesLimit = 50000;
  localparam int MemoryClearCycles = 128;
  localparam int ClearEndCycles = 140;

  // Bench limits
  localparam int MaxTicks = 16;
  localparam int AxiTimeout = 400;
  localparam int EarlyStartCycles = 100;

  // Egress patterns, in cycles
  // A wrong done event is given DoneCrossingCycles to reach STATUS before it
  // is read, and BusyHoldCycles covers that wait with the reads after it.
  localparam int LastHoldCycles = 3;
  localparam int DoneCrossingCycles = 16;
  localparam int BusyHoldCycles = 80;
  localparam int FirstHoldCycles = 100;
  localparam int StallRunLimit = 100;
  localparam int ReadyRunLimit = 32;
  localparam int LongStallCycles = 64;
  localparam int BusyClearLimit = 300;

  // Addresses outside the register table
  localparam int UnmappedCount = 7;
  localparam logic [11:0] Unmapped [UnmappedCount] = '{
    12'h01C, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC
  };

endpackage
