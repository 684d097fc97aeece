// 64 x 64 register file, one write and one read port, read data two cycles after rd_en
module srlr_rf_64x64 #(
  parameter int ADDR = 6
) (
  input  logic            clk,
  input  logic            wr_en,
  input  logic [ADDR-1:0] wr_addr,
  input  logic [63:0]     wr_data,
  input  logic            rd_en,
  input  logic [ADDR-1:0] rd_addr,
  output logic [63:0]     rd_data
);

  logic [63:0] macro_data;
  logic        read_done;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro output is only defined in the cycle after a read, so we capture it then and hold it.
  always_ff @(posedge clk) begin
    read_done <= rd_en;
    if (read_done) begin
      rd_data <= macro_data;
    end
  end

endmodule
