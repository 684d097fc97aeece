// Two-flop synchronizer and clock gate
`timescale 1ns/1ps
module sync_gate_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // synchronizer: q follows d two edges later, reset loads RESET_VALUE
  logic       rst_n = 1'b0;
  logic [2:0] d = '0;
  logic [2:0] q;
  logic [2:0] d_delayed [2];

  srlr_sync #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (.clk(clk), .rst_n(rst_n), .d(d), .q(q));

  // clock gate: count gated edges
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  srlr_clock_gate u_gate (.clk_in(clk), .enable(enable), .test_enable(test_enable), .clk_out(gated_clk));

  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  always @(posedge clk) begin
    d_delayed[0] <= d;
    d_delayed[1] <= d_delayed[0];
  end

  task automatic expect_edges(input int count, input string what);
    int start_count;
    start_count = gated_edges;
    repeat (10) @(posedge clk);
    #0.1;
    if (gated_edges - start_count != count) begin
      $display("FAIL clock gate: %0d edges in 10 cycles with %s, expected %0d", gated_edges - start_count, what, count);
      errors++;
    end
  endtask

  initial begin
    // reset value while reset is held
    repeat (3) @(posedge clk);
    #0.1;
    if (q !== 3'b101) begin
      $display("FAIL sync: %b under reset, expected 101", q);
      errors++;
    end
    rst_n = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      #0.1;
      if (i >= 2 && q !== d_delayed[1]) begin
        $display("FAIL sync: q %b, d two edges ago %b", q, d_delayed[1]);
        errors++;
      end
      d = 3'($urandom);
    end

    // a reset in mid-stream
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (q !== 3'b101) begin
      $display("FAIL sync: %b after one reset edge, expected 101", q);
      errors++;
    end
    rst_n = 1'b1;

    // clock gate
    expect_edges(0, "enable low");
    enable = 1'b1;
    expect_edges(10, "enable high");
    enable = 1'b0;
    test_enable = 1'b1;
    expect_edges(10, "test enable high");
    test_enable = 1'b0;
    expect_edges(0, "both low again");

    // an enable that rises while the clock is high waits for the next edge
    @(posedge clk);
    #0.2 enable = 1'b1;
    #0.1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL clock gate: glitch when enable rose with the clock high");
      errors++;
    end
    @(posedge clk);
    #0.2 enable = 1'b0;
    #0.2;
    if (gated_clk !== 1'b1) begin
      $display("FAIL clock gate: pulse cut short when enable fell with the clock high");
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL clock gate: pulse after enable fell");
      errors++;
    end

    if (errors != 0) $fatal(1, "sync_gate_tb: %0d errors", errors);
    $display("PASS sync_gate_tb");
    $finish;
  end

endmodule
