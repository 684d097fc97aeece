// Random and edge vectors through srlr_upscale_lane, checked against the reference model
`timescale 1ns/1ps
module upscale_lane_tb;
  import srlr_pkg::*;

  localparam int WIN = 10;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic [WIN*10-1:0] window = '0;
  logic [3:0]        offset = '0;
  logic [5:0]        phase = '0;
  logic              bits10 = 1'b0;
  logic              out_valid;
  logic [9:0]        out_pixel;

  srlr_upscale_lane #(.WIN(WIN)) dut (.*);

  always #0.5 clk = ~clk;

  typedef struct {
    logic              bits10;
    logic [5:0]        phase;
    logic [3:0]        offset;
    logic [WIN*10-1:0] window;
    logic [9:0]        expected;
  } vector_t;

  vector_t vectors [$];
  int      issued_at [$];
  int      expected_index [$];
  int      cycle = 0;
  int      errors = 0;
  int      checked = 0;

  initial begin
    string path;
    int file;
    vector_t v;
    if (!$value$plusargs("vectors=%s", path)) path = "upscale_lane.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h %h %h %h %h\n", v.bits10, v.phase, v.offset, v.window, v.expected) == 5) begin
      vectors.push_back(v);
    end
    $fclose(file);
    if (vectors.size() < 100) $fatal(1, "only %0d vectors read from %s", vectors.size(), path);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // outputs in order, exactly UPSCALE_LATENCY cycles after their input
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (issued_at.size() == 0) begin
        $display("FAIL lane: out_valid with nothing in flight at cycle %0d", cycle);
        errors++;
      end else begin
        int index;
        int at;
        index = expected_index.pop_front();
        at = issued_at.pop_front();
        checked++;
        if (cycle - at != UPSCALE_LATENCY) begin
          $display("FAIL lane: vector %0d came out after %0d cycles", index, cycle - at);
          errors++;
        end
        if (out_pixel !== vectors[index].expected) begin
          $display("FAIL lane: vector %0d bits10=%0d phase=%0d offset=%0d got %0d expected %0d", index,
                   vectors[index].bits10, vectors[index].phase, vectors[index].offset, out_pixel,
                   vectors[index].expected);
          errors++;
        end
      end
    end
  end

  initial begin
    int next = 0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;
    while (next < vectors.size()) begin
      @(posedge clk);
      #0.1;
      // a reset in mid-stream drops what is in flight
      if (next == vectors.size() / 2) begin
        in_valid = 1'b1;
        rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        issued_at.delete();
        expected_index.delete();
        rst_n = 1'b1;
      end
      if ($urandom_range(0, 3) == 0) begin
        in_valid = 1'b0;
        window = {$urandom, $urandom, $urandom, $urandom};
        offset = 4'($urandom);
        phase = 6'($urandom);
        bits10 = 1'($urandom);
      end else begin
        in_valid = 1'b1;
        window = vectors[next].window;
        offset = vectors[next].offset;
        phase = vectors[next].phase;
        bits10 = vectors[next].bits10;
        issued_at.push_back(cycle);
        expected_index.push_back(next);
        next++;
      end
    end
    @(posedge clk);
    #0.1 in_valid = 1'b0;
    repeat (UPSCALE_LATENCY + 3) @(posedge clk);
    if (issued_at.size() != 0) begin
      $display("FAIL lane: %0d vectors never came out", issued_at.size());
      errors++;
    end
    if (checked < vectors.size() / 2) begin
      $display("FAIL lane: only %0d of %0d vectors checked", checked, vectors.size());
      errors++;
    end
    if (errors != 0) $fatal(1, "upscale_lane_tb: %0d errors", errors);
    $display("PASS upscale_lane_tb: %0d vectors checked", checked);
    $finish;
  end

endmodule
