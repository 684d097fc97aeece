// Context store: the 256x64 macro shared by row contexts and lower edge rows, fixed priority
module srlr_ctx_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctx_req,
  input  logic         ctx_we,
  input  logic [7:0]   ctx_addr,
  input  logic [63:0]  ctx_wdata,
  output logic         ctx_ack,
  output logic         ctx_rvalid,

  input  logic         low_rd_req,
  input  logic [7:0]   low_rd_addr,
  output logic         low_rd_ack,
  output logic         low_rvalid,

  input  logic         low_wr_req,
  input  logic [7:0]   low_wr_addr,
  input  logic [63:0]  low_wr_data,
  output logic         low_wr_ack,

  output logic [63:0]  rdata
);

  // arbitration
  assign ctx_ack = ctx_req;
  assign low_rd_ack = low_rd_req && !ctx_req;
  assign low_wr_ack = low_wr_req && !ctx_req && !low_rd_req;

  // command register
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [1:0]  tag_0;
  logic [1:0]  tag_1;
  logic [1:0]  tag_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      tag_0  <= '0;
      tag_1  <= '0;
      tag_2  <= '0;
    end else begin
      ram_en <= ctx_req || low_rd_req || low_wr_req;
      ram_we <= ctx_req ? ctx_we : !low_rd_req && low_wr_req;
      tag_0  <= {low_rd_ack, ctx_ack && !ctx_we};
      tag_1  <= tag_0;
      tag_2  <= tag_1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_req) begin
      ram_addr  <= ctx_addr;
      ram_wdata <= ctx_wdata;
    end else if (low_rd_req) begin
      ram_addr  <= low_rd_addr;
    end else begin
      ram_addr  <= low_wr_addr;
      ram_wdata <= low_wr_data;
    end
  end

  srlr_ram_256x64 u_ram (
    .clk     (clk),
    .en      (ram_en),
    .we      (ram_we),
    .addr    (ram_addr),
    .wr_data (ram_wdata),
    .rd_data (rdata)
  );

  // read data arrives two cycles after the command register
  assign ctx_rvalid = tag_2[0];
  assign low_rvalid = tag_2[1];

endmodule
