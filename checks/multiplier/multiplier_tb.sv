// Multiplier against a signed 16 x 16 multiply

module cvu_multiplier_tb;

  localparam int Latency = 2;
  localparam int RandomPairs = 1 << 22;
  localparam int Corners = 24;

  logic               clk = 1'b0;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [31:0] product;

  cvu_multiplier u_dut (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  always #1 clk = !clk;

  // Expected products in flight
  logic signed [31:0] expected [Latency];
  logic [Latency-1:0] in_flight = '0;
  longint             checked = 0;
  longint             errors = 0;

  always @(posedge clk) begin
    if (in_flight[Latency-1]) begin
      checked++;
      if (product !== expected[Latency-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("multiplier mismatch: got %0d, expected %0d", product, expected[Latency-1]);
        end
      end
    end
    for (int stage = Latency - 1; stage > 0; stage--) begin
      expected[stage] <= expected[stage-1];
    end
    expected[0] <= 32'(multiplicand) * 32'(multiplier);
    in_flight <= {in_flight[Latency-2:0], 1'b1};
  end

  logic signed [15:0] corner [Corners] = '{
    16'sh8000, 16'sh8001, 16'shC000, 16'shFF00, 16'shFFFE, 16'shFFFF,
    16'sh0000, 16'sh0001, 16'sh0002, 16'sh00FF, 16'sh0100, 16'sh4000,
    16'sh7FFE, 16'sh7FFF, 16'sh5555, 16'shAAAA, 16'sh3333, 16'shCCCC,
    16'sh0F0F, 16'shF0F0, 16'sh8080, 16'sh7F7F, 16'sh1234, 16'shEDCB
  };

  task automatic apply(input logic [15:0] a, input logic [15:0] b);
    multiplicand <= a;
    multiplier <= b;
    @(posedge clk);
  endtask

  int seed = 1;

  initial begin
    multiplicand = '0;
    multiplier = '0;
    @(posedge clk);

    // Every multiplicand against the corners, both ways round
    for (int c = 0; c < Corners; c++) begin
      for (int a = 0; a < 65536; a++) begin
        apply(16'(a), corner[c]);
        apply(corner[c], 16'(a));
      end
    end

    // Random pairs
    for (int n = 0; n < RandomPairs; n++) begin
      apply(16'($random(seed)), 16'($random(seed)));
    end

    repeat (Latency + 1) @(posedge clk);
    $display("multiplier: %0d products checked, %0d wrong", checked, errors);
    if (errors == 0 && checked > longint'(RandomPairs)) begin
      $display("multiplier PASS");
    end else begin
      $display("multiplier FAIL");
    end
    $finish;
  end

endmodule
