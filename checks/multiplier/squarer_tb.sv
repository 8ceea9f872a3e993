// Squarer against a signed square and against the multiplier with both inputs tied

module cvu_squarer_tb;

  localparam int Latency = 2;
  localparam int Values = 1 << 16;
  localparam int Passes = 2;

  logic               clk = 1'b0;
  logic signed [15:0] operand;
  logic signed [31:0] square;
  logic signed [31:0] product;

  cvu_squarer u_dut (
    .clk     (clk),
    .operand (operand),
    .square  (square)
  );

  cvu_multiplier u_reference (
    .clk          (clk),
    .multiplicand (operand),
    .multiplier   (operand),
    .product      (product)
  );

  always #1 clk = !clk;

  // Expected squares in flight
  logic signed [31:0] expected [Latency];
  logic [Latency-1:0] in_flight = '0;
  longint             checked = 0;
  longint             errors = 0;

  always @(posedge clk) begin
    if (in_flight[Latency-1]) begin
      checked++;
      if (square !== expected[Latency-1] || square !== product) begin
        errors++;
        if (errors <= 10) begin
          $display("squarer mismatch: got %0d, expected %0d, multiplier %0d", square, expected[Latency-1], product);
        end
      end
    end
    for (int stage = Latency - 1; stage > 0; stage--) begin
      expected[stage] <= expected[stage-1];
    end
    expected[0] <= 32'(operand) * 32'(operand);
    in_flight <= {in_flight[Latency-2:0], 1'b1};
  end

  initial begin
    operand = '0;
    @(posedge clk);

    // Every value in order, then every value again in a scrambled order, so
    // that each one follows a different predecessor
    for (int value = 0; value < Values; value++) begin
      operand <= 16'(value);
      @(posedge clk);
    end
    for (int value = 0; value < Values; value++) begin
      operand <= 16'(value * 40503 + 12345);
      @(posedge clk);
    end

    repeat (Latency + 1) @(posedge clk);
    $display("squarer: %0d squares checked, %0d wrong", checked, errors);
    if (errors == 0 && checked >= longint'(Passes * Values)) begin
      $display("squarer PASS");
    end else begin
      $display("squarer FAIL");
    end
    $finish;
  end

endmodule
