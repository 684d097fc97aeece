// Unit bench of srlr_sgr_filter that replays the vectors of one case and checks every self-guided pixel
`timescale 1ns / 1ps

module sgr_unit_tb;

  localparam int STIM_BITS = 260;
  localparam int MAX_CYCLES = 200000;
  localparam int MAX_OUTPUTS = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [21:0]          expect_mem [MAX_OUTPUTS];
  logic [31:0]          size_mem [3];

  logic         bits10;
  logic         pass_start;
  logic         pass_dup;
  logic         pass_copy;
  logic         pass_output;
  logic         out_row_odd;
  logic         left_edge;
  logic [59:0]  ctx_pixels;
  logic         ev_valid;
  logic [5:0]   ev_index;
  logic         ev_last;
  logic [139:0] ev_pixels;
  logic [1:0]   ev_lane_valid;
  logic [1:0]   ev_is_sgr;
  logic [7:0]   ev_set;
  logic [31:0]  ev_xqd;
  logic         output_due;
  logic         reset_now;
  logic         released = 1'b0;
  logic         out_valid;
  logic [19:0]  out_pixels;

  srlr_sgr_filter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bits10        (bits10),
    .pass_start    (pass_start),
    .pass_abort    (1'b0),
    .pass_dup      (pass_dup),
    .pass_copy     (pass_copy),
    .pass_output   (pass_output),
    .out_row_odd   (out_row_odd),
    .left_edge     (left_edge),
    .ctx_pixels    (ctx_pixels),
    .ev_valid      (ev_valid),
    .ev_index      (ev_index),
    .ev_last       (ev_last),
    .ev_pixels     (ev_pixels),
    .ev_lane_valid (ev_lane_valid),
    .ev_is_sgr     (ev_is_sgr),
    .ev_set        (ev_set),
    .ev_xqd        (ev_xqd),
    .out_valid     (out_valid),
    .out_pixels    (out_pixels)
  );

  always #0.4715 clk = ~clk;

  task automatic drive(input logic [STIM_BITS-1:0] word);
    {reset_now, output_due, ev_xqd, ev_set, ev_is_sgr, ev_lane_valid, ev_pixels, ev_last, ev_index, ev_valid,
     ctx_pixels, left_edge, out_row_odd, pass_output, pass_copy, pass_dup, pass_start} = word;
    rst_n = released && !reset_now;
  endtask

  // outputs are due exactly SGR_LATENCY cycles after their event
  localparam int LATENCY = srlr_pkg::SGR_LATENCY;
  logic [LATENCY:1] due;

  int cycle_count;
  int output_count;
  int next_output;
  int errors;
  int checked;
  string case_dir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      due <= {due[LATENCY-1:1], ev_valid && output_due};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== due[LATENCY]) begin
        if (errors < 20) $display("BENCH FAIL out_valid %0b, expected %0b at %0t", out_valid, due[LATENCY], $time);
        errors++;
      end
      if (out_valid) begin
        logic [21:0] want;
        want = expect_mem[next_output];
        for (int l = 0; l < 2; l++) begin
          if (want[l]) begin
            checked++;
            if (out_pixels[10*l +: 10] !== want[2+10*l +: 10]) begin
              if (errors < 20) $display("BENCH FAIL output %0d lane %0d: got %0d, expected %0d",
                                        next_output, l, out_pixels[10*l +: 10], want[2+10*l +: 10]);
              errors++;
            end
          end
        end
        next_output++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=");
      $fatal(1);
    end
    $readmemh({case_dir, "/size.mem"}, size_mem);
    cycle_count  = size_mem[0];
    output_count = size_mem[1];
    bits10       = size_mem[2][0];
    $readmemh({case_dir, "/stim.mem"}, stim, 0, cycle_count - 1);
    $readmemh({case_dir, "/expect.mem"}, expect_mem, 0, output_count - 1);
    next_output = 0;
    errors = 0;
    checked = 0;
    drive('0);
    repeat (4) @(posedge clk);
    @(negedge clk);
    released = 1'b1;
    rst_n = 1'b1;
    for (int c = 0; c < cycle_count; c++) begin
      drive(stim[c]);
      @(negedge clk);
    end
    drive('0);
    repeat (LATENCY + 2) @(negedge clk);
    if (next_output != output_count) begin
      $display("BENCH FAIL %0d outputs, expected %0d", next_output, output_count);
      errors++;
    end
    $display("%0d output events, %0d pixels checked, %0d errors", next_output, checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
