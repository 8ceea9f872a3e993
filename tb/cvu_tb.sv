// Self-checking testbench of cvu_top, one run for each +test=NAME
`timescale 1ns / 1ps

module cvu_tb;

  import cvu_pkg::*;
  import cvu_tb_pkg::*;

  string test_name = "";
  int seed = 1;
  bit finished = 1'b0;

  // Clocks
  // axi_clk toggles in the same step as each rising edge of clk, so both
  // domains sample at exactly the same time and no delta-cycle race arises.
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

  // Design ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [BeatBits-1:0] in_data = '0;
  logic in_last = 1'b0;

  logic out_valid;
  logic out_ready = 1'b0;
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
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AxiAddrBits-1:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [AxiDataBits-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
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

  // Egress pattern coverage
  int toggle_beats = 0;
  int last_holds = 0;
  int last_falls = 0;
  int first_holds = 0;
  int long_stalls = 0;

  // Verdict
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, reason);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("egress patterns: %0d beats taken with out_ready toggling, %0d last beats held (%0d as out_last showed)",
               toggle_beats, last_holds, last_falls);
      $display("egress patterns: %0d first beats held, %0d stalls of %0d cycles or more",
               first_holds, long_stalls, LongStallCycles);
      $display("%s ended at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Watchdog
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end
  end

  // Reset and unknown-value monitors
  // Each reset acts two or three cycles after its pin falls, and outputs are
  // judged from the fifth edge on to leave room for an output register. It
  // also lasts two or three cycles past the pin, so ready and valid must stay
  // low on the first two edges after a reset of four edges or more.
  bit checks_on = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit core_release_checked = 1'b0;
  bit axi_release_checked = 1'b0;

  // The first edge after a pin falls still loads normal values, because the
  // synchroniser delays the reset. A ready or valid that must hold through that
  // edge is noted on it and checked on the next.
  bit core_onset_ready = 1'b0;
  bit axi_onset_read = 1'b0;
  bit axi_onset_write = 1'b0;
  int core_onset_checks = 0;
  int axi_onset_checks = 0;

  // Flops hold scan data until a reset that spans scan test takes effect
  // again, so the streams are not judged again before rst_n rises
  bit core_scan_reset = 1'b0;

  // In scan test the synchronisers' own flops shift too, so a reset counts
  // as taking effect anew once test_mode has fallen
  always @(posedge clk) begin
    if (rst_n !== 1'b1 && test_mode === 1'b1) begin
      core_low_edges <= 0;
      core_high_edges <= 0;
      core_release_checked <= 1'b0;
      core_scan_reset <= 1'b1;
    end else if (rst_n !== 1'b1) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      core_release_checked <= core_low_edges >= 4;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
      core_scan_reset <= 1'b0;
    end
    // Ports follow no protocol in scan test
    if (checks_on && test_mode !== 1'b1) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail("in_ready or out_valid unknown");
      end
      if (out_valid === 1'b1 && $isunknown(out_last)) begin
        fail("out_last unknown with out_valid");
      end
      if (core_low_edges >= 4 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail("in_ready or out_valid high while the core is in reset");
      end
      if (rst_n === 1'b1 && core_release_checked && core_high_edges < 2 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail("in_ready or out_valid high within two cycles of rst_n rising");
      end
      if (mbist_mode === 1'b1 && core_high_edges >= 4 && in_ready !== 1'b0) begin
        fail("in_ready high in mbist mode");
      end
    end

    // Reset onset
    if (rst_n !== 1'b1 && core_low_edges == 0) begin
      core_onset_ready <= checks_on && core_high_edges > 0 && in_ready === 1'b1 && in_valid === 1'b0 && mbist_mode === 1'b0
                          && test_mode === 1'b0;
    end
    if (rst_n !== 1'b1 && core_low_edges == 1 && core_onset_ready && test_mode === 1'b0) begin
      core_onset_checks <= core_onset_checks + 1;
      if (in_ready !== 1'b1) begin
        fail("in_ready fell on the first edge after rst_n fell");
      end
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1 && test_mode === 1'b1) begin
      axi_low_edges <= 0;
      axi_high_edges <= 0;
      axi_release_checked <= 1'b0;
    end else if (axi_rst_n !== 1'b1) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_high_edges <= 0;
      axi_release_checked <= axi_low_edges >= 4;
    end else begin
      axi_low_edges <= 0;
      axi_high_edges <= axi_high_edges + 1;
    end
    // Ports follow no protocol in scan test
    if (checks_on && test_mode !== 1'b1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("AXI ready or valid unknown");
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        fail("bresp unknown with bvalid");
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
        fail("rresp or rdata unknown with rvalid");
      end
      if (axi_low_edges >= 4
          && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        fail("AXI ready or valid high while the AXI domain is in reset");
      end
      if (axi_rst_n === 1'b1 && axi_release_checked && axi_high_edges < 2
          && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        fail("AXI ready or valid high within two cycles of axi_rst_n rising");
      end
    end

    // Reset onset
    if (axi_rst_n !== 1'b1 && axi_low_edges == 0) begin
      axi_onset_read <= checks_on && axi_high_edges > 0 && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b0 && test_mode === 1'b0;
      axi_onset_write <= checks_on && axi_high_edges > 0 && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b0 && test_mode === 1'b0;
    end
    if (axi_rst_n !== 1'b1 && axi_low_edges == 1 && (axi_onset_read || axi_onset_write) && test_mode === 1'b0) begin
      axi_onset_checks <= axi_onset_checks + 1;
      if ((axi_onset_read && s_axi_rvalid !== 1'b1) || (axi_onset_write && s_axi_bvalid !== 1'b1)) begin
        fail("rvalid or bvalid fell on the first edge after axi_rst_n fell");
      end
    end
  end

  // Mode pin stimulus
  // The bench checks its own stimulus against the window for the mode pins,
  // counting rising edges of clk. The first edge only takes the power-up values.
  bit mode_pins_sampled = 1'b0;
  logic mbist_mode_seen = 1'b0;
  logic test_mode_seen = 1'b0;
  logic rst_n_seen = 1'b0;
  logic axi_rst_n_seen = 1'b0;
  int core_reset_edges = 0;
  int both_reset_edges = 0;
  int mbist_mode_settled = CoreResetCycles;
  int test_mode_settled = CoreResetCycles;

  always @(posedge clk) begin
    if (mode_pins_sampled) begin
      if (mbist_mode !== mbist_mode_seen) begin
        if (rst_n !== 1'b0 || core_reset_edges < ModePinDelayCycles) begin
          fail("bench moved mbist_mode outside its window in a core reset");
        end
        mbist_mode_settled = 1;
      end else if (rst_n === 1'b0) begin
        mbist_mode_settled = mbist_mode_settled + 1;
      end
      if (test_mode !== test_mode_seen) begin
        if (rst_n !== 1'b0 || axi_rst_n !== 1'b0 || both_reset_edges < ModePinDelayCycles) begin
          fail("bench moved test_mode outside its window in both resets");
        end
        test_mode_settled = 1;
      end else if (rst_n === 1'b0 && axi_rst_n === 1'b0) begin
        test_mode_settled = test_mode_settled + 1;
      end
      if (test_mode !== 1'b1 && scan_en !== 1'b0) begin
        fail("bench raised scan_en outside scan test");
      end
      if (rst_n_seen === 1'b0 && rst_n !== 1'b0 && (mbist_mode_settled < CoreResetCycles || test_mode_settled < CoreResetCycles)) begin
        fail("bench released rst_n too soon after a mode pin moved");
      end
      if (axi_rst_n_seen === 1'b0 && axi_rst_n !== 1'b0 && test_mode_settled < 2 * AxiResetCycles) begin
        fail("bench released axi_rst_n too soon after test_mode moved");
      end
    end
    core_reset_edges = (rst_n === 1'b0) ? core_reset_edges + 1 : 0;
    both_reset_edges = (rst_n === 1'b0 && axi_rst_n === 1'b0) ? both_reset_edges + 1 : 0;
    mode_pins_sampled = 1'b1;
    mbist_mode_seen = mbist_mode;
    test_mode_seen = test_mode;
    rst_n_seen = rst_n;
    axi_rst_n_seen = axi_rst_n;
  end

  // Random inputs before and during reset
  // The mode pins are random only once their resets are in effect,
  // test_mode and scan_en only while both resets are asserted.
  bit core_inputs_random = 1'b0;
  bit mbist_mode_random = 1'b0;
  bit test_inputs_random = 1'b0;
  bit axi_inputs_random = 1'b0;

  always @(posedge axi_clk) begin
    if (axi_inputs_random) begin
      s_axi_awvalid <= 1'($urandom);
      s_axi_awaddr <= 12'($urandom);
      s_axi_wvalid <= 1'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
      s_axi_bready <= 1'($urandom);
      s_axi_arvalid <= 1'($urandom);
      s_axi_araddr <= 12'($urandom);
      s_axi_rready <= 1'($urandom);
    end
  end

  always @(posedge clk) begin
    if (test_inputs_random) begin
      logic mode;
      mode = 1'($urandom);
      test_mode <= mode;
      scan_en <= mode && 1'($urandom);
    end
  end

  // Ingress source
  // A beat is held until it is taken, and gaps are put only between beats.
  logic [BeatBits:0] ingress_queue [$];
  int ingress_gap_percent = 0;
  int ingress_accepted = 0;
  longint ingress_last_cycles [$];
  longint ingress_previous_cycle = -10;
  bit ingress_was_random = 1'b0;

  always @(posedge clk) begin
    if (core_inputs_random) begin
      in_valid <= 1'($urandom);
      in_last <= 1'($urandom);
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      ingress_was_random = 1'b1;
    end else if (ingress_was_random) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      ingress_was_random = 1'b0;
    end else begin
      if (checks_on && test_mode !== 1'b1 && !core_scan_reset && in_valid === 1'b1 && in_ready === 1'b1) begin
        if (cycle == ingress_previous_cycle + 1) begin
          fail("ingress took beats in two consecutive cycles");
        end
        ingress_previous_cycle = cycle;
        ingress_accepted = ingress_accepted + 1;
        if (in_last === 1'b1) begin
          ingress_last_cycles.push_back(cycle);
        end
        if (ingress_queue.size() > 0) begin
          void'(ingress_queue.pop_front());
        end
      end
      if (!(in_valid === 1'b1 && in_ready !== 1'b1)) begin
        if (ingress_queue.size() > 0 && $urandom_range(99) >= ingress_gap_percent) begin
          in_valid <= 1'b1;
          in_last <= ingress_queue[0][BeatBits];
          in_data <= ingress_queue[0][BeatBits-1:0];
        end else begin
          in_valid <= 1'b0;
          in_last <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (mbist_mode_random) begin
      mbist_mode <= 1'($urandom);
    end
    if (core_inputs_random) begin
      scan_in <= TopChains'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  end

  // Egress sink
  // out_ready changes on the falling edge of clk, so a hold can start in the
  // cycle that first shows the last beat. Holds override the pattern.
  int egress_stall_percent = 0;
  bit egress_toggle = 1'b0;
  bit egress_toggle_phase = 1'b0;
  int egress_run_limit = 0;
  int egress_run_left = 0;
  bit egress_hold = 1'b0;
  int egress_last_hold = 0;
  int egress_last_left = 0;
  bit egress_last_shown = 1'b0;

  always @(negedge clk) begin : egress_sink
    logic ready;

    // Pattern
    if (egress_toggle) begin
      ready = cycle[0] ^ egress_toggle_phase;
    end else if (egress_run_limit > 0) begin
      ready = out_ready;
      if (egress_run_left > 0) begin
        egress_run_left = egress_run_left - 1;
      end else begin
        ready = !out_ready;
        egress_run_left = ready ? $urandom_range(ReadyRunLimit - 1) : $urandom_range(egress_run_limit - 1);
      end
    end else begin
      ready = ($urandom_range(99) >= egress_stall_percent);
    end

    // Holds
    if (egress_last_hold > 0 && !egress_last_shown && out_valid === 1'b1 && out_last === 1'b1) begin
      egress_last_shown = 1'b1;
      egress_last_left = egress_last_hold;
    end
    if (egress_last_left > 0) begin
      ready = 1'b0;
      egress_last_left = egress_last_left - 1;
    end
    if (egress_hold) begin
      ready = 1'b0;
    end

    if (core_inputs_random) begin
      ready = 1'($urandom);
    end
    out_ready <= ready;
  end

  // Snapshot monitor
  // Beats are allowed only while a snapshot is armed. A core reset may end
  // an abortable one, after which no beat may come.
  logic [BeatBits-1:0] snap_expected [SnapshotBeats];
  bit snap_armed = 1'b0;
  bit snap_zero = 1'b0;
  bit snap_compare = 1'b1;
  bit snap_abortable = 1'b0;
  bit snap_done = 1'b0;
  bit snap_seen_valid = 1'b0;
  int snap_beats = 0;
  int snap_errors = 0;
  longint snap_first_valid_cycle = 0;
  longint snap_first_cycle = 0;
  longint snap_last_cycle = 0;
  bit egress_held = 1'b0;
  logic [BeatBits-1:0] egress_held_data;
  logic egress_held_last;
  logic egress_ready_before = 1'b0;
  int stall_length = 0;

  always @(posedge clk) begin : egress_monitor
    logic [BeatBits-1:0] expected;

    // Stall stability
    if (checks_on && egress_held && rst_n === 1'b1 && core_high_edges >= 4) begin
      if (out_valid !== 1'b1 || out_data !== egress_held_data || out_last !== egress_held_last) begin
        fail("egress beat changed while out_ready was low");
      end
    end

    // Pattern coverage
    if (checks_on && test_mode !== 1'b1 && !core_scan_reset && snap_armed && out_valid === 1'b1 && out_ready !== 1'b1) begin
      if (!egress_held && out_last === 1'b1) begin
        last_holds = last_holds + 1;
        if (egress_ready_before === 1'b1) begin
          last_falls = last_falls + 1;
        end
      end
      if (!egress_held && snap_beats == 0) begin
        first_holds = first_holds + 1;
      end
      stall_length = stall_length + 1;
      if (stall_length == LongStallCycles) begin
        long_stalls = long_stalls + 1;
      end
    end else begin
      stall_length = 0;
    end
    egress_held = (out_valid === 1'b1 && out_ready !== 1'b1);
    egress_held_data = out_data;
    egress_held_last = out_last;

    // Abort by core reset
    if (snap_armed && snap_abortable && core_low_edges >= 4) begin
      snap_armed = 1'b0;
    end

    if (out_valid === 1'b1 && snap_armed && !snap_seen_valid) begin
      snap_seen_valid = 1'b1;
      snap_first_valid_cycle = cycle;
    end

    // Beats
    if (checks_on && test_mode !== 1'b1 && !core_scan_reset && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (!snap_armed) begin
        fail("egress beat without a requested snapshot");
      end else begin
        expected = snap_zero ? '0 : snap_expected[snap_beats];
        if (snap_beats == 0) begin
          snap_first_cycle = cycle;
        end
        snap_last_cycle = cycle;
        if (egress_toggle && egress_ready_before === 1'b0) begin
          toggle_beats = toggle_beats + 1;
        end
        if (snap_compare && out_data !== expected) begin
          if (snap_errors < 8) begin
            $display("mismatch on beat %0d (row %0d, columns %0d to %0d): got %h, expected %h",
                     snap_beats, snap_beats / 32, 4 * (snap_beats % 32), 4 * (snap_beats % 32) + 3,
                     out_data, expected);
          end
          snap_errors = snap_errors + 1;
        end
        if (out_last !== 1'(snap_beats == SnapshotBeats - 1)) begin
          fail($sformatf("out_last is %b on beat %0d", out_last, snap_beats));
        end
        snap_beats = snap_beats + 1;
        if (out_last === 1'b1) begin
          snap_done = 1'b1;
          snap_armed = 1'b0;
        end
      end
    end
    egress_ready_before = out_ready;
  end

  // Model cases
  logic [BeatBits-1:0] case_beats [MaxTicks * BeatsPerTick];
  logic [31:0] case_info [1 + 3 * MaxTicks];
  string case_name = "";
  int case_ticks = 0;
  int case_k = 0;

  // Words in a hex file, or -1 when it can't be opened
  function automatic int count_words(input string path);
    int descriptor;
    int count;
    string word;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return -1;
    end
    count = 0;
    while ($fscanf(descriptor, "%s", word) == 1) begin
      count = count + 1;
    end
    $fclose(descriptor);
    return count;
  endfunction

  task automatic load_case(input string name, input int k, input int ticks);
    string path;
    int words;

    path = {"tests/cases/", name, ".info.hex"};
    words = count_words(path);
    if (words < 0) begin
      fail({"can't open ", path});
    end
    if (words != 1 + 3 * ticks) begin
      fail($sformatf("%s has %0d words, expected %0d", path, words, 1 + 3 * ticks));
    end
    $readmemh(path, case_info, 0, 3 * ticks);
    if (case_info[0] != 32'(ticks) || case_info[1] != 32'(k)) begin
      fail($sformatf("%s gives %0d ticks and k %0d first, expected %0d ticks and k %0d first",
                     path, case_info[0], case_info[1], ticks, k));
    end

    path = {"tests/cases/", name, ".ticks.hex"};
    words = count_words(path);
    if (words < 0) begin
      fail({"can't open ", path});
    end
    if (words != BeatsPerTick * ticks) begin
      fail($sformatf("%s has %0d beats, expected %0d", path, words, BeatsPerTick * ticks));
    end
    $readmemh(path, case_beats, 0, BeatsPerTick * ticks - 1);

    case_name = name;
    case_k = k;
    case_ticks = ticks;
  endtask

  function automatic logic [31:0] case_tick_k(input int tick);
    return case_info[tick];
  endfunction

  function automatic logic [31:0] case_delta(input int tick);
    return case_info[case_ticks + tick];
  endfunction

  function automatic logic [31:0] case_mu(input int tick);
    return case_info[2 * case_ticks + tick];
  endfunction

  task automatic load_snapshot(input string name, input int ticks);
    string path;
    int words;
    path = $sformatf("tests/cases/%s.snap_%0d.hex", name, ticks);
    words = count_words(path);
    if (words < 0) begin
      fail({"can't open ", path});
    end
    if (words != SnapshotBeats) begin
      fail($sformatf("%s has %0d beats, expected %0d", path, words, SnapshotBeats));
    end
    $readmemh(path, snap_expected);
  endtask

  // AXI4-Lite master
  // The bench samples and drives at the falling edge of clk just before each
  // rising edge of axi_clk, which keeps it clear of the design's edges in
  // every simulator. An access in flight is given up when axi_rst_n falls,
  // as the master would be reset with the slave.
  task automatic axi_edge();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;
  event write_accepted;
  int axi_response_delay = 0;
  bit axi_late_reset = 1'b0;

  // Edges of rst_n low up to and including the one that accepted the last
  // write, 0 when rst_n was high on it
  int write_reset_edges = 0;

  always @(posedge axi_clk) begin
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      write_reset_edges <= (rst_n === 1'b0) ? core_low_edges + 1 : 0;
    end
  end

  // The master gives up once its own reset has acted. With axi_late_reset
  // it goes on for the first edges, as a master whose reset comes later.
  function automatic bit axi_master_in_reset();
    return axi_rst_n !== 1'b1 && (!axi_late_reset || axi_low_edges >= 4);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    int waited;
    completed = 1'b0;
    response = 2'bxx;

    // Address and data together
    axi_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awready !== 1'b1) begin
      if (s_axi_wready === 1'b1) begin
        fail("wready without awready");
      end
      axi_edge();
      if (axi_master_in_reset()) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AxiTimeout) begin
        fail($sformatf("write to 0x%03h not accepted", address));
      end
    end
    if (s_axi_wready !== 1'b1) begin
      fail("awready without wready");
    end
    write_accept_cycle = cycle;
    -> write_accepted;
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // Response
    for (int delay = 0; delay < axi_response_delay; delay++) begin
      axi_edge();
      if (axi_master_in_reset()) begin
        return;
      end
    end
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      axi_edge();
      if (axi_master_in_reset()) begin
        s_axi_bready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AxiTimeout) begin
        fail($sformatf("no write response from 0x%03h", address));
      end
    end
    response = s_axi_bresp;
    completed = 1'b1;
    axi_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;

    // Address
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      axi_edge();
      if (axi_master_in_reset()) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AxiTimeout) begin
        fail($sformatf("read of 0x%03h not accepted", address));
      end
    end
    read_accept_cycle = cycle;
    axi_edge();
    s_axi_arvalid = 1'b0;

    // Data
    for (int delay = 0; delay < axi_response_delay; delay++) begin
      axi_edge();
      if (axi_master_in_reset()) begin
        return;
      end
    end
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_edge();
      if (axi_master_in_reset()) begin
        s_axi_rready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AxiTimeout) begin
        fail($sformatf("no read data from 0x%03h", address));
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    completed = 1'b1;
    axi_edge();
    s_axi_rready = 1'b0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RespOkay: return "OKAY";
      RespSlverr: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (!completed || response !== expected) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %s, expected %s",
                     what, data, address, response_name(response), response_name(expected)));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed || response !== expected) begin
      fail($sformatf("%s: read of 0x%03h answered %s, expected %s",
                     what, address, response_name(response), response_name(expected)));
    end
    if (expected == RespSlverr) begin
      expected_data = '0;
    end
    if (data !== expected_data) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected_data));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed || response !== RespOkay) begin
      fail($sformatf("read of 0x%03h answered %s", address, response_name(response)));
    end
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    write_check(address, data, 4'hF, RespOkay, "register write");
  endtask

  task automatic read_status(output logic [31:0] status);
    read_okay(AddrStatus, status);
  endtask

  task automatic check_status_bit(input int index, input bit expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[index] !== expected) begin
      fail($sformatf("%s: STATUS is 0x%08h, bit %0d should be %0d", what, status, index, expected));
    end
  endtask

  // Clock waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic align_axi_phase(input bit second);
    axi_edge();
    if (second) begin
      @(negedge clk);
    end
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset(input int axi_cycles);
    @(negedge clk);
    axi_rst_n <= 1'b0;
    wait_cycles(2 * axi_cycles);
    axi_rst_n <= 1'b1;
  endtask

  task automatic both_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    wait_cycles(8);
    polls = 0;
    forever begin
      read_status(status);
      if (status[StatusCoreReset] === 1'b0) begin
        break;
      end
      polls = polls + 1;
      if (polls > 50) begin
        fail("STATUS.CORE_RESET stays high after rst_n rose");
      end
    end
  endtask

  // Ingress helpers
  task automatic push_beat(input logic [BeatBits-1:0] data, input bit last);
    ingress_queue.push_back({last, data});
  endtask

  task automatic push_tick(input int tick);
    for (int beat = 0; beat < BeatsPerTick; beat++) begin
      push_beat(case_beats[BeatsPerTick * tick + beat], beat == BeatsPerTick - 1);
    end
  endtask

  // One beat with in_last ends the discard that follows every core reset.
  task automatic push_resync();
    push_beat({$urandom, $urandom, $urandom, $urandom}, 1'b1);
  endtask

  task automatic push_random_beats(input int count, input int last_beat);
    for (int beat = 1; beat <= count; beat++) begin
      push_beat({$urandom, $urandom, $urandom, $urandom}, beat == last_beat);
    end
  endtask

  task automatic wait_ingress_idle(input int limit);
    int waited;
    waited = 0;
    while (ingress_queue.size() > 0 || in_valid === 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("ingress stalled with %0d beats queued", ingress_queue.size()));
      end
    end
  endtask

  task automatic wait_accepted(input int count, input int limit);
    int waited;
    waited = 0;
    while (ingress_accepted < count) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("ingress took %0d beats, expected %0d", ingress_accepted, count));
      end
    end
  endtask

  // Results over AXI
  task automatic wait_tick_count(input int count, input int limit);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_okay(AddrTickCount, value);
      if (value == 32'(count)) begin
        break;
      end
      if (value > 32'(count)) begin
        fail($sformatf("TICK_COUNT is %0d, expected %0d", value, count));
      end
      if (cycle - start > limit) begin
        fail($sformatf("TICK_COUNT stays at %0d, expected %0d", value, count));
      end
    end
  endtask

  task automatic check_results(input int tick);
    read_check(AddrTickCount, 32'(tick), RespOkay, $sformatf("%s tick %0d", case_name, tick));
    read_check(AddrDelta, case_delta(tick), RespOkay, $sformatf("%s delta after tick %0d", case_name, tick));
    read_check(AddrMu, case_mu(tick), RespOkay, $sformatf("%s mu after tick %0d", case_name, tick));
  endtask

  // With ticks back to back the results of a tick are only briefly the
  // current ones, so TICK_COUNT is read again after them.
  task automatic check_current_results(input int tick);
    check_results(tick);
    read_check(AddrTickCount, 32'(tick), RespOkay, $sformatf("%s tick %0d still the last after its results", case_name, tick));
  endtask

  task automatic check_cleared_results(input string what);
    read_check(AddrTickCount, 0, RespOkay, what);
    read_check(AddrDelta, 0, RespOkay, what);
    read_check(AddrMu, 0, RespOkay, what);
  endtask

  // Sends ticks one at a time and checks the results after each.
  task automatic run_ticks(input int first, input int last);
    for (int tick = first; tick <= last; tick++) begin
      push_tick(tick - 1);
      wait_ingress_idle(4000);
      wait_tick_count(tick, 3000);
      check_results(tick);
    end
  endtask

  // Snapshots
  task automatic arm_snapshot(input bit zero, input bit abortable);
    snap_compare = 1'b1;
    snap_zero = zero;
    snap_abortable = abortable;
    snap_beats = 0;
    snap_errors = 0;
    snap_done = 1'b0;
    snap_seen_valid = 1'b0;
    snap_armed = 1'b1;
  endtask

  task automatic wait_snapshot_done(input int limit);
    longint start;
    start = cycle;
    while (!snap_done) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("snapshot ended after %0d of %0d beats", snap_beats, SnapshotBeats));
      end
    end
    if (snap_errors > 0) begin
      fail($sformatf("snapshot has %0d wrong beats", snap_errors));
    end
  endtask

  // Requests a snapshot and compares it with the case's snap_N file, or with
  // zero when ticks is negative. start_limit bounds the first beat's delay
  // after the request, 0 leaves it unchecked.
  task automatic snapshot_check(input string name, input int ticks, input int start_limit);
    longint request_cycle;
    if (ticks >= 0) begin
      load_snapshot(name, ticks);
    end
    arm_snapshot(ticks < 0, 1'b0);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    request_cycle = write_accept_cycle;
    wait_snapshot_done(40 * SnapshotBeats);
    if (start_limit > 0 && snap_first_valid_cycle - request_cycle > start_limit) begin
      fail($sformatf("first snapshot beat %0d cycles after the request, limit %0d",
                     snap_first_valid_cycle - request_cycle, start_limit));
    end
  endtask

  // Backpressure patterns
  // A hold that ends before the STATUS checks would let a wrong done pass.
  task automatic last_hold_guard();
    if (snap_done || egress_last_left == 0) begin
      fail("the last beat was taken before the STATUS checks ended");
    end
  endtask

  // The snapshot's last beat waits hold_cycles from the cycle that first
  // shows it. With busy_check, STATUS is read during the wait.
  task automatic held_last_check(input string name, input int ticks, input int hold_cycles, input bit busy_check);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    int holds;
    int falls;
    longint start;

    holds = last_holds;
    falls = last_falls;
    load_snapshot(name, ticks);
    egress_last_shown = 1'b0;
    egress_last_hold = hold_cycles;
    arm_snapshot(1'b0, 1'b0);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");

    // Done only after the last beat is taken
    if (busy_check) begin
      start = cycle;
      while (!egress_last_shown) begin
        @(negedge clk);
        if (cycle - start > 2 * SnapshotBeats) begin
          fail($sformatf("no out_last after %0d of %0d beats", snap_beats, SnapshotBeats));
        end
      end
      start = cycle;
      wait_cycles(DoneCrossingCycles);
      read_status(status);
      last_hold_guard();
      if (status[StatusSnapBusy] !== 1'b1 || status[StatusSnapAbort] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h while the last beat waits", status));
      end
      axi_write(AddrCommand, CommandSnapshot, 4'hF, response, completed);
      last_hold_guard();
      if (!completed || response !== RespSlverr) begin
        fail($sformatf("SNAPSHOT while the last beat waits answered %s", response_name(response)));
      end
      $display("last beat held %0d cycles, STATUS checked after %0d", hold_cycles, cycle - start);
    end

    wait_snapshot_done(2 * SnapshotBeats + hold_cycles);
    egress_last_hold = 0;
    if (last_holds != holds + 1 || last_falls != falls + 1) begin
      fail($sformatf("last beat held %0d times, %0d of them as out_last showed, expected once",
                     last_holds - holds, last_falls - falls));
    end
    start = cycle;
    forever begin
      read_status(status);
      if (status[StatusSnapBusy] === 1'b0) begin
        break;
      end
      if (cycle - start > BusyClearLimit) begin
        fail($sformatf("SNAP_BUSY still high %0d cycles after the last beat", BusyClearLimit));
      end
    end
    if (status[StatusSnapAbort] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h after a snapshot with its last beat held", status));
    end
  endtask

  // out_ready toggles every cycle through the snapshot, in both phases
  task automatic toggle_check(input string name, input int ticks);
    int beats;
    for (int phase = 0; phase < 2; phase++) begin
      beats = toggle_beats;
      egress_toggle_phase = phase[0];
      egress_toggle = 1'b1;
      snapshot_check(name, ticks, 0);
      egress_toggle = 1'b0;
      if (toggle_beats != beats + SnapshotBeats) begin
        fail($sformatf("%0d beats taken with out_ready toggling, expected %0d", toggle_beats - beats, SnapshotBeats));
      end
      $display("snapshot with out_ready toggling in phase %0d took %0d cycles", phase,
               snap_last_cycle - snap_first_cycle + 1);
    end
  endtask

  // out_ready low from before the request until the first beat has waited,
  // then long random runs of stalls
  task automatic held_first_check(input string name, input int ticks);
    int holds;
    int stalls;
    longint start;

    holds = first_holds;
    load_snapshot(name, ticks);
    egress_hold = 1'b1;
    wait_cycles(2);
    arm_snapshot(1'b0, 1'b0);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    start = cycle;
    while (!snap_seen_valid) begin
      @(negedge clk);
      if (cycle - start > 2 * SnapshotBeats) begin
        fail("no first beat with out_ready low");
      end
    end
    wait_cycles(FirstHoldCycles);
    if (snap_beats != 0 || out_valid !== 1'b1) begin
      fail("first beat not held while out_ready was low");
    end

    stalls = long_stalls;
    egress_run_left = 0;
    egress_run_limit = StallRunLimit;
    egress_hold = 1'b0;
    wait_snapshot_done(40 * SnapshotBeats);
    egress_run_limit = 0;
    if (first_holds != holds + 1 || long_stalls == stalls) begin
      fail($sformatf("%0d first beats held and %0d long stalls, expected one and more",
                     first_holds - holds, long_stalls - stalls));
    end
    $display("snapshot with long stall runs took %0d cycles, %0d stalls of %0d cycles or more",
             snap_last_cycle - snap_first_cycle + 1, long_stalls - stalls, LongStallCycles);
  endtask

  // Runs
  task automatic start_run(input bit mbist);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(ModePinDelayCycles);
    mbist_mode <= mbist;
    wait_cycles(2 * CoreResetCycles - ModePinDelayCycles);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_cycles(6);
    checks_on = 1'b1;
    wait_core_ready();
    if (!mbist) begin
      push_resync();
    end
  endtask

  task automatic report_cycles(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Workload: back-to-back ticks with in_valid held high
  task automatic run_workload();
    longint span;
    longint tick_cycles;
    int steady;

    load_case("workload", 5, 12);
    start_run(1'b0);
    write_okay(AddrCtrl, 32'(case_k));
    wait_ingress_idle(200);

    for (int tick = 0; tick < case_ticks; tick++) begin
      push_tick(tick);
    end
    wait_ingress_idle(case_ticks * 1200);
    wait_tick_count(case_ticks, 3000);

    // The first two ticks fill both banks at once, so the rate is taken from the third on.
    if (ingress_last_cycles.size() != case_ticks + 1) begin
      fail($sformatf("%0d beats with in_last taken, expected %0d", ingress_last_cycles.size(), case_ticks + 1));
    end
    steady = case_ticks - 3;
    span = ingress_last_cycles[case_ticks] - ingress_last_cycles[3];
    tick_cycles = (span + steady - 1) / steady;
    report_cycles("tick_cycles", tick_cycles);
    if (tick_cycles > TickCyclesLimit) begin
      fail($sformatf("%0d cycles per tick, limit %0d", tick_cycles, TickCyclesLimit));
    end

    check_results(case_ticks);
    snapshot_check("workload", case_ticks, SnapshotStartLimit);
  endtask

  // Snapshot: before the first tick, between ticks, and right after a tick whose delta changed
  task automatic run_snapshot();
    logic [31:0] status;
    longint tick_seen;
    longint latency;
    logic [BeatBits-1:0] any_bits;

    load_case("delta_step", 3, 3);
    if (case_delta(3) == case_delta(2)) begin
      fail("delta_step keeps delta from tick 2 to tick 3");
    end
    start_run(1'b0);
    write_okay(AddrCtrl, 32'(case_k));
    wait_cycles(200);

    // Before the first tick
    load_snapshot("delta_step", 0);
    any_bits = '0;
    foreach (snap_expected[beat]) begin
      any_bits = any_bits | snap_expected[beat];
    end
    if (any_bits != '0) begin
      fail("delta_step.snap_0 is not all zero");
    end
    snapshot_check("", -1, SnapshotStartLimit);

    // Between ticks, with out_ready high
    run_ticks(1, 2);
    fork
      snapshot_check("delta_step", 2, SnapshotStartLimit);
      begin
        wait_cycles(1000);
        check_status_bit(StatusSnapBusy, 1'b1, "during a snapshot");
      end
    join
    report_cycles("snapshot_cycles", snap_last_cycle - snap_first_cycle + 1);
    if (snap_last_cycle - snap_first_cycle + 1 != SnapshotBeats) begin
      fail($sformatf("snapshot took %0d cycles with out_ready high", snap_last_cycle - snap_first_cycle + 1));
    end
    check_status_bit(StatusSnapBusy, 1'b0, "after a snapshot");

    // Requested during the sweep of tick 3, so it must carry tick 3's delta and mu
    // The end of the sweep is not seen at the ports, but it comes before
    // TICK_COUNT shows the tick, so the first beat is timed from that read.
    push_tick(2);
    wait_ingress_idle(2000);
    wait_cycles(24);
    load_snapshot("delta_step", 3);
    arm_snapshot(1'b0, 1'b0);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot during a sweep");
    fork
      wait_snapshot_done(2 * SnapshotBeats);
      begin
        wait_tick_count(3, 2000);
        tick_seen = read_accept_cycle;
      end
    join
    latency = snap_first_valid_cycle - tick_seen;
    $display("first beat %0d cycles after TICK_COUNT showed the tick", latency);
    if (latency > SnapshotStartLimit) begin
      fail($sformatf("first beat %0d cycles after TICK_COUNT showed the tick swept during the request", latency));
    end
    check_results(3);
    read_status(status);
    if (status[StatusSnapBusy] !== 1'b0 || status[StatusSnapAbort] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h after the snapshot", status));
    end

    // Last beat held from the cycle that shows it, briefly and across STATUS reads
    held_last_check("delta_step", 3, 1, 1'b0);
    held_last_check("delta_step", 3, LastHoldCycles, 1'b0);
    held_last_check("delta_step", 3, BusyHoldCycles, 1'b1);

    // out_ready toggling
    toggle_check("delta_step", 3);
  endtask

  // Stalls: random gaps on ingress and random out_ready
  task automatic run_stalls();
    load_case("workload", 5, 12);
    start_run(1'b0);
    write_okay(AddrCtrl, 32'(case_k));

    ingress_gap_percent = 40;
    egress_stall_percent = 50;
    for (int tick = 0; tick < case_ticks - 2; tick++) begin
      push_tick(tick);
    end
    wait_ingress_idle(case_ticks * 2000);
    wait_tick_count(case_ticks - 2, 3000);
    check_results(case_ticks - 2);

    // The last two ticks arrive during a snapshot, which holds their sweeps off
    // while both banks fill. The case has no file for this snapshot, so only
    // its framing is checked.
    arm_snapshot(1'b0, 1'b0);
    snap_compare = 1'b0;
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    push_tick(case_ticks - 2);
    push_tick(case_ticks - 1);
    wait_snapshot_done(40 * SnapshotBeats);
    wait_ingress_idle(4000);
    wait_tick_count(case_ticks, 3000);
    check_results(case_ticks);
    snapshot_check("workload", case_ticks, 0);

    // Again with longer stalls, which fill the egress buffer
    egress_stall_percent = 75;
    snapshot_check("workload", case_ticks, 0);
    egress_stall_percent = 0;
    ingress_gap_percent = 0;
    check_results(case_ticks);

    // First beat held, then long stall runs
    held_first_check("workload", case_ticks);
  endtask

  // A tick that breaks framing sets FRAME_ERR, is dropped and changes nothing.
  task automatic bad_tick(input int beats, input int last_beat, input string what);
    push_random_beats(beats, last_beat);
    wait_ingress_idle(400);
    wait_cycles(40);
    check_status_bit(StatusFrameError, 1'b1, what);
    write_check(AddrStatus, 32'h1, 4'hF, RespOkay, "FRAME_ERR clear");
    check_status_bit(StatusFrameError, 1'b0, "after FRAME_ERR was cleared");
  endtask

  // A good tick, then a bad one whose in_last comes while that tick's sweep
  // runs, which must leave the swept bank alone. With follow the next good
  // tick is queued straight behind it and fills the free bank during the same
  // sweep, and one more beat waits until that sweep frees its bank.
  task automatic bad_tick_in_sweep(input int tick, input int beats, input int delay, input bit follow);
    int base;
    longint good_last;
    longint bad_first;
    longint bad_last;
    longint sweep_over;
    longint started_by;
    string seen_by;
    string what;

    what = $sformatf("%0d-beat tick in the sweep of tick %0d", beats, tick);

    // Good tick
    base = ingress_accepted;
    push_tick(tick - 1);
    wait_accepted(base + BeatsPerTick, 4000);
    good_last = ingress_last_cycles[$];

    // Bad tick, then the next good tick and a one-beat probe
    wait_cycles(delay);
    push_random_beats(beats, beats);
    if (follow) begin
      push_tick(tick);
      push_random_beats(1, 1);
    end
    wait_accepted(base + BeatsPerTick + 1, 4000);
    bad_first = cycle - 1;
    wait_accepted(base + BeatsPerTick + beats, 4000);
    bad_last = ingress_last_cycles[$];

    // End of the sweep, seen from outside
    // Both banks are in use until the sweep ends, so the probe is taken no
    // earlier. Without it TICK_COUNT is polled, which moves after the sweep.
    if (follow) begin
      wait_accepted(base + 2 * BeatsPerTick + beats + 1, 4000);
      sweep_over = ingress_last_cycles[$];
      seen_by = "bank free after";
    end else begin
      wait_tick_count(tick, 3000);
      sweep_over = cycle;
      seen_by = "TICK_COUNT moved by";
    end

    // Inside the sweep
    // The sweep can't start before the tick's last beat and lasts SweepCycles,
    // so it had started by sweep_over - SweepCycles and could not end before
    // good_last + SweepCycles.
    started_by = sweep_over - SweepCycles - good_last;
    $display("%0d-beat bad tick taken %0d to %0d cycles after the last beat of tick %0d, whose sweep of %0d cycles had started by cycle %0d (%s %0d)",
             beats, bad_first - good_last, bad_last - good_last, tick, SweepCycles, started_by,
             seen_by, sweep_over - good_last);
    if (bad_last - good_last < started_by || bad_last - good_last >= SweepCycles) begin
      fail($sformatf("in_last of the %s came outside the sweep", what));
    end

    // Results of the good ticks
    wait_ingress_idle(4000);
    wait_tick_count(tick, 3000);
    check_results(tick);
    if (follow) begin
      wait_tick_count(tick + 1, 3000);
      check_results(tick + 1);
    end

    check_status_bit(StatusFrameError, 1'b1, {"after a ", what});
    write_check(AddrStatus, 32'h1, 4'hF, RespOkay, "FRAME_ERR clear");
    check_status_bit(StatusFrameError, 1'b0, "after FRAME_ERR was cleared");
  endtask

  // Framing: short and long ticks, bad ticks during sweeps, FRAME_ERR and resynchronisation
  task automatic run_framing();
    load_case("delta_step", 3, 3);
    start_run(1'b0);
    write_okay(AddrCtrl, 32'(case_k));
    wait_ingress_idle(200);
    check_status_bit(StatusFrameError, 1'b0, "after the discard that follows reset");

    // Short tick, and the clear's byte strobe
    push_random_beats(9, 9);
    wait_ingress_idle(400);
    wait_cycles(40);
    check_status_bit(StatusFrameError, 1'b1, "after a tick of 9 beats");
    write_check(AddrStatus, 32'h1, 4'h0, RespOkay, "FRAME_ERR clear without strobe");
    check_status_bit(StatusFrameError, 1'b1, "after a clear without its strobe");
    write_check(AddrStatus, 32'h1, 4'h1, RespOkay, "FRAME_ERR clear");
    check_status_bit(StatusFrameError, 1'b0, "after FRAME_ERR was cleared");

    bad_tick(1, 1, "after a tick of one beat");
    bad_tick(20, 20, "after a tick of 20 beats");
    bad_tick(32, 32, "after 32 beats with in_last on the last only");
    wait_cycles(SweepCycles + 200);
    read_check(AddrTickCount, 0, RespOkay, "after dropped ticks");

    // Good ticks between bad ones
    run_ticks(1, 1);
    bad_tick(15, 15, "after a tick of 15 beats");
    run_ticks(2, 2);
    bad_tick(17, 17, "after a tick of 17 beats");
    run_ticks(3, 3);
    check_status_bit(StatusFrameError, 1'b0, "after good ticks");
    snapshot_check("delta_step", 3, SnapshotStartLimit);

    // Bad ticks during sweeps, into either bank
    // The first sweep after a reset waits for the memory clear, which would
    // put the first bad tick ahead of it.
    core_reset(CoreResetCycles);
    wait_core_ready();
    wait_cycles(MemoryClearCycles);
    push_resync();
    wait_ingress_idle(200);
    check_cleared_results("after the core reset");
    load_case("workload", 5, 12);
    write_okay(AddrCtrl, 32'(case_k));

    bad_tick_in_sweep(1, 10, 16, 1'b1);
    bad_tick_in_sweep(3, 1, 100, 1'b0);
    bad_tick_in_sweep(4, 15, 8, 1'b1);
    bad_tick_in_sweep(6, 10, 400, 1'b0);
    bad_tick_in_sweep(7, 1, 100, 1'b1);
    bad_tick_in_sweep(9, 10, 100, 1'b0);
    run_ticks(10, 12);
    check_status_bit(StatusFrameError, 1'b0, "after good ticks");
    snapshot_check("workload", 12, SnapshotStartLimit);
  endtask

  // Write and read of one register issued in the same cycle
  task automatic same_cycle_access(input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    logic [31:0] expected;

    fork
      axi_write(AddrCtrl, new_value, 4'hF, write_response, write_done);
      axi_read(AddrCtrl, data, read_response, read_done);
    join
    if (!write_done || !read_done || write_response !== RespOkay || read_response !== RespOkay) begin
      fail("write and read in the same cycle did not both complete with OKAY");
    end
    if (read_accept_cycle == write_accept_cycle) begin
      $display("write and read of CTRL accepted in the same cycle");
    end
    expected = (read_accept_cycle <= write_accept_cycle) ? old_value : new_value;
    if (data !== expected) begin
      fail($sformatf("read of CTRL beside a write gave 0x%08h, expected 0x%08h", data, expected));
    end
    read_check(AddrCtrl, new_value, RespOkay, "CTRL after the write beside a read");
  endtask

  // Core reset held long enough to see STATUS.CORE_RESET, mode set inside it
  task automatic hold_core_reset(input bit mbist);
    logic [31:0] status;
    int polls;
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(ModePinDelayCycles);
    mbist_mode <= mbist;
    wait_cycles(CoreResetCycles);
    polls = 0;
    forever begin
      read_status(status);
      if (status[StatusCoreReset] === 1'b1) begin
        break;
      end
      polls = polls + 1;
      if (polls > 20) begin
        fail("STATUS.CORE_RESET stays low with rst_n asserted");
      end
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n <= 1'b1;
    wait_core_ready();
  endtask

  // AXI: registers, reset values, strobes and every access outcome
  task automatic run_axi();
    logic [31:0] status;

    load_case("delta_step", 3, 3);
    start_run(1'b0);

    // Reset values
    read_check(AddrId, IdValue, RespOkay, "ID");
    read_check(AddrCtrl, CtrlReset, RespOkay, "CTRL reset value");
    read_check(AddrCommand, 0, RespOkay, "COMMAND reads 0");
    read_check(AddrStatus, 0, RespOkay, "STATUS reset value");
    check_cleared_results("reset value");
    read_check(AddrMbistFail0, 0, RespOkay, "MBIST_FAIL0 reset value");
    read_check(AddrMbistFail1, 0, RespOkay, "MBIST_FAIL1 reset value");
    read_check(AddrMbistFail2, 0, RespOkay, "MBIST_FAIL2 reset value");

    // Addresses outside the table
    foreach (Unmapped[index]) begin
      read_check(Unmapped[index], 0, RespSlverr, "unmapped read");
      write_check(Unmapped[index], 32'hFFFF_FFFF, 4'hF, RespSlverr, "unmapped write");
    end

    // Read-only registers refuse writes and keep their value
    write_check(AddrId, 32'h0, 4'hF, RespSlverr, "write to ID");
    write_check(AddrTickCount, 32'h5, 4'hF, RespSlverr, "write to TICK_COUNT");
    write_check(AddrDelta, 32'h5, 4'hF, RespSlverr, "write to DELTA");
    write_check(AddrMu, 32'h5, 4'hF, RespSlverr, "write to MU");
    write_check(AddrMbistFail0, 32'hFFFF_FFFF, 4'hF, RespSlverr, "write to MBIST_FAIL0");
    write_check(AddrMbistFail1, 32'hFFFF_FFFF, 4'hF, RespSlverr, "write to MBIST_FAIL1");
    write_check(AddrMbistFail2, 32'hFFFF_FFFF, 4'hF, RespSlverr, "write to MBIST_FAIL2");
    read_check(AddrId, IdValue, RespOkay, "ID after a write");
    check_cleared_results("after refused writes");
    read_check(AddrMbistFail0, 0, RespOkay, "MBIST_FAIL0 after a write");
    read_check(AddrMbistFail1, 0, RespOkay, "MBIST_FAIL1 after a write");
    read_check(AddrMbistFail2, 0, RespOkay, "MBIST_FAIL2 after a write");

    // Address bits 1 and 0 are ignored
    read_check(12'h003, IdValue, RespOkay, "ID at 0x003");
    read_check(12'h001, IdValue, RespOkay, "ID at 0x001");
    write_check(12'h006, 32'h9, 4'hF, RespOkay, "CTRL at 0x006");
    read_check(12'h005, 32'h9, RespOkay, "CTRL at 0x005");

    // Byte strobes
    write_check(AddrCtrl, 32'hFFFF_FFF5, 4'h0, RespOkay, "CTRL without strobes");
    read_check(AddrCtrl, 32'h9, RespOkay, "CTRL after a write without strobes");
    write_check(AddrCtrl, 32'h0000_0003, 4'hE, RespOkay, "CTRL without byte 0");
    read_check(AddrCtrl, 32'h9, RespOkay, "CTRL after a write without byte 0");
    write_check(AddrCtrl, 32'hFFFF_FFFC, 4'h1, RespOkay, "CTRL byte 0");
    read_check(AddrCtrl, 32'hC, RespOkay, "CTRL keeps only K");
    write_check(AddrCtrl, 32'hFFFF_FFFF, 4'hF, RespOkay, "CTRL all ones");
    read_check(AddrCtrl, 32'hF, RespOkay, "CTRL keeps only K");

    // Write and read in the same cycle
    same_cycle_access(32'hF, 32'h5);
    same_cycle_access(32'h5, 32'hA);

    // COMMAND outcomes in func mode
    write_check(AddrCommand, CommandMbistStart, 4'hF, RespSlverr, "MBIST_START with mbist_mode low");
    write_check(AddrCommand, CommandSnapshot | CommandMbistStart, 4'hF, RespSlverr, "COMMAND with both bits");
    write_check(AddrCommand, CommandSnapshot, 4'hE, RespOkay, "SNAPSHOT without byte 0");
    wait_cycles(300);
    read_check(AddrStatus, 0, RespOkay, "STATUS after refused commands");

    // SNAPSHOT while SNAP_BUSY
    arm_snapshot(1'b1, 1'b0);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    check_status_bit(StatusSnapBusy, 1'b1, "after a snapshot request");
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespSlverr, "SNAPSHOT while SNAP_BUSY");
    wait_snapshot_done(2 * SnapshotBeats);
    wait_cycles(300);
    check_status_bit(StatusSnapBusy, 1'b0, "after the snapshot");

    // CTRL written during a sweep: the sweep keeps its k
    write_okay(AddrCtrl, 32'(case_k));
    push_tick(0);
    wait_ingress_idle(400);
    wait_cycles(40);
    write_check(AddrCtrl, 32'h9, 4'hF, RespOkay, "CTRL during a sweep");
    wait_tick_count(1, 2000);
    check_results(1);
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(2, 2);

    // Core registers answer SLVERR while the core is in reset
    hold_core_reset(1'b0);
    read_check(AddrTickCount, 0, RespSlverr, "TICK_COUNT in core reset");
    read_check(AddrDelta, 0, RespSlverr, "DELTA in core reset");
    read_check(AddrMu, 0, RespSlverr, "MU in core reset");
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespSlverr, "SNAPSHOT in core reset");
    write_check(AddrCommand, CommandMbistStart, 4'hF, RespSlverr, "MBIST_START in core reset");
    read_check(AddrCtrl, 32'(case_k), RespOkay, "CTRL in core reset");
    read_check(AddrId, IdValue, RespOkay, "ID in core reset");
    release_core_reset();
    push_resync();
    check_cleared_results("after a core reset");
    read_check(AddrStatus, 0, RespOkay, "STATUS after a core reset with nothing pending");

    // COMMAND outcomes in mbist mode
    hold_core_reset(1'b1);
    write_check(AddrCommand, CommandMbistStart, 4'hF, RespSlverr, "MBIST_START in core reset in mbist mode");
    release_core_reset();
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespSlverr, "SNAPSHOT in mbist mode");
    write_check(AddrCommand, CommandSnapshot | CommandMbistStart, 4'hF, RespSlverr, "both bits in mbist mode");
    write_check(AddrCommand, CommandMbistStart, 4'hE, RespOkay, "MBIST_START without byte 0");
    check_status_bit(StatusMbistBusy, 1'b0, "after MBIST_START without byte 0");
    write_check(AddrCommand, CommandMbistStart, 4'hF, RespOkay, "MBIST_START");
    write_check(AddrCommand, CommandMbistStart, 4'hF, RespSlverr, "MBIST_START while MBIST_BUSY");
    check_status_bit(StatusMbistBusy, 1'b1, "during a March run");

    // A core reset ends the run with MBIST_DONE low and the copies unchanged
    core_reset(CoreResetCycles);
    wait_core_ready();
    read_status(status);
    if (status[StatusMbistBusy] !== 1'b0 || status[StatusMbistDone] !== 1'b0 || status[StatusMbistFail] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h after a core reset ended a March run", status));
    end
    read_check(AddrMbistFail0, 0, RespOkay, "MBIST_FAIL0 after an ended run");
    read_check(AddrMbistFail1, 0, RespOkay, "MBIST_FAIL1 after an ended run");
    read_check(AddrMbistFail2, 0, RespOkay, "MBIST_FAIL2 after an ended run");

    // Back to func, then commands in both phases of axi_clk
    hold_core_reset(1'b0);
    release_core_reset();
    push_resync();
    for (int phase = 0; phase < 2; phase++) begin
      align_axi_phase(phase[0]);
      rst_n <= 1'b0;
      wait_cycles(CoreResetCycles);
      rst_n <= 1'b1;
      wait_core_ready();
      push_resync();
      wait_cycles(phase + 150);
      snapshot_check("", -1, SnapshotStartLimit);
    end

    // CTRL.K changed during the first of two ticks
    k_change_case(1'b0);
    k_change_case(1'b1);
    read_check(AddrStatus, 0, RespOkay, "STATUS at the end");
  endtask

  // Two ticks arrive together and CTRL.K changes in the middle of the first
  // sweep. Played once with a snapshot requested in that sweep, which runs
  // between the two sweeps, and once with the sweeps back to back, where the
  // last entries of tick 1 and the first of tick 2 are in the loop together.
  task automatic k_change_case(input bit back_to_back);
    int taken;
    string play;

    play = back_to_back ? "k_change back to back" : "k_change with a snapshot between";
    core_reset(CoreResetCycles);
    wait_core_ready();
    push_resync();
    check_cleared_results({"before ", play});
    load_case("k_change", 3, 2);
    case_name = play;
    write_okay(AddrCtrl, case_tick_k(1));

    // The first sweep must not wait for the clear after the reset
    wait_cycles(MemoryClearCycles + 40);
    taken = ingress_accepted;
    push_tick(0);
    push_tick(1);
    wait_accepted(taken + BeatsPerTick, 400);
    wait_cycles(SweepCycles / 2);
    write_check(AddrCtrl, case_tick_k(2), 4'hF, RespOkay, {play, ": CTRL during the first sweep"});
    if (!back_to_back) begin
      load_snapshot("k_change", 1);
      arm_snapshot(1'b0, 1'b0);
      write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, {play, ": snapshot during the first sweep"});
    end
    read_check(AddrTickCount, 0, RespOkay, {play, ": first sweep still running"});

    wait_tick_count(1, 1000);
    if (back_to_back && ingress_accepted != taken + 2 * BeatsPerTick) begin
      fail($sformatf("%s: %0d beats of tick 2 taken when tick 1 completed", play, ingress_accepted - taken - BeatsPerTick));
    end
    check_current_results(1);
    if (!back_to_back) begin
      wait_snapshot_done(2 * SnapshotBeats);
    end

    wait_tick_count(2, 2000);
    check_current_results(2);
    snapshot_check("k_change", 2, SnapshotStartLimit);
  endtask

  // One March run, timed from the accepted start to MBIST_DONE
  task automatic mbist_run(output longint cycles, output logic [71:0] flags);
    logic [31:0] status;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    longint start;

    write_check(AddrCommand, CommandMbistStart, 4'hF, RespOkay, "MBIST_START");
    start = write_accept_cycle;
    read_status(status);
    if (status[StatusMbistBusy] !== 1'b1 || status[StatusMbistDone] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h right after MBIST_START", status));
    end
    read_check(AddrMbistFail0, 0, RespOkay, "MBIST_FAIL0 cleared by a start");
    read_check(AddrMbistFail1, 0, RespOkay, "MBIST_FAIL1 cleared by a start");
    read_check(AddrMbistFail2, 0, RespOkay, "MBIST_FAIL2 cleared by a start");

    forever begin
      read_status(status);
      if (status[StatusMbistDone] === 1'b1) begin
        break;
      end
      if (status[StatusMbistBusy] !== 1'b1) begin
        fail($sformatf("STATUS 0x%08h during a March run", status));
      end
      if (cycle - start > MbistCyclesLimit + 1000) begin
        fail("no MBIST_DONE within the cycle limit");
      end
    end
    cycles = read_accept_cycle - start;
    if (status[StatusMbistBusy] !== 1'b0) begin
      fail($sformatf("MBIST_BUSY still high with MBIST_DONE, STATUS 0x%08h", status));
    end

    read_okay(AddrMbistFail0, word0);
    read_okay(AddrMbistFail1, word1);
    read_okay(AddrMbistFail2, word2);
    if (word2[31:8] !== '0) begin
      fail($sformatf("MBIST_FAIL2 0x%08h has bits above flag 71", word2));
    end
    flags = {word2[7:0], word1, word0};
    if (status[StatusMbistFail] !== |flags) begin
      fail($sformatf("STATUS.MBIST_FAIL is %b with flags %h", status[StatusMbistFail], flags));
    end
  endtask

  task automatic check_flags(input logic [71:0] flags, input logic [71:0] expected, input string what);
    if (flags !== expected) begin
      fail($sformatf("%s: fail flags %h, expected %h", what, flags, expected));
    end
  endtask

  task automatic read_flags(output logic [71:0] flags);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    read_okay(AddrMbistFail0, word0);
    read_okay(AddrMbistFail1, word1);
    read_okay(AddrMbistFail2, word2);
    flags = {word2[7:0], word1, word0};
  endtask

  // Back to func through the shortest core reset that lets mbist_mode fall
  task automatic return_to_func();
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(ModePinDelayCycles);
    mbist_mode <= 1'b0;
    wait_cycles(CoreResetCycles);
    rst_n <= 1'b1;
    wait_core_ready();
  endtask

  // MBIST_START with rst_n held low: refused, and STATUS shows only the core
  // reset beside the bits that were there before
  task automatic refused_start_in_reset(input logic [31:0] kept, input string what);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;

    axi_write(AddrCommand, CommandMbistStart, 4'hF, response, completed);
    if (write_reset_edges <= ResetActCycles) begin
      fail($sformatf("MBIST_START %s accepted on edge %0d of rst_n low, not inside the core reset",
                     what, write_reset_edges));
    end
    if (!completed || response !== RespSlverr) begin
      fail($sformatf("MBIST_START in a core reset %s answered %s", what, response_name(response)));
    end
    read_status(status);
    if (rst_n !== 1'b0 || status !== (kept | (32'h1 << StatusCoreReset))) begin
      fail($sformatf("STATUS 0x%08h after MBIST_START in a core reset %s, expected 0x%08h",
                     status, what, kept | (32'h1 << StatusCoreReset)));
    end
  endtask

  // MBIST_START while rst_n is low, in both modes, then at each edge around
  // the fall of rst_n in mbist mode. Once the reset has surely acted a start
  // is refused and changes nothing, a start taken before the fall is ended by
  // the reset with MBIST_DONE low, and one taken in between may be either.
  // A start after the reset then runs to its end.
  task automatic mbist_start_in_reset();
    logic [31:0] kept;
    logic [31:0] status;
    logic [31:0] expected;
    logic [1:0] response;
    bit completed;
    int edges;
    bit [15:0] edges_seen;
    int first_refused;
    int last_accepted;
    longint cycles;
    logic [71:0] flags;

    // Held reset, with mbist_mode high, low and high again
    read_status(kept);
    hold_core_reset(1'b1);
    refused_start_in_reset(kept, "in mbist mode");
    @(negedge clk);
    mbist_mode <= 1'b0;
    wait_cycles(CoreResetCycles);
    refused_start_in_reset(kept, "in func mode");
    @(negedge clk);
    mbist_mode <= 1'b1;
    wait_cycles(CoreResetCycles);
    refused_start_in_reset(kept, "in mbist mode after func");
    release_core_reset();
    read_check(AddrStatus, kept, RespOkay, "STATUS after starts refused in a core reset");

    // Around the fall of rst_n
    // The write is driven 14 cycles after the start and rst_n falls after
    // fall cycles, so the write lands on every edge from the thirteenth of
    // the reset down to the first, and on three edges before it.
    edges_seen = '0;
    first_refused = 16;
    last_accepted = -1;
    for (int fall = 4; fall < 20; fall++) begin
      read_status(kept);
      axi_edge();
      fork
        begin
          repeat (6) begin
            axi_edge();
          end
          axi_write(AddrCommand, CommandMbistStart, 4'hF, response, completed);
        end
        begin
          wait_cycles(fall);
          rst_n <= 1'b0;
          wait_cycles(2 * CoreResetCycles);
          rst_n <= 1'b1;
        end
      join
      edges = write_reset_edges;
      if (!completed || !(response === RespOkay || response === RespSlverr)) begin
        fail($sformatf("MBIST_START on edge %0d of a core reset not answered", edges));
      end
      if (edges > ResetActCycles && response !== RespSlverr) begin
        fail($sformatf("MBIST_START on edge %0d of a core reset answered %s", edges, response_name(response)));
      end
      if (edges == 0 && response !== RespOkay) begin
        fail($sformatf("MBIST_START before a core reset answered %s", response_name(response)));
      end
      if (edges < 16) begin
        edges_seen[edges] = 1'b1;
      end
      if (response === RespSlverr && edges < first_refused) begin
        first_refused = edges;
      end
      if (response === RespOkay && edges > last_accepted) begin
        last_accepted = edges;
      end
      wait_core_ready();
      expected = (response === RespOkay) ? 32'h0 : kept;
      read_status(status);
      if (status !== expected) begin
        fail($sformatf("STATUS 0x%08h after MBIST_START on edge %0d of a core reset answered %s, expected 0x%08h",
                       status, edges, response_name(response), expected));
      end
    end
    if (!edges_seen[0] || !edges_seen[ResetActCycles + 1] || !edges_seen[ResetActCycles + 2]) begin
      fail($sformatf("MBIST_START landed on edges %b of a core reset", edges_seen));
    end
    $display("MBIST_START around the fall of rst_n: refused from edge %0d on, accepted up to edge %0d",
             first_refused, last_accepted);

    // A start after the reset
    mbist_run(cycles, flags);
    if (cycles > MbistCyclesLimit) begin
      fail($sformatf("March run after starts in a core reset took %0d cycles", cycles));
    end
    check_flags(flags, '0, "run after starts in a core reset");
  endtask

  // MBIST: a clean run over all 72 memories, then func
  task automatic run_mbist();
    longint cycles;
    logic [71:0] flags;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    int accepted_starts;
    longint start;

    load_case("post_mbist", 2, 3);
    start_run(1'b1);
    push_resync();
    mbist_run(cycles, flags);
    report_cycles("mbist_cycles", cycles);
    if (cycles > MbistCyclesLimit) begin
      fail($sformatf("March run took %0d cycles, limit %0d", cycles, MbistCyclesLimit));
    end
    check_flags(flags, '0, "clean run");
    mbist_start_in_reset();

    // Core reset in each cycle after MBIST_START: the run ends without MBIST_DONE
    for (int offset = 0; offset < 8; offset++) begin
      fork
        write_check(AddrCommand, CommandMbistStart, 4'hF, RespOkay, "MBIST_START");
        begin
          @(write_accepted);
          wait_cycles(offset);
          core_reset(CoreResetCycles);
        end
      join
      wait_core_ready();
      read_status(status);
      if (status[StatusMbistBusy] !== 1'b0 || status[StatusMbistDone] !== 1'b0 || status[StatusMbistFail] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h after a core reset %0d cycles after MBIST_START", status, offset));
      end
    end

    // MBIST_START in each cycle after a core reset: refused while the core is
    // in reset, else a run that nothing left from before the reset ends early
    accepted_starts = 0;
    for (int offset = 0; offset < 12; offset++) begin
      core_reset(CoreResetCycles);
      wait_cycles(offset);
      axi_write(AddrCommand, CommandMbistStart, 4'hF, response, completed);
      if (!completed || (response !== RespOkay && response !== RespSlverr)) begin
        fail($sformatf("MBIST_START %0d cycles after a core reset answered %s", offset, response_name(response)));
      end
      if (response === RespOkay) begin
        accepted_starts = accepted_starts + 1;
      end
      start = cycle;
      while (cycle - start < EarlyStartCycles) begin
        read_status(status);
        if (status[StatusMbistBusy] !== (response === RespOkay) || status[StatusMbistDone] !== 1'b0) begin
          fail($sformatf("STATUS 0x%08h after MBIST_START %0d cycles after a core reset answered %s",
                         status, offset, response_name(response)));
        end
      end
    end
    if (accepted_starts == 0) begin
      fail("no MBIST_START accepted within 12 cycles of a core reset");
    end
    $display("MBIST_START accepted at %0d of 12 offsets after a core reset", accepted_starts);
    core_reset(CoreResetCycles);
    wait_core_ready();

    // AXI reset in each cycle around the end of a run: no false MBIST_DONE or flag
    for (int offset = -24; offset <= 32; offset += 8) begin
      fork
        write_check(AddrCommand, CommandMbistStart, 4'hF, RespOkay, "MBIST_START");
        begin
          @(write_accepted);
          wait_cycles(int'(cycles) + offset - 2 * AxiResetCycles);
          axi_reset(AxiResetCycles);
        end
      join
      wait_cycles(200);
      read_status(status);
      if (status[StatusMbistBusy] !== 1'b0 || status[StatusMbistFail] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h after an AXI reset at the end of a March run", status));
      end
      read_flags(flags);
      check_flags(flags, '0, "after an AXI reset at the end of a run");
      $display("AXI reset ending %0d cycles from the end of a run: MBIST_DONE %b", offset, status[StatusMbistDone]);
    end
    mbist_run(cycles, flags);
    check_flags(flags, '0, "run after the resets");

    return_to_func();
    read_flags(flags);
    check_flags(flags, '0, "after the core reset to func");
    check_cleared_results("after the core reset to func");
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, case_ticks);
    snapshot_check("post_mbist", case_ticks, SnapshotStartLimit);
  endtask

  // One March run with a stuck bit in memory of tile, which must set exactly its flag
  task automatic fault_run(input int tile, input int memory, output logic [71:0] expected);
    longint cycles;
    logic [71:0] flags;
    int flag;
    flag = MacrosPerTile * tile + memory;
    expected = '0;
    expected[flag] = 1'b1;
    cvu_fault_pkg::inject(expected);
    $display("stuck bit in tile %0d memory %0d, address %0d, bit %0d at %0d", tile, memory,
             cvu_fault_pkg::address[flag], cvu_fault_pkg::bit_index[flag], cvu_fault_pkg::stuck_value[flag]);
    mbist_run(cycles, flags);
    check_flags(flags, expected, $sformatf("stuck bit in tile %0d memory %0d", tile, memory));
  endtask

  // MBIST with a stuck bit in all 72 memories at once, which must set every
  // flag, then in every tile in turn, each in another memory. Each new start
  // clears the copies, and the last flags survive the reset to func.
  task automatic run_mbist_fault();
    longint cycles;
    logic [71:0] flags;
    logic [71:0] expected;
    int first_memory;

    load_case("post_mbist", 2, 3);
    start_run(1'b1);
    push_resync();

    cvu_fault_pkg::inject('1);
    mbist_run(cycles, flags);
    check_flags(flags, '1, "a stuck bit in every memory");

    first_memory = $urandom_range(CMacros);
    for (int tile = 0; tile < Tiles; tile++) begin
      fault_run(tile, (first_memory + tile) % MacrosPerTile, expected);
    end
    cvu_fault_pkg::inject('0);

    // Flags survive the core reset, and func matches the model
    return_to_func();
    read_flags(flags);
    check_flags(flags, expected, "after the core reset to func");
    check_status_bit(StatusMbistFail, 1'b1, "after the core reset to func");
    check_cleared_results("after the core reset to func");
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, case_ticks);
    snapshot_check("post_mbist", case_ticks, SnapshotStartLimit);
    read_flags(flags);
    check_flags(flags, expected, "after func ticks");
  endtask

  // Core reset with the memories holding entries, then SNAPSHOT taken delay
  // cycles after rst_n rises, or as early as the AXI side takes it when delay
  // is 0. The snapshot must be all zero and start after the clear.
  task automatic clear_snapshot_check(input int delay);
    logic [1:0] response;
    bit completed;
    longint release_cycle;
    longint request_cycle;
    longint start_limit;
    int refused;

    core_reset(CoreResetCycles);
    release_cycle = cycle;
    arm_snapshot(1'b1, 1'b0);

    // Requests start once the reset has ended in the core. Only the earliest
    // may be refused, while the AXI side still sees the reset.
    refused = 0;
    if (delay == 0) begin
      wait_cycles(ResetActCycles);
      forever begin
        axi_write(AddrCommand, CommandSnapshot, 4'hF, response, completed);
        if (!completed || !(response === RespOkay || response === RespSlverr)) begin
          fail("SNAPSHOT after a core reset not answered");
        end
        if (response === RespOkay) begin
          break;
        end
        refused = refused + 1;
        if (cycle - release_cycle >= ClearEndCycles) begin
          fail($sformatf("SNAPSHOT refused until %0d cycles after rst_n rose", cycle - release_cycle));
        end
      end
    end else begin
      wait_cycles(delay);
      write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request after a core reset");
    end
    request_cycle = write_accept_cycle;
    if (delay < ClearEndCycles && request_cycle - release_cycle >= ClearEndCycles) begin
      fail($sformatf("SNAPSHOT meant for the clear taken %0d cycles after rst_n rose", request_cycle - release_cycle));
    end

    while (!snap_done) begin
      @(negedge clk);
      if (cycle - request_cycle > 2 * SnapshotBeats) begin
        fail($sformatf("snapshot requested %0d cycles after rst_n rose ended after %0d of %0d beats",
                       request_cycle - release_cycle, snap_beats, SnapshotBeats));
      end
    end
    $display("SNAPSHOT taken %0d cycles after rst_n rose (%0d refused before): first beat %0d cycles after rst_n rose, %0d after the request",
             request_cycle - release_cycle, refused, snap_first_valid_cycle - release_cycle,
             snap_first_valid_cycle - request_cycle);

    // Contents. The monitor holds out_last to beat 4,095 and refuses any
    // beat after it.
    if (snap_errors > 0) begin
      fail($sformatf("snapshot requested %0d cycles after rst_n rose has %0d non-zero beats",
                     request_cycle - release_cycle, snap_errors));
    end

    // The reset ends two cycles after the pin at the earliest and the clear
    // takes 128 cycles, so an earlier beat comes from a snapshot that started
    // inside the clear. Its reads can trail the clear's writes and still show
    // zeros.
    if (snap_first_valid_cycle - release_cycle < 2 + MemoryClearCycles) begin
      fail($sformatf("first beat of the snapshot requested %0d cycles after rst_n rose came %0d cycles after it, before the clear can have ended (%0d)",
                     request_cycle - release_cycle, snap_first_valid_cycle - release_cycle, 2 + MemoryClearCycles));
    end

    // Upper bound from the later of the clear's end and the request
    start_limit = release_cycle + ClearEndCycles;
    if (request_cycle > start_limit) begin
      start_limit = request_cycle;
    end
    start_limit = start_limit + SnapshotStartLimit;
    if (snap_first_valid_cycle > start_limit) begin
      fail($sformatf("first beat of the snapshot requested %0d cycles after rst_n rose came %0d cycles after it, limit %0d",
                     request_cycle - release_cycle, snap_first_valid_cycle - release_cycle,
                     start_limit - release_cycle));
    end

    check_status_bit(StatusSnapBusy, 1'b0, "after a snapshot requested in the clear");
    check_status_bit(StatusSnapAbort, 1'b0, "after a snapshot requested in the clear");

    // Entries again for the next reset
    push_resync();
    run_ticks(1, 2);
  endtask

  // Core reset alone: in mid-tick with the source not reset, and in mid-snapshot
  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_done;
    bit write_done;
    int base;

    load_case("delta_step", 3, 3);
    start_run(1'b0);
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, 1);

    // Mid-tick: the source goes on with the rest of its tick after the reset
    base = ingress_accepted;
    push_tick(1);
    wait_accepted(base + 7, 2000);
    core_reset(CoreResetCycles);
    wait_core_ready();
    check_cleared_results("after a core reset in mid-tick");
    read_check(AddrCtrl, 32'(case_k), RespOkay, "CTRL kept through a core reset");
    run_ticks(1, 3);
    check_status_bit(StatusFrameError, 1'b0, "after the discard of a tick cut by reset");

    // Mid-snapshot: SLVERR on core registers during the reset
    load_snapshot("delta_step", 3);
    arm_snapshot(1'b0, 1'b1);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    while (snap_beats < 1000) begin
      @(negedge clk);
    end
    hold_core_reset(1'b0);
    if (snap_done) begin
      fail("snapshot ended with out_last across a core reset");
    end
    if (snap_errors > 0) begin
      fail($sformatf("%0d wrong beats before the core reset", snap_errors));
    end
    read_check(AddrTickCount, 0, RespSlverr, "TICK_COUNT in core reset");
    read_check(AddrDelta, 0, RespSlverr, "DELTA in core reset");
    read_check(AddrMu, 0, RespSlverr, "MU in core reset");
    write_check(AddrTickCount, 32'h1, 4'hF, RespSlverr, "write to TICK_COUNT in core reset");

    // Accesses in the first cycle after the reset ends
    arm_snapshot(1'b1, 1'b0);
    push_resync();
    axi_edge();
    rst_n <= 1'b1;
    fork
      axi_read(AddrTickCount, data, read_response, read_done);
      axi_write(AddrCommand, CommandSnapshot, 4'hF, write_response, write_done);
    join
    if (!read_done || !(read_response === RespSlverr || read_response === RespOkay) || data !== 32'h0) begin
      fail($sformatf("TICK_COUNT read right after the reset: %s, 0x%08h", response_name(read_response), data));
    end
    $display("TICK_COUNT right after the reset: %s; SNAPSHOT right after the reset: %s",
             response_name(read_response), response_name(write_response));
    if (write_response === RespOkay) begin
      wait_snapshot_done(2 * SnapshotBeats);
    end else if (write_response === RespSlverr) begin
      wait_cycles(300);
      snap_armed = 1'b0;
      if (snap_beats != 0) begin
        fail("a refused SNAPSHOT gave beats");
      end
    end else begin
      fail("SNAPSHOT right after the reset not answered");
    end
    wait_core_ready();
    check_status_bit(StatusSnapAbort, 1'b1, "after a core reset in mid-snapshot");
    check_status_bit(StatusSnapBusy, 1'b0, "after a core reset in mid-snapshot");
    write_check(AddrStatus, 32'h2, 4'h1, RespOkay, "SNAP_ABORT clear");
    check_status_bit(StatusSnapAbort, 1'b0, "after SNAP_ABORT was cleared");
    check_cleared_results("after a core reset in mid-snapshot");
    run_ticks(1, 2);
    snapshot_check("delta_step", 2, SnapshotStartLimit);
    if (core_onset_checks == 0) begin
      fail("no core reset fell while in_ready was high");
    end

    // SNAPSHOT during the memory clear, each after ticks 1 and 2 have made
    // the entries non-zero (mu is the diagonal's mean)
    if (case_mu(2) == 0) begin
      fail("delta_step gives mu 0 after tick 2");
    end
    clear_snapshot_check(0);
    clear_snapshot_check(ClearEndCycles / 2);
    clear_snapshot_check(ClearEndCycles - 8);
    clear_snapshot_check(ClearEndCycles + 10);
  endtask

  // AXI reset alone in mid-traffic, and both resets together at minimum length
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int base;

    load_case("delta_step", 3, 3);
    start_run(1'b0);
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, 1);
    push_random_beats(5, 5);
    wait_ingress_idle(200);
    wait_cycles(40);
    check_status_bit(StatusFrameError, 1'b1, "after a short tick");

    // During the sweep of tick 2 and a read in flight
    push_tick(1);
    wait_ingress_idle(400);
    wait_cycles(40);
    axi_response_delay = 30;
    fork
      axi_read(AddrTickCount, data, response, completed);
      begin
        for (int waited = 0; s_axi_rvalid !== 1'b1; waited++) begin
          @(negedge clk);
          if (waited > 100) begin
            fail("no read data before the AXI reset");
          end
        end
        wait_cycles(1);
        axi_reset(AxiResetCycles);
      end
    join
    axi_response_delay = 0;
    if (completed) begin
      fail("read completed across an AXI reset");
    end
    read_check(AddrId, IdValue, RespOkay, "ID right after an AXI reset");
    read_check(AddrCtrl, CtrlReset, RespOkay, "CTRL after an AXI reset");
    read_check(AddrStatus, 0, RespOkay, "STATUS after an AXI reset");
    read_check(AddrMbistFail0, 0, RespOkay, "MBIST_FAIL0 after an AXI reset");
    write_okay(AddrCtrl, 32'(case_k));
    wait_tick_count(2, 2000);
    check_results(2);
    run_ticks(3, 3);

    // During a snapshot, which completes
    load_snapshot("delta_step", 3);
    arm_snapshot(1'b0, 1'b0);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    while (snap_beats < 600) begin
      @(negedge clk);
    end
    axi_reset(AxiResetCycles);
    read_check(AddrId, IdValue, RespOkay, "ID right after an AXI reset");
    wait_snapshot_done(2 * SnapshotBeats);
    wait_cycles(300);
    read_check(AddrStatus, 0, RespOkay, "STATUS after an AXI reset during a snapshot");
    check_results(3);
    write_okay(AddrCtrl, 32'(case_k));

    // Both resets together, in mid-tick
    base = ingress_accepted;
    push_tick(0);
    wait_accepted(base + 5, 2000);
    both_reset(CoreResetCycles);
    wait_core_ready();
    read_check(AddrCtrl, CtrlReset, RespOkay, "CTRL after both resets");
    read_check(AddrStatus, 0, RespOkay, "STATUS after both resets");
    check_cleared_results("after both resets");
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, 3);
    snapshot_check("delta_step", 3, SnapshotStartLimit);
    if (axi_onset_checks == 0) begin
      fail("no AXI reset fell while a response was held");
    end
  endtask

  // Resets in each cycle of a transfer between the clocks
  task automatic run_reset_cross();
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    int delivered;
    int base;

    load_case("delta_step", 3, 3);
    start_run(1'b0);
    wait_cycles(200);

    // Core reset around a SNAPSHOT request. The write is driven 14 cycles after
    // the start and the reset pin falls after start cycles. An answered OKAY
    // must end in SNAP_ABORT with no out_last, an SLVERR in nothing at all.
    for (int start = 4; start < 28; start++) begin
      arm_snapshot(1'b1, 1'b1);
      axi_edge();
      fork
        begin
          repeat (6) begin
            axi_edge();
          end
          axi_write(AddrCommand, CommandSnapshot, 4'hF, response, completed);
        end
        begin
          wait_cycles(start);
          rst_n <= 1'b0;
          wait_cycles(CoreResetCycles);
          rst_n <= 1'b1;
        end
      join
      wait_core_ready();
      push_resync();
      wait_cycles(SnapshotStartLimit + 100);
      snap_armed = 1'b0;
      if (!completed || !(response === RespOkay || response === RespSlverr)) begin
        fail($sformatf("SNAPSHOT beside a core reset after %0d cycles not answered", start));
      end
      if (snap_done) begin
        fail($sformatf("SNAPSHOT beside a core reset after %0d cycles ended with out_last", start));
      end
      read_status(status);
      if (status[StatusSnapAbort] !== (response === RespOkay) || status[StatusSnapBusy] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h after SNAPSHOT answered %s beside a core reset after %0d cycles",
                       status, response_name(response), start));
      end
      write_check(AddrStatus, 32'h2, 4'h1, RespOkay, "SNAP_ABORT clear");
    end

    // AXI reset around a SNAPSHOT request: one whole snapshot or none
    delivered = 0;
    axi_late_reset = 1'b1;
    for (int start = 4; start < 28; start += 2) begin
      arm_snapshot(1'b1, 1'b0);
      axi_edge();
      fork
        begin
          repeat (6) begin
            axi_edge();
          end
          axi_write(AddrCommand, CommandSnapshot, 4'hF, response, completed);
        end
        begin
          wait_cycles(start);
          axi_rst_n <= 1'b0;
          wait_cycles(2 * AxiResetCycles);
          axi_rst_n <= 1'b1;
        end
      join
      wait_cycles(SnapshotStartLimit + 100);
      if (snap_seen_valid) begin
        wait_snapshot_done(2 * SnapshotBeats);
        delivered = delivered + 1;
      end
      snap_armed = 1'b0;
      wait_cycles(200);
      read_status(status);
      if (status !== 32'h0) begin
        fail($sformatf("STATUS 0x%08h after SNAPSHOT beside an AXI reset after %0d cycles", status, start));
      end
    end
    axi_late_reset = 1'b0;
    $display("%0d of 12 snapshot requests beside an AXI reset were delivered", delivered);

    // FRAME_ERR event, AXI reset after it: no other bit may rise
    for (int offset = 0; offset < 8; offset++) begin
      base = ingress_last_cycles.size();
      push_random_beats(3, 3);
      fork
        begin
          while (ingress_last_cycles.size() == base) begin
            @(negedge clk);
          end
          wait_cycles(offset);
          axi_reset(AxiResetCycles);
        end
      join
      wait_cycles(40);
      read_status(status);
      if ((status & ~32'h1) !== 32'h0) begin
        fail($sformatf("STATUS 0x%08h after an AXI reset %0d cycles after a framing error", status, offset));
      end
      write_check(AddrStatus, 32'h1, 4'h1, RespOkay, "FRAME_ERR clear");
    end

    // FRAME_ERR event, core reset after it
    for (int offset = 0; offset < 8; offset++) begin
      base = ingress_last_cycles.size();
      push_random_beats(3, 3);
      while (ingress_last_cycles.size() == base) begin
        @(negedge clk);
      end
      wait_cycles(offset);
      core_reset(CoreResetCycles);
      wait_core_ready();
      push_resync();
      wait_cycles(40);
      read_status(status);
      if ((status & ~32'h1) !== 32'h0) begin
        fail($sformatf("STATUS 0x%08h after a core reset %0d cycles after a framing error", status, offset));
      end
      write_check(AddrStatus, 32'h1, 4'h1, RespOkay, "FRAME_ERR clear");
    end

    // SNAPSHOT in each cycle around the end of a core reset. SLVERR leaves
    // nothing, OKAY gives one all-zero snapshot.
    for (int offset = -3; offset < 3; offset++) begin
      arm_snapshot(1'b1, 1'b0);
      axi_edge();
      rst_n <= 1'b0;
      fork
        begin
          repeat (AxiResetCycles) begin
            axi_edge();
          end
          rst_n <= 1'b1;
        end
        begin
          repeat (AxiResetCycles + offset - 1) begin
            axi_edge();
          end
          axi_write(AddrCommand, CommandSnapshot, 4'hF, response, completed);
        end
      join
      if (response === RespOkay) begin
        wait_snapshot_done(2 * SnapshotBeats);
      end else if (response === RespSlverr) begin
        wait_cycles(SnapshotStartLimit + 100);
        if (snap_beats != 0) begin
          fail("a refused SNAPSHOT gave beats");
        end
      end else begin
        fail("SNAPSHOT beside the end of a core reset not answered");
      end
      snap_armed = 1'b0;
      $display("SNAPSHOT %0d AXI cycles from the end of a core reset: %s", offset, response_name(response));
      wait_core_ready();
      push_resync();
      read_check(AddrStatus, 0, RespOkay, "STATUS after a snapshot beside a core reset");
    end

    // Still working
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, 2);
    snapshot_check("delta_step", 2, SnapshotStartLimit);
  endtask

  // Random inputs before and during reset
  task automatic randomise_in_reset(input bit with_axi, input int cycles);
    ingress_queue.delete();
    core_inputs_random = 1'b1;
    axi_inputs_random = with_axi;
    // The mode pins move only once the resets are in effect
    wait_cycles(ModePinDelayCycles);
    mbist_mode_random = 1'b1;
    test_inputs_random = with_axi;
    wait_cycles(cycles);
    core_inputs_random = 1'b0;
    mbist_mode_random = 1'b0;
    test_inputs_random = 1'b0;
    axi_inputs_random = 1'b0;
    @(negedge clk);
    test_mode <= 1'b0;
    scan_en <= 1'b0;
    mbist_mode <= 1'b0;
    scan_in <= '0;
    if (with_axi) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end
    // The reset stays asserted for its minimum length after the mode pins settle
    wait_cycles(CoreResetCycles);
  endtask

  task automatic run_reset_random();
    int core_extra;
    int axi_extra;

    // From power-up, both resets released at random times
    load_case("delta_step", 3, 3);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    randomise_in_reset(1'b1, 2 * CoreResetCycles + $urandom_range(40));
    core_extra = $urandom_range(7);
    axi_extra = $urandom_range(7);
    fork
      begin
        wait_cycles(core_extra);
        rst_n <= 1'b1;
      end
      begin
        wait_cycles(axi_extra);
        axi_rst_n <= 1'b1;
      end
    join
    wait_cycles(6);
    checks_on = 1'b1;
    wait_core_ready();
    push_resync();
    read_check(AddrCtrl, CtrlReset, RespOkay, "CTRL after a random start");
    read_check(AddrStatus, 0, RespOkay, "STATUS after a random start");
    check_cleared_results("after a random start");
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, 2);
    snapshot_check("delta_step", 2, SnapshotStartLimit);

    // Core reset alone with random core inputs, in mid-tick
    push_tick(2);
    wait_accepted(ingress_accepted + 6, 2000);
    @(negedge clk);
    rst_n <= 1'b0;
    randomise_in_reset(1'b0, CoreResetCycles + $urandom_range(20));
    rst_n <= 1'b1;
    wait_core_ready();
    push_resync();
    read_check(AddrCtrl, 32'(case_k), RespOkay, "CTRL after a core reset");
    check_cleared_results("after a core reset with random inputs");
    run_ticks(1, 3);

    // Both resets with random inputs, in mid-snapshot
    load_snapshot("delta_step", 3);
    arm_snapshot(1'b0, 1'b1);
    write_check(AddrCommand, CommandSnapshot, 4'hF, RespOkay, "snapshot request");
    while (snap_beats < 300) begin
      @(negedge clk);
    end
    @(negedge clk);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    randomise_in_reset(1'b1, CoreResetCycles + $urandom_range(20));
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_core_ready();
    push_resync();
    snap_armed = 1'b0;
    read_check(AddrCtrl, CtrlReset, RespOkay, "CTRL after both resets");
    read_check(AddrStatus, 0, RespOkay, "STATUS after both resets");
    check_cleared_results("after both resets with random inputs");
    write_okay(AddrCtrl, 32'(case_k));
    run_ticks(1, 3);
    snapshot_check("delta_step", 3, SnapshotStartLimit);
  endtask

  // One extreme case from a core reset
  task automatic extreme_case(input string name, input int k, input int ticks, input int snapshot_after [$]);
    core_reset(CoreResetCycles);
    wait_core_ready();
    push_resync();
    check_cleared_results({"before case ", name});
    load_case(name, k, ticks);
    write_okay(AddrCtrl, 32'(case_k));
    for (int tick = 1; tick <= ticks; tick++) begin
      run_ticks(tick, tick);
      if (tick inside {snapshot_after}) begin
        snapshot_check(name, tick, SnapshotStartLimit);
      end
    end
  endtask

  // Four ticks back to back whose sums carry out of their lower halves on the
  // last add of a sweep. Each tick's results are read during the next sweep.
  task automatic sum_carry_case();
    core_reset(CoreResetCycles);
    wait_core_ready();
    push_resync();
    check_cleared_results("before case sum_carry");
    load_case("sum_carry", 1, 4);
    write_okay(AddrCtrl, 32'(case_k));
    for (int tick = 0; tick < case_ticks; tick++) begin
      push_tick(tick);
    end
    for (int tick = 1; tick <= case_ticks; tick++) begin
      wait_tick_count(tick, 2000);
      check_current_results(tick);
    end
    snapshot_check("sum_carry", case_ticks, SnapshotStartLimit);
  endtask

  // Extremes: k = 0 with the delta clamp, k = 15, k = 14 with a low delta,
  // x = -32768, S_off = 0, and sums that carry on a sweep's last add
  task automatic run_extremes();
    start_run(1'b0);

    extreme_case("k0", 0, 2, '{1, 2});
    if (case_delta(1) != 32'd32768) begin
      fail("k0 does not clamp delta after tick 1");
    end
    extreme_case("k15", 15, 4, '{4});
    extreme_case("k14", 14, 3, '{3});
    extreme_case("min_returns", 1, 3, '{3});
    extreme_case("small", 2, 3, '{3});
    for (int tick = 1; tick <= 3; tick++) begin
      if (case_delta(tick) != 32'd32768) begin
        fail($sformatf("small gives delta 0x%04h after tick %0d, not 32768", case_delta(tick), tick));
      end
    end
    sum_carry_case();
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "snapshot": run_snapshot();
      "stalls": run_stalls();
      "framing": run_framing();
      "axi": run_axi();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_cross": run_reset_cross();
      "reset_random": run_reset_random();
      "extremes": run_extremes();
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
