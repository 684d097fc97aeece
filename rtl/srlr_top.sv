module srlr_top
  import srlr_pkg::*;
#(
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

  // reset: registered once, ports held off for two more cycles
  logic core_rst_n;
  logic port_en;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_en <= 1'b0;
    end else begin
      port_en <= 1'b1;
    end
  end

  assign scan_out = '0;

  // register file and configuration crossing
  frame_cfg_t   staging;
  frame_cfg_t   cfg;
  core_status_t status;
  logic         commit;
  logic         commit_rejected;
  logic         pending;
  logic         core_busy;
  logic [15:0]  core_slice_count;
  logic         core_reset;
  logic         status_stream_error;
  logic         status_param_error;
  logic         status_order_error;
  logic         frame_word;
  logic         claim;
  logic         param_hold;
  logic         header_claim;
  logic         frame_take;
  logic         frame_start;

  // a frame's first slice starts on the set that its header claimed at the port
  assign frame_start = frame_take && header_claim;

  srlr_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq),
    .staging          (staging),
    .commit           (commit),
    .commit_rejected  (commit_rejected),
    .pending          (pending),
    .core_busy        (core_busy),
    .core_slice_count (core_slice_count),
    .core_reset       (core_reset),
    .stream_error     (status_stream_error),
    .param_error      (status_param_error),
    .order_error      (status_order_error)
  );

  srlr_cfg_cdc u_cfg_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .staging          (staging),
    .commit           (commit),
    .commit_rejected  (commit_rejected),
    .pending          (pending),
    .core_busy        (core_busy),
    .core_slice_count (core_slice_count),
    .core_reset       (core_reset),
    .stream_error     (status_stream_error),
    .param_error      (status_param_error),
    .order_error      (status_order_error),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_word       (frame_word),
    .claim            (claim),
    .param_hold       (param_hold),
    .frame_start      (frame_start),
    .cfg              (cfg),
    .status           (status)
  );

  // clock gates for the idle core, the Wiener path and the self-guided unit
  logic core_enable;
  logic wiener_enable;
  logic sgr_enable;
  logic core_clk;
  logic wiener_clk;
  logic sgr_clk;

  srlr_clock_gate u_core_gate (
    .clk_in      (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .clk_out     (core_clk)
  );

  srlr_clock_gate u_wiener_gate (
    .clk_in      (clk),
    .enable      (wiener_enable),
    .test_enable (scan_en),
    .clk_out     (wiener_clk)
  );

  srlr_clock_gate u_sgr_gate (
    .clk_in      (clk),
    .enable      (sgr_enable),
    .test_enable (scan_en),
    .clk_out     (sgr_clk)
  );

  // pixel input
  logic                  head_valid;
  logic [LANES*10-1:0]   head_data;
  logic                  head_eol;
  logic                  head_eos;
  logic                  head_pop;
  logic                  low_wr_req;
  logic [7:0]            low_wr_addr;
  logic [63:0]           low_wr_data;
  logic                  low_wr_ack;
  logic [23:0]           low_beats;
  logic [1:0]            low_release;

  srlr_in_port #(.LANES(LANES)) u_in_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .port_en      (port_en),
    .cdef_valid   (cdef_valid),
    .cdef_ready   (cdef_ready),
    .cdef_data    (cdef_data),
    .cdef_eol     (cdef_eol),
    .cdef_eos     (cdef_eos),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_eol     (head_eol),
    .head_eos     (head_eos),
    .head_pop     (head_pop),
    .low_wr_req   (low_wr_req),
    .low_wr_addr  (low_wr_addr),
    .low_wr_data  (low_wr_data),
    .low_wr_ack   (low_wr_ack),
    .low_beats    (low_beats),
    .low_release  (low_release)
  );

  // context store
  logic        ctx_req;
  logic        ctx_we;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_wdata;
  logic        ctx_ack;
  logic        ctx_rvalid;
  logic        low_rd_req;
  logic [7:0]  low_rd_addr;
  logic        low_rd_ack;
  logic        low_rvalid;
  logic [63:0] ctx_rdata;

  srlr_ctx_store u_ctx_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ctx_req     (ctx_req),
    .ctx_we      (ctx_we),
    .ctx_addr    (ctx_addr),
    .ctx_wdata   (ctx_wdata),
    .ctx_ack     (ctx_ack),
    .ctx_rvalid  (ctx_rvalid),
    .low_rd_req  (low_rd_req),
    .low_rd_addr (low_rd_addr),
    .low_rd_ack  (low_rd_ack),
    .low_rvalid  (low_rvalid),
    .low_wr_req  (low_wr_req),
    .low_wr_addr (low_wr_addr),
    .low_wr_data (low_wr_data),
    .low_wr_ack  (low_wr_ack),
    .rdata       (ctx_rdata)
  );

  // slice control
  logic         header_valid;
  logic [63:0]  header;
  logic         header_take;
  logic         fill_start;
  logic         fill_drop;
  logic         fill_table;
  logic [3:0]   fill_count;
  logic [7:0]   fill_first;
  logic [7:0]   fill_last;
  logic [3:0]   fill_size;
  logic [1:0]   table_ready;
  logic [1:0]   table_wiener;
  logic [1:0]   table_sgr;
  logic [1:0]   table_release;
  logic         param_error;
  logic         stray_word;
  logic         walk_start;
  logic [14:0]  walk_step;
  logic [12:0]  walk_column;
  logic [13:0]  walk_source;
  logic [13:0]  walk_frac;
  logic [13:0]  walk_limit;
  logic [12:0]  walk_width;
  logic         walk_busy;
  logic [12:0]  walk_end_column;
  logic [13:0]  walk_end_source;
  logic [13:0]  walk_end_frac;
  logic         pass_load;
  logic [14:0]  load_step;
  logic [13:0]  load_frac0;
  logic [13:0]  load_frac1;
  logic         load_offset1;
  logic [69:0]  load_pixels;
  logic [3:0]   load_count;
  logic         load_fill;
  logic [1:0]   load_source;
  logic [5:0]   load_beats;
  logic         load_expect_eos;
  logic         go;
  logic         first;
  logic         edge_load;
  logic [13:0]  edge_frac0;
  logic [13:0]  edge_frac1;
  logic         edge_offset1;
  logic         advance;
  logic         row_in;
  logic [69:0]  tail_pixels;
  logic         window_error;
  logic         eos_popped;
  logic         drain;
  logic         pass_abort;
  logic         sgr_pass_abort;
  logic         low_valid;
  logic [19:0]  low_data;
  logic         low_pop;
  logic         ctx_up_valid;
  logic [59:0]  ctx_up;
  logic         credit_ok;
  logic [1:0]   reserve;
  logic         lane_valid;
  logic [13:0]  look_column;
  logic         look_table;
  logic         wh_valid;
  logic         wh_first;
  logic         wh_left;
  logic         wh_last;
  logic         wh_lane1;
  logic [1:0]   wh_clamp;
  logic         rb_read_valid;
  logic [5:0]   rb_read_word;
  logic         rb_write_valid;
  logic [5:0]   rb_write_word;
  logic [6:0]   rb_write_mask;
  logic [2:0]   rb_newest;
  logic         rb_dup;
  logic         rb_copy;
  logic         ev_valid;
  logic         ev_first;
  logic         ev_last;
  logic         ev_eos;
  logic [1:0]   ev_reserved;
  logic [1:0]   ev_keep;
  logic [1:0]   ev_lanes;
  logic [5:0]   ev_index;
  logic [1:0]   ev_stripe;
  logic         sgr_pass_start;
  logic         sgr_ev_valid;
  logic         pass_dup;
  logic         pass_copy;
  logic         pass_output;
  logic         out_row_odd;
  logic         left_edge;
  logic [59:0]  pass_ctx;
  logic [29:0]  centre_ctx;
  logic         kill;
  logic [1:0]   kill_stripe;

  srlr_slice_ctrl u_slice_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg             (cfg),
    .frame_take      (frame_take),
    .header_valid    (header_valid),
    .header          (header),
    .header_take     (header_take),
    .fill_start      (fill_start),
    .fill_drop       (fill_drop),
    .fill_table      (fill_table),
    .fill_count      (fill_count),
    .fill_first      (fill_first),
    .fill_last       (fill_last),
    .fill_size       (fill_size),
    .table_ready     (table_ready),
    .table_wiener    (table_wiener),
    .table_sgr       (table_sgr),
    .table_release   (table_release),
    .param_error_in  (param_error),
    .stray_word      (stray_word),
    .walk_start      (walk_start),
    .walk_step       (walk_step),
    .walk_column     (walk_column),
    .walk_source     (walk_source),
    .walk_frac       (walk_frac),
    .walk_limit      (walk_limit),
    .walk_width      (walk_width),
    .walk_busy       (walk_busy),
    .walk_end_column (walk_end_column),
    .walk_end_source (walk_end_source),
    .walk_end_frac   (walk_end_frac),
    .pass_load       (pass_load),
    .load_step       (load_step),
    .load_frac0      (load_frac0),
    .load_frac1      (load_frac1),
    .load_offset1    (load_offset1),
    .load_pixels     (load_pixels),
    .load_count      (load_count),
    .load_fill       (load_fill),
    .load_source     (load_source),
    .load_beats      (load_beats),
    .load_expect_eos (load_expect_eos),
    .go              (go),
    .first           (first),
    .edge_load       (edge_load),
    .edge_frac0      (edge_frac0),
    .edge_frac1      (edge_frac1),
    .edge_offset1    (edge_offset1),
    .advance         (advance),
    .row_in          (row_in),
    .tail_pixels     (tail_pixels),
    .window_error    (window_error),
    .eos_popped      (eos_popped),
    .drain           (drain),
    .pass_abort      (pass_abort),
    .low_rd_req      (low_rd_req),
    .low_rd_addr     (low_rd_addr),
    .low_rd_ack      (low_rd_ack),
    .low_rvalid      (low_rvalid),
    .low_valid       (low_valid),
    .low_data        (low_data),
    .low_pop         (low_pop),
    .low_beats       (low_beats),
    .low_release     (low_release),
    .ctx_req         (ctx_req),
    .ctx_we          (ctx_we),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_ack         (ctx_ack),
    .ctx_rvalid      (ctx_rvalid),
    .ctx_rdata       (ctx_rdata),
    .ctx_up_valid    (ctx_up_valid),
    .ctx_up          (ctx_up),
    .credit_ok       (credit_ok),
    .reserve         (reserve),
    .lane_valid      (lane_valid),
    .look_column     (look_column),
    .look_table      (look_table),
    .wh_valid        (wh_valid),
    .wh_first        (wh_first),
    .wh_left         (wh_left),
    .wh_last         (wh_last),
    .wh_lane1        (wh_lane1),
    .wh_clamp        (wh_clamp),
    .rb_read_valid   (rb_read_valid),
    .rb_read_word    (rb_read_word),
    .rb_write_valid  (rb_write_valid),
    .rb_write_word   (rb_write_word),
    .rb_write_mask   (rb_write_mask),
    .rb_newest       (rb_newest),
    .rb_dup          (rb_dup),
    .rb_copy         (rb_copy),
    .ev_valid        (ev_valid),
    .ev_first        (ev_first),
    .ev_last         (ev_last),
    .ev_eos          (ev_eos),
    .ev_reserved     (ev_reserved),
    .ev_keep         (ev_keep),
    .ev_lanes        (ev_lanes),
    .ev_index        (ev_index),
    .ev_stripe       (ev_stripe),
    .sgr_pass_start  (sgr_pass_start),
    .sgr_pass_abort  (sgr_pass_abort),
    .sgr_ev_valid    (sgr_ev_valid),
    .pass_dup        (pass_dup),
    .pass_copy       (pass_copy),
    .pass_output     (pass_output),
    .out_row_odd     (out_row_odd),
    .left_edge       (left_edge),
    .pass_ctx        (pass_ctx),
    .centre_ctx      (centre_ctx),
    .kill            (kill),
    .kill_stripe     (kill_stripe),
    .status          (status),
    .sgr_enable      (sgr_enable),
    .wiener_enable   (wiener_enable),
    .core_enable     (core_enable)
  );

  // parameters and unit tables
  logic [20:0] htaps0;
  logic [20:0] htaps1;
  logic [1:0]  unit_type0;
  logic [1:0]  unit_type1;
  logic [20:0] vtaps0;
  logic [20:0] vtaps1;
  logic [7:0]  sgr_set;
  logic [31:0] sgr_xqd;

  srlr_unit_seq u_unit_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n   (rst_n),
    .port_en       (port_en),
    .lrp_valid     (lrp_valid),
    .lrp_ready     (lrp_ready),
    .lrp_data      (lrp_data),
    .frame_word    (frame_word),
    .claim         (claim),
    .param_hold    (param_hold),
    .header_valid  (header_valid),
    .header        (header),
    .header_claim  (header_claim),
    .header_take   (header_take),
    .fill_start    (fill_start),
    .fill_drop     (fill_drop),
    .fill_table    (fill_table),
    .fill_count    (fill_count),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_size     (fill_size),
    .table_ready   (table_ready),
    .table_wiener  (table_wiener),
    .table_sgr     (table_sgr),
    .table_release (table_release),
    .look_column   (look_column),
    .look_table    (look_table),
    .htaps0        (htaps0),
    .htaps1        (htaps1),
    .unit_type0    (unit_type0),
    .unit_type1    (unit_type1),
    .vtaps0        (vtaps0),
    .vtaps1        (vtaps1),
    .sgr_set       (sgr_set),
    .sgr_xqd       (sgr_xqd),
    .param_error   (param_error),
    .stray_word    (stray_word)
  );

  // window advance loop
  logic        carry2;
  logic [5:0]  phase0;
  logic [5:0]  phase1;
  logic        offset1;
  logic [99:0] window;

  srlr_phase_stepper u_phase_stepper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .load            (pass_load),
    .load_step       (load_step),
    .load_frac0      (load_frac0),
    .load_frac1      (load_frac1),
    .load_offset1    (load_offset1),
    .edge_load       (edge_load),
    .edge_frac0      (edge_frac0),
    .edge_frac1      (edge_frac1),
    .edge_offset1    (edge_offset1),
    .advance         (advance),
    .first           (first),
    .carry2          (carry2),
    .phase0          (phase0),
    .phase1          (phase1),
    .offset1         (offset1),
    .walk_start      (walk_start),
    .walk_step       (walk_step),
    .walk_column     (walk_column),
    .walk_source     (walk_source),
    .walk_frac       (walk_frac),
    .walk_limit      (walk_limit),
    .walk_width      (walk_width),
    .walk_busy       (walk_busy),
    .walk_end_column (walk_end_column),
    .walk_end_source (walk_end_source),
    .walk_end_frac   (walk_end_frac)
  );

  srlr_src_window #(.LANES(LANES)) u_src_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .load            (pass_load),
    .load_pixels     (load_pixels),
    .load_count      (load_count),
    .load_fill       (load_fill),
    .load_source     (load_source),
    .load_beats      (load_beats),
    .load_expect_eos (load_expect_eos),
    .go              (go),
    .first           (first),
    .carry2          (carry2),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_eol        (head_eol),
    .head_eos        (head_eos),
    .head_pop        (head_pop),
    .low_valid       (low_valid),
    .low_data        (low_data),
    .low_pop         (low_pop),
    .drain           (drain),
    .stop            (pass_abort),
    .eos_popped      (eos_popped),
    .window          (window),
    .row_in          (row_in),
    .tail_pixels     (tail_pixels),
    .stream_error    (window_error)
  );

  // upscaler lanes
  logic [9:0] upscaled [LANES];
  logic [5:0] lane_phase [LANES];
  logic [3:0] lane_offset [LANES];

  assign lane_phase[0] = phase0;
  assign lane_phase[1] = phase1;
  assign lane_offset[0] = 4'd0;
  assign lane_offset[1] = {3'd0, offset1};

  logic [LANES-1:0] lane_out_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    srlr_upscale_lane #(.WIN(10)) u_lane (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .in_valid  (lane_valid),
      .window    (window),
      .offset    (lane_offset[l]),
      .phase     (lane_phase[l]),
      .bits10    (cfg.bits10),
      .out_valid (lane_out_valid[l]),
      .out_pixel (upscaled[l])
    );
  end

  // Input to row-buffer write, for a beat that goes straight through: input register, FIFO
  // head, window push, launch, upscaler, Wiener horizontal pass and the write register.
  localparam int ROW_WRITE_DEPTH = 1 + 1 + 1 + 1 + UPSCALE_LATENCY + 3 + 1;

  initial begin
    assert (ROW_WRITE_DEPTH <= 12);
  end

  // The slice control delays each pair's token by UPSCALE_LATENCY to meet the upscaler output.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (lane_out_valid == {LANES{wh_valid}});
    end
  end

  // Wiener horizontal pass and row buffers
  logic [19:0]  row_pixels;
  logic [29:0]  row_hsum;
  logic [139:0] event_pixels;
  logic [104:0] event_hsum0;
  logic [104:0] event_hsum1;

  srlr_wiener_h u_wiener_h (
    .clk           (core_clk),
    .bits10        (cfg.bits10),
    .in_valid      (wh_valid),
    .in_first      (wh_first),
    .in_left       (wh_left),
    .in_last       (wh_last),
    .in_lane1      (wh_lane1),
    .in_clamp      (wh_clamp),
    .in_pixels     ({upscaled[1], upscaled[0]}),
    .ctx_pixels    (pass_ctx),
    .taps0         (htaps0),
    .taps1         (htaps1),
    .out_pixels    (row_pixels),
    .out_hsum      (row_hsum),
    .ctx_out_valid (ctx_up_valid),
    .ctx_out       (ctx_up)
  );

  srlr_rowbuf u_rowbuf (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .read_valid   (rb_read_valid),
    .read_word    (rb_read_word),
    .write_valid  (rb_write_valid),
    .write_word   (rb_write_word),
    .write_mask   (rb_write_mask),
    .newest       (rb_newest),
    .duplicate    (rb_dup),
    .copy         (rb_copy),
    .write_pixels (row_pixels),
    .write_hsum   (row_hsum),
    .event_pixels (event_pixels),
    .event_hsum0  (event_hsum0),
    .event_hsum1  (event_hsum1)
  );

  // vertical filters
  logic [9:0] wiener_out [LANES];
  logic [19:0] sgr_out;

  srlr_wiener_v u_wiener_v0 (
    .clk       (wiener_clk),
    .rst_n     (core_rst_n),
    .in_valid  (ev_valid),
    .hsum      (event_hsum0),
    .taps      (vtaps0),
    .bits10    (cfg.bits10),
    .out_valid (),
    .out_pixel (wiener_out[0])
  );

  srlr_wiener_v u_wiener_v1 (
    .clk       (wiener_clk),
    .rst_n     (core_rst_n),
    .in_valid  (ev_valid),
    .hsum      (event_hsum1),
    .taps      (vtaps1),
    .bits10    (cfg.bits10),
    .out_valid (),
    .out_pixel (wiener_out[1])
  );

  srlr_sgr_filter u_sgr_filter (
    .clk           (sgr_clk),
    .rst_n         (core_rst_n),
    .bits10        (cfg.bits10),
    .pass_start    (sgr_pass_start),
    .pass_abort    (sgr_pass_abort),
    .pass_dup      (pass_dup),
    .pass_copy     (pass_copy),
    .pass_output   (pass_output),
    .out_row_odd   (out_row_odd),
    .left_edge     (left_edge),
    .ctx_pixels    (pass_ctx),
    .ev_valid      (sgr_ev_valid),
    .ev_index      (ev_index),
    .ev_last       (ev_last),
    .ev_pixels     (event_pixels),
    .ev_lane_valid (ev_lanes),
    .ev_is_sgr     ({unit_type1 == 2'd2, unit_type0 == 2'd2}),
    .ev_set        (sgr_set),
    .ev_xqd        (sgr_xqd),
    .out_valid     (),
    .out_pixels    (sgr_out)
  );

  // restored output
  srlr_out_port u_out_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n   (rst_n),
    .port_en        (port_en),
    .kill           (kill),
    .kill_stripe    (kill_stripe),
    .advance        (advance),
    .reserve        (reserve),
    .credit_ok      (credit_ok),
    .event_valid    (ev_valid),
    .event_first    (ev_first),
    .event_last     (ev_last),
    .event_eos      (ev_eos),
    .event_reserved (ev_reserved),
    .event_keep     (ev_keep),
    .event_stripe   (ev_stripe),
    .event_centre   (event_pixels[79:60]),
    .centre_ctx     (centre_ctx),
    .unit_type0     (unit_type0),
    .unit_type1     (unit_type1),
    .wiener_pixels  ({wiener_out[1], wiener_out[0]}),
    .sgr_pixels     (sgr_out),
    .dst_valid      (dst_valid),
    .dst_ready      (dst_ready),
    .dst_data       (dst_data),
    .dst_keep       (dst_keep),
    .dst_eol        (dst_eol),
    .dst_eos        (dst_eos)
  );

endmodule
