`timescale 1ns/1ps

// Four-state reset bench: every control output of srlr_top is 0 or 1 once both resets have acted
module srlr_reset_x_tb;

  localparam int LANES = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire                 cdef_ready;
  wire                 lrp_ready;
  wire                 dst_valid;
  wire [LANES*10-1:0]  dst_data;
  wire [LANES-1:0]     dst_keep;
  wire                 dst_eol;
  wire                 dst_eos;
  wire                 hreadyout;
  wire [31:0]          hrdata;
  wire                 hresp;
  wire                 irq;
  wire [16:0]          scan_out;

  srlr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .cdef_valid (1'b0),
    .cdef_ready (cdef_ready),
    .cdef_data  ({LANES*10{1'b0}}),
    .cdef_eol   (1'b0),
    .cdef_eos   (1'b0),
    .lrp_valid  (1'b0),
    .lrp_ready  (lrp_ready),
    .lrp_data   (64'h0),
    .dst_valid  (dst_valid),
    .dst_ready  (1'b1),
    .dst_data   (dst_data),
    .dst_keep   (dst_keep),
    .dst_eol    (dst_eol),
    .dst_eos    (dst_eos),
    .hsel       (1'b0),
    .haddr      (12'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'b0011),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (17'h0),
    .scan_out   (scan_out)
  );

  always #0.4715 clk = ~clk;

  initial begin
    #0.317;
    forever #1.25 hclk = ~hclk;
  end

  int unknown = 0;

  task automatic check(input string name, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        unknown++;
        if (unknown <= 20)
          $display("RESET X FAIL: %s[%0d] is %b at %0.3f ns", name, i, value[i], $realtime);
        break;
      end
  endtask

  task automatic check_core();
    check("cdef_ready", cdef_ready, 1);
    check("lrp_ready", lrp_ready, 1);
    check("dst_valid", dst_valid, 1);
    check("dst_keep", dst_keep, LANES);
    check("dst_eol", dst_eol, 1);
    check("dst_eos", dst_eos, 1);
    check("scan_out", scan_out, 17);
  endtask

  task automatic check_fabric();
    check("hreadyout", hreadyout, 1);
    check("hresp", hresp, 1);
    check("irq", irq, 1);
  endtask

  // both resets from power-up, then each domain checked between its own edges
  initial begin
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    fork
      repeat (64) begin
        @(negedge clk);
        check_core();
      end
      repeat (32) begin
        @(negedge hclk);
        check_fabric();
      end
    join
    if (unknown == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d unknown control output sample(s)", unknown);
    $finish;
  end

endmodule
