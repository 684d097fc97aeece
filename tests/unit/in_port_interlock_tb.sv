// Lower-row interlock: slice 2 must not write area 0 before slice 0 releases it
module in_port_interlock_tb;
  logic clk = 0, rst_n = 0;
  always #1 clk = ~clk;
  logic cdef_valid = 0, cdef_ready, cdef_eol = 0, cdef_eos = 0;
  logic [19:0] cdef_data = 0;
  logic head_valid, head_eol, head_eos; logic [19:0] head_data;
  logic low_wr_req, low_wr_ack; logic [7:0] low_wr_addr; logic [63:0] low_wr_data;
  logic [1:0][1:0][5:0] low_beats; logic [1:0] low_release = 0;
  srlr_in_port dut (.clk, .rst_n, .port_rst_n(rst_n), .port_en(1'b1), .cdef_valid, .cdef_ready, .cdef_data,
    .cdef_eol, .cdef_eos, .head_valid, .head_data, .head_eol, .head_eos, .head_pop(head_valid),
    .low_wr_req, .low_wr_addr, .low_wr_data, .low_wr_ack, .low_beats, .low_release);
  assign low_wr_ack = low_wr_req;
  int writes0 = 0, writes1 = 0, cycle = 0, released_at = -1, bad = 0, slice2_write_at = -1;
  int beats_sent = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (low_wr_req && low_wr_ack) begin
      if (low_wr_addr >= 204 && low_wr_addr < 226) writes0 <= writes0 + 1;
      else writes1 <= writes1 + 1;
      if (low_wr_addr >= 204 && low_wr_addr < 226 && writes0 >= 2) begin
        slice2_write_at = cycle;
        if (released_at < 0) bad++;
      end
    end
  end
  // beats change on the falling edge; took tells at the next one whether the rising edge took the beat
  logic took = 0;
  always @(posedge clk) took <= cdef_valid && cdef_ready;
  task send(input logic eol, input logic eos);
    @(negedge clk);
    cdef_valid = 1; cdef_eol = eol; cdef_eos = eos; cdef_data = beats_sent;
    do @(negedge clk); while (!took);
    beats_sent++;
    cdef_valid = 0; cdef_eol = 0; cdef_eos = 0;
  endtask
  initial begin
    repeat (4) @(posedge clk); rst_n <= 1; repeat (4) @(posedge clk);
    fork
      for (int s = 0; s < 3; s++) begin
        for (int r = 0; r < 5; r++) send(1'b1, r == 4);
      end
      begin
        repeat (200) @(posedge clk);
        if (slice2_write_at >= 0) bad++;
        low_release[0] <= 1; released_at = cycle; @(posedge clk); low_release[0] <= 0;
      end
    join
    repeat (50) @(posedge clk);
    $display("writes to buffer 0: %0d, buffer 1: %0d, slice 2 write at %0d, released at %0d, beats sent %0d",
             writes0, writes1, slice2_write_at, released_at, beats_sent);
    if (bad == 0 && writes0 == 4 && writes1 == 2) $display("PASS in_port_interlock_tb");
    else $display("FAIL in_port_interlock_tb: lower rows written into an area still in use");
    $finish;
  end
endmodule
