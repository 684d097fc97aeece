module srlr_top #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  cdef_valid,
  output logic                  cdef_ready,
  input  logic [LANES*10-1:0]   cdef_data,
  input  logic                  cdef_eol,
  input  logic                  cdef_eos,

  input  logic                  lrp_valid,
  output logic                  lrp_ready,
  input  logic [63:0]           lrp_data,

  output logic                  dst_valid,
  input  logic                  dst_ready,
  output logic [LANES*10-1:0]   dst_data,
  output logic [LANES-1:0]      dst_keep,
  output logic                  dst_eol,
  output logic                  dst_eos,

  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  output logic                  irq,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [16:0]           scan_in,
  output logic [16:0]           scan_out
);

  // body written with the core units

endmodule
