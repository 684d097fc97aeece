// 256 x 64 single-port RAM, read data two cycles after a read, nothing read in a write cycle
module srlr_ram_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        read_done;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (macro_data)
  );

  always_ff @(posedge clk) begin
    read_done <= en & ~we;
    if (read_done) begin
      rd_data <= macro_data;
    end
  end

endmodule
