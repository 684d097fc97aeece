// AHB-Lite register file with zero wait states. The address phase is registered, writes take
// effect at the end of the data phase, and read data is selected from the registered address, so
// a read that follows a write sees the new value. Only aligned word transfers have an effect.
module srlr_ahb_regs
  import srlr_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  output frame_cfg_t  staging,
  output logic        commit,
  input  logic        commit_rejected,
  input  logic        pending,
  input  logic        core_busy,
  input  logic [15:0] core_slice_count,
  input  logic        core_reset,
  input  logic        stream_error,
  input  logic        param_error,
  input  logic        order_error
);

  // word indices (byte address / 4)
  localparam logic [9:0] ID_INDEX          = 10'h000;
  localparam logic [9:0] COMMIT_INDEX      = 10'h001;
  localparam logic [9:0] STATUS_INDEX      = 10'h002;
  localparam logic [9:0] IRQ_STATUS_INDEX  = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_INDEX  = 10'h004;
  localparam logic [9:0] SLICE_COUNT_INDEX = 10'h005;
  localparam logic [9:0] FORMAT_INDEX      = 10'h006;
  localparam logic [4:0] LUMA_BANK         = 5'b00010;
  localparam logic [4:0] CHROMA_BANK       = 5'b00011;

  localparam logic [31:0] BLOCK_ID = 32'h534C5231;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       access_valid;
  logic       access_write;
  logic [9:0] access_index;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_valid <= 1'b0;
    end else if (hready) begin
      access_valid <= hsel & htrans[1] & (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      access_write <= hwrite;
      access_index <= haddr[11:2];
    end
  end

  // plane bank fields by word offset
  function automatic plane_cfg_t plane_write(input plane_cfg_t bank, input logic [4:0] offset,
                                             input logic [31:0] data);
    plane_cfg_t next;
    next = bank;
    case (offset)
      5'd0: next.src_width = data[12:0];
      5'd1: next.dst_width = data[12:0];
      5'd2: next.plane_h = data[12:0];
      5'd3: next.step = data[14:0];
      5'd4: next.init_pos = data[14:0];
      5'd5: next.unit_size = data[3:0];
      5'd6: begin
        next.stripe_height = data[6:0];
        next.stripe_offset = data[14:8];
      end
      5'd7: next.tile_count = data[2:0];
      5'd8: next.tile_edge[0] = data[12:0];
      5'd9: next.tile_edge[1] = data[12:0];
      5'd10: next.tile_edge[2] = data[12:0];
      5'd11: next.tile_edge[3] = data[12:0];
      5'd12: next.tile_edge[4] = data[12:0];
      5'd13: next.tile_edge[5] = data[12:0];
      5'd14: next.tile_edge[6] = data[12:0];
      default: ;
    endcase
    return next;
  endfunction

  function automatic logic [31:0] plane_read(input plane_cfg_t bank, input logic [4:0] offset);
    logic [31:0] data;
    data = '0;
    case (offset)
      5'd0: data[12:0] = bank.src_width;
      5'd1: data[12:0] = bank.dst_width;
      5'd2: data[12:0] = bank.plane_h;
      5'd3: data[14:0] = bank.step;
      5'd4: data[14:0] = bank.init_pos;
      5'd5: data[3:0] = bank.unit_size;
      5'd6: begin
        data[6:0] = bank.stripe_height;
        data[14:8] = bank.stripe_offset;
      end
      5'd7: data[2:0] = bank.tile_count;
      5'd8: data[12:0] = bank.tile_edge[0];
      5'd9: data[12:0] = bank.tile_edge[1];
      5'd10: data[12:0] = bank.tile_edge[2];
      5'd11: data[12:0] = bank.tile_edge[3];
      5'd12: data[12:0] = bank.tile_edge[4];
      5'd13: data[12:0] = bank.tile_edge[5];
      5'd14: data[12:0] = bank.tile_edge[6];
      default: ;
    endcase
    return data;
  endfunction

  // data phase writes
  logic       write_strobe;
  logic       luma_write;
  logic       chroma_write;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign write_strobe = access_valid & access_write;
  assign luma_write = write_strobe & (access_index[9:5] == LUMA_BANK);
  assign chroma_write = write_strobe & (access_index[9:5] == CHROMA_BANK);
  assign commit = write_strobe & (access_index == COMMIT_INDEX) & hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      staging <= '0;
    end else begin
      if (write_strobe && access_index == FORMAT_INDEX) begin
        staging.bits10 <= hwdata[0];
      end
      if (luma_write) begin
        staging.luma <= plane_write(staging.luma, access_index[4:0], hwdata);
      end
      if (chroma_write) begin
        staging.chroma <= plane_write(staging.chroma, access_index[4:0], hwdata);
      end
    end
  end

  // interrupt flags
  // An event in the same cycle as a clearing write leaves its flag set, so no event is lost.
  assign irq_set = {commit_rejected, order_error, param_error, stream_error};
  assign irq_clear = (write_strobe && access_index == IRQ_STATUS_INDEX) ? hwdata[3:0] : 4'b0000;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && access_index == IRQ_ENABLE_INDEX) begin
        irq_enable <= hwdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (access_index)
      ID_INDEX:          read_data = BLOCK_ID;
      STATUS_INDEX:      read_data[2:0] = {core_reset, core_busy, pending};
      IRQ_STATUS_INDEX:  read_data[3:0] = irq_status;
      IRQ_ENABLE_INDEX:  read_data[3:0] = irq_enable;
      SLICE_COUNT_INDEX: read_data[15:0] = core_slice_count;
      FORMAT_INDEX:      read_data[0] = staging.bits10;
      default: begin
        if (access_index[9:5] == LUMA_BANK) begin
          read_data = plane_read(staging.luma, access_index[4:0]);
        end else if (access_index[9:5] == CHROMA_BANK) begin
          read_data = plane_read(staging.chroma, access_index[4:0]);
        end
      end
    endcase
  end

  assign hrdata = access_valid ? read_data : 32'h0000_0000;

endmodule
