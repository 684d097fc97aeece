// Memory wrappers on the macro models: read latency 2, hold between reads, old word on a same-cycle write
`timescale 1ns/1ps
module memories_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // 1R1W register files
  logic        rf64_wr_en = 1'b0;
  logic [5:0]  rf64_wr_addr = '0;
  logic [63:0] rf64_wr_data = '0;
  logic        rf64_rd_en = 1'b0;
  logic [5:0]  rf64_rd_addr = '0;
  logic [63:0] rf64_rd_data;

  logic        rf128_wr_en = 1'b0;
  logic [6:0]  rf128_wr_addr = '0;
  logic [63:0] rf128_wr_data = '0;
  logic        rf128_rd_en = 1'b0;
  logic [6:0]  rf128_rd_addr = '0;
  logic [63:0] rf128_rd_data;

  logic        ram_en = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_wr_data = '0;
  logic [63:0] ram_rd_data;

  srlr_rf_64x64 u_rf64 (
    .clk(clk), .wr_en(rf64_wr_en), .wr_addr(rf64_wr_addr), .wr_data(rf64_wr_data),
    .rd_en(rf64_rd_en), .rd_addr(rf64_rd_addr), .rd_data(rf64_rd_data)
  );

  srlr_rf_128x64 u_rf128 (
    .clk(clk), .wr_en(rf128_wr_en), .wr_addr(rf128_wr_addr), .wr_data(rf128_wr_data),
    .rd_en(rf128_rd_en), .rd_addr(rf128_rd_addr), .rd_data(rf128_rd_data)
  );

  srlr_ram_256x64 u_ram (
    .clk(clk), .en(ram_en), .we(ram_we), .addr(ram_addr), .wr_data(ram_wr_data), .rd_data(ram_rd_data)
  );

  // reference contents, the read in flight and the data the wrapper should show
  logic [63:0] rf64_mem [64];
  logic [63:0] rf128_mem [128];
  logic [63:0] ram_mem [256];
  logic [63:0] rf64_pending;
  logic [63:0] rf128_pending;
  logic [63:0] ram_pending;
  logic [63:0] rf64_expect;
  logic [63:0] rf128_expect;
  logic [63:0] ram_expect;
  logic        rf64_in_flight = 1'b0;
  logic        rf128_in_flight = 1'b0;
  logic        ram_in_flight = 1'b0;
  logic        rf64_known = 1'b0;
  logic        rf128_known = 1'b0;
  logic        ram_known = 1'b0;
  int          reads = 0;

  always @(posedge clk) begin
    if (rf64_known && rf64_rd_data !== rf64_expect) begin
      $display("FAIL rf64: read data %h, expected %h", rf64_rd_data, rf64_expect);
      errors++;
    end
    if (rf128_known && rf128_rd_data !== rf128_expect) begin
      $display("FAIL rf128: read data %h, expected %h", rf128_rd_data, rf128_expect);
      errors++;
    end
    if (ram_known && ram_rd_data !== ram_expect) begin
      $display("FAIL ram: read data %h, expected %h", ram_rd_data, ram_expect);
      errors++;
    end

    // a read lands two edges after its request and then holds
    if (rf64_in_flight) begin
      rf64_expect <= rf64_pending;
      rf64_known <= 1'b1;
    end
    rf64_in_flight <= rf64_rd_en;
    rf64_pending <= rf64_mem[rf64_rd_addr];
    if (rf128_in_flight) begin
      rf128_expect <= rf128_pending;
      rf128_known <= 1'b1;
    end
    rf128_in_flight <= rf128_rd_en;
    rf128_pending <= rf128_mem[rf128_rd_addr];
    if (ram_in_flight) begin
      ram_expect <= ram_pending;
      ram_known <= 1'b1;
    end
    ram_in_flight <= ram_en & ~ram_we;
    ram_pending <= ram_mem[ram_addr];

    // writes after the reads, so a same-cycle read sees the old word
    if (rf64_wr_en) rf64_mem[rf64_wr_addr] <= rf64_wr_data;
    if (rf128_wr_en) rf128_mem[rf128_wr_addr] <= rf128_wr_data;
    if (ram_en && ram_we) ram_mem[ram_addr] <= ram_wr_data;
    reads <= reads + int'(rf64_rd_en) + int'(rf128_rd_en) + int'(ram_en && !ram_we);
  end

  initial begin
    // fill every word first so that every read has a known answer
    for (int a = 0; a < 256; a++) begin
      @(posedge clk);
      #0.1;
      rf64_wr_en = (a < 64);
      rf64_wr_addr = 6'(a);
      rf64_wr_data = {$urandom, $urandom};
      rf128_wr_en = (a < 128);
      rf128_wr_addr = 7'(a);
      rf128_wr_data = {$urandom, $urandom};
      ram_en = 1'b1;
      ram_we = 1'b1;
      ram_addr = 8'(a);
      ram_wr_data = {$urandom, $urandom};
    end

    // random traffic, reads often hitting the address being written
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      #0.1;
      rf64_wr_en = 1'($urandom);
      rf64_wr_addr = 6'($urandom);
      rf64_wr_data = {$urandom, $urandom};
      rf64_rd_en = ($urandom_range(0, 2) == 0);
      rf64_rd_addr = $urandom_range(0, 1) ? rf64_wr_addr : 6'($urandom);
      rf128_wr_en = 1'($urandom);
      rf128_wr_addr = 7'($urandom);
      rf128_wr_data = {$urandom, $urandom};
      rf128_rd_en = ($urandom_range(0, 2) == 0);
      rf128_rd_addr = $urandom_range(0, 1) ? rf128_wr_addr : 7'($urandom);
      ram_en = 1'($urandom);
      ram_we = 1'($urandom);
      ram_addr = 8'($urandom);
      ram_wr_data = {$urandom, $urandom};
    end
    @(posedge clk);
    #0.1;
    rf64_wr_en = 1'b0;
    rf64_rd_en = 1'b0;
    rf128_wr_en = 1'b0;
    rf128_rd_en = 1'b0;
    ram_en = 1'b0;
    repeat (5) @(posedge clk);
    if (reads < 10000) begin
      $display("FAIL memories: only %0d reads", reads);
      errors++;
    end
    if (errors != 0) $fatal(1, "memories_tb: %0d errors", errors);
    $display("PASS memories_tb: %0d reads checked", reads);
    $finish;
  end

endmodule
