// Slice control: slice setup, row passes, the pair tokens and error recovery.
// The header engine checks each slice header against the stripe order, computes the slice's
// rows, source beats and upscaled columns (the stepper's walker finds where the slice ends),
// requests its unit words and hands a descriptor to the pass engine. The pass engine runs
// R + 5 row passes per slice and again for the tail pass after a stripe's last slice: it loads
// the window and stepper, launches column pairs while the window advances, and moves each
// row's left context through the context store. Every launched pair becomes a token that
// travels beside the free-running datapath and tells each stage what to do with its data.
module srlr_slice_ctrl
  import srlr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  frame_cfg_t            cfg,
  output logic                  frame_take,

  input  logic                  header_valid,
  input  logic [63:0]           header,
  output logic                  header_take,
  output logic                  fill_start,
  output logic                  fill_drop,
  output logic                  fill_table,
  output logic [3:0]            fill_count,
  output logic [7:0]            fill_first,
  output logic [7:0]            fill_last,
  output logic [3:0]            fill_size,
  input  logic [1:0]            table_ready,
  input  logic [1:0]            table_wiener,
  input  logic [1:0]            table_sgr,
  output logic [1:0]            table_release,
  input  logic                  param_error_in,
  input  logic                  stray_word,

  output logic                  walk_start,
  output logic [14:0]           walk_step,
  output logic [12:0]           walk_column,
  output logic [13:0]           walk_source,
  output logic [13:0]           walk_frac,
  output logic [13:0]           walk_limit,
  output logic [12:0]           walk_width,
  input  logic                  walk_busy,
  input  logic [12:0]           walk_end_column,
  input  logic [13:0]           walk_end_source,
  input  logic [13:0]           walk_end_frac,

  output logic                  pass_load,
  output logic [14:0]           load_step,
  output logic [13:0]           load_frac0,
  output logic [13:0]           load_frac1,
  output logic                  load_offset1,
  output logic [69:0]           load_pixels,
  output logic [3:0]            load_count,
  output logic                  load_fill,
  output logic [1:0]            load_source,
  output logic [5:0]            load_beats,
  output logic                  load_expect_eos,
  output logic                  go,
  output logic                  first,
  output logic                  edge_load,
  output logic [13:0]           edge_frac0,
  output logic [13:0]           edge_frac1,
  output logic                  edge_offset1,
  input  logic                  advance,
  input  logic                  row_in,
  input  logic [69:0]           tail_pixels,
  input  logic                  window_error,
  input  logic                  eos_popped,
  output logic                  drain,
  output logic                  pass_abort,

  output logic                  low_rd_req,
  output logic [7:0]            low_rd_addr,
  input  logic                  low_rd_ack,
  input  logic                  low_rvalid,
  output logic                  low_valid,
  output logic [19:0]           low_data,
  input  logic                  low_pop,
  input  logic [23:0]           low_beats,
  output logic [1:0]            low_release,

  output logic                  ctx_req,
  output logic                  ctx_we,
  output logic [7:0]            ctx_addr,
  output logic [63:0]           ctx_wdata,
  input  logic                  ctx_ack,
  input  logic                  ctx_rvalid,
  input  logic [63:0]           ctx_rdata,
  input  logic                  ctx_up_valid,
  input  logic [59:0]           ctx_up,

  input  logic                  credit_ok,
  output logic [1:0]            reserve,

  output logic                  lane_valid,
  output logic [13:0]           look_column,
  output logic                  look_table,

  output logic                  wh_valid,
  output logic                  wh_first,
  output logic                  wh_left,
  output logic                  wh_last,
  output logic                  wh_lane1,
  output logic [1:0]            wh_clamp,

  output logic                  rb_read_valid,
  output logic [5:0]            rb_read_word,
  output logic                  rb_write_valid,
  output logic [5:0]            rb_write_word,
  output logic [6:0]            rb_write_mask,
  output logic [2:0]            rb_newest,
  output logic                  rb_dup,
  output logic                  rb_copy,

  output logic                  ev_valid,
  output logic                  ev_first,
  output logic                  ev_last,
  output logic                  ev_eos,
  output logic [1:0]            ev_reserved,
  output logic [1:0]            ev_keep,
  output logic [1:0]            ev_lanes,
  output logic [5:0]            ev_index,
  output logic [1:0]            ev_stripe,

  output logic                  sgr_pass_start,
  output logic                  sgr_pass_abort,
  output logic                  sgr_ev_valid,
  output logic                  pass_dup,
  output logic                  pass_copy,
  output logic                  pass_output,
  output logic                  out_row_odd,
  output logic                  left_edge,
  output logic [59:0]           pass_ctx,
  output logic [29:0]           centre_ctx,
  output logic                  kill,
  output logic [1:0]            kill_stripe,

  output core_status_t          status,
  output logic                  sgr_enable,
  output logic                  wiener_enable,
  output logic                  core_enable
);

  localparam logic [1:0] SOURCE_FIFO  = 2'd0;
  localparam logic [1:0] SOURCE_LOWER = 2'd1;
  localparam logic [1:0] SOURCE_CLAMP = 2'd2;
  localparam logic [1:0] SOURCE_NONE  = 2'd3;
  localparam logic [7:0] LOW_BASE = 8'd204;

  // cycles from the last launch until its result has left the self-guided unit, with margin
  localparam int KILL_CYCLES = 10 + SGR_LATENCY + 4;

  typedef struct packed {
    logic [1:0]  stripe;
    logic        stripe_first;
    logic        stripe_last;
    logic        table_sel;
    logic [6:0]  rows;
    logic        top_odd;
    logic [5:0]  beats;
    logic [6:0]  pairs;
    logic        odd;
    logic [13:0] column;
    logic [3:0]  reps;
    logic [13:0] frac0;
    logic [13:0] frac1;
    logic        offset1;
    logic [6:0]  tail_pairs;
    logic        tail_odd;
    logic [13:0] tail_column;
    logic [13:0] tail_frac0;
    logic [13:0] tail_frac1;
    logic        tail_offset1;
    logic [6:0]  tail_real;
    logic [14:0] step;
    logic [1:0]  edge_valid;
    logic [1:0]  edge_tail;
    logic [1:0][5:0]  edge_pair;
    logic [1:0][13:0] edge_frac0;
    logic [1:0][13:0] edge_frac1;
    logic [1:0]  edge_offset1;
  } desc_t;

  typedef struct packed {
    logic [5:0]  index;
    logic        first;
    logic        last;
    logic        lane1;
    logic [13:0] column;
    logic        table_sel;
    logic        sgr;
    logic [1:0]  clamp;
    logic        left;
    logic        dup;
    logic        copy;
    logic [2:0]  newest;
    logic [6:0]  mask;
    logic        eos;
    logic [1:0]  keep;
    logic [1:0]  reserved;
    logic [1:0]  stripe;
    logic        capture;
  } token_t;

  // pass engine handshakes used by the header engine
  logic        next_take;
  logic [1:0] edge_pointer;
  logic [1:0] edge_pointer_next;
  logic [5:0] pair_next;
  logic       edge_armed;

  // error collection
  // Each error belongs to one stripe, and only the parts of the block that hold that stripe
  // drop it. Stripes carry a two-bit number from the header engine, which can be at most two
  // stripes ahead of the pass engine. A stream error belongs to the pass engine's stripe, a
  // header error to the header engine's, a unit-word error to the slice whose table is filling,
  // and a unit word where a header is expected to the header engine's stripe if one is open.
  logic        abort;
  logic        stream_error;
  logic        param_error;
  logic        order_error;
  logic        length_error;
  logic        header_param_error;
  logic        header_order_error;
  logic        header_abort;
  logic [1:0]  header_abort_stripe;
  logic        param_abort;
  logic [1:0]  param_stripe;
  logic [1:0]  head_stripe;
  logic [1:0]  head_stripe_now;
  logic [1:0]  decode_stripe;
  logic        abort_pass;
  logic        abort_next;
  logic        abort_head;
  logic        abort_build;

  function automatic logic hits(input logic [1:0] stripe, input logic stream, input logic [1:0] pass_stripe,
                                input logic header, input logic [1:0] header_stripe,
                                input logic param, input logic [1:0] param_target);
    return (stream && stripe == pass_stripe) || (header && stripe == header_stripe)
           || (param && stripe == param_target);
  endfunction

  assign stream_error = window_error || length_error;
  assign param_error = param_error_in || header_param_error;
  assign order_error = header_order_error;
  assign abort = stream_error || param_error_in || header_abort;

  // header engine

  typedef enum logic [3:0] {
    H_IDLE,
    H_DECODE,
    H_GEOMETRY1,
    H_GEOMETRY2,
    H_GEOMETRY3,
    H_WALK,
    H_UNITS1,
    H_UNITS2,
    H_UNITS3,
    H_EDGE,
    H_MULTIPLY,
    H_COMMIT
  } header_state_t;

  header_state_t state_h;
  desc_t         next_desc;
  logic          next_drop;
  logic          next_owns_table;
  logic          next_valid;
  desc_t         build;
  logic          build_drop;
  logic          stray_pending;
  logic          pe_idle;
  logic          quiet;
  logic [4:0]    quiet_count;
  logic [1:0]    table_busy;
  logic          table_next;

  logic          in_stripe;
  logic          drop_mode;
  logic          new_stripe;
  logic [1:0]    stripe_plane;
  logic [7:0]    stripe_index;
  logic [63:0]   hdr;
  plane_cfg_t    pc;

  logic [14:0]   stripe_product;
  logic [13:0]   end_column;
  logic signed [15:0] stripe_start;
  logic signed [15:0] stripe_end;
  logic [12:0]   top_row;
  logic [12:0]   bottom_row;
  logic [12:0]   saved_column;
  logic [13:0]   saved_source;
  logic [13:0]   saved_frac;
  logic [12:0]   start_column;
  logic [13:0]   start_frac;
  logic [12:0]   unit_cols;
  logic [12:0]   first_x;
  logic [12:0]   last_x;
  logic [7:0]    first_unit;
  logic [7:0]    last_unit;
  logic [12:0]   first_raw;
  logic [12:0]   last_raw;
  logic [14:0]   start_sum;
  logic [14:0]   tail_sum;
  logic [12:0]   count_columns;
  logic [12:0]   tail_columns;

  // tile-column edges inside the slice or its tail
  logic [2:0]    edge_index;
  logic [1:0]    edge_count;
  logic [12:0]   edge_value;
  logic [TILE_EDGES*13-1:0] tile_edges;
  logic [5:0]    edge_pair_value;
  logic [13:0]   edge_frac0_value;
  logic [13:0]   edge_frac1_value;
  logic          edge_offset1_value;
  logic [12:0]   edge_column;
  logic          edge_for_tail;
  logic          edge_in_slice;
  logic          edge_in_tail;
  logic [3:0]    multiply_count;
  logic [13:0]   multiply_sum;
  logic [12:0]   edge_offset;
  logic [14:0]   edge_ahead;
  logic [14:0]   edge_back;
  logic [14:0]   edge_back_ahead;

  assign tile_edges = pc.tile_edge;
  assign edge_pair_value = 6'(edge_offset >> 1);
  assign edge_frac0_value = edge_offset[0] ? edge_back[13:0] : multiply_sum;
  assign edge_frac1_value = edge_offset[0] ? multiply_sum : edge_ahead[13:0];
  assign edge_offset1_value = edge_offset[0] ? edge_back_ahead[14] : edge_ahead[14];

  always_comb begin
    edge_value = tile_edges[edge_index*13 +: 13];
  end
  assign edge_in_slice = edge_index < pc.tile_count && edge_value > start_column
                         && edge_value < saved_column;
  assign edge_in_tail = edge_index < pc.tile_count && build.stripe_last
                        && edge_value > saved_column && edge_value < pc.dst_width;
  assign edge_offset = edge_column - (edge_for_tail ? saved_column : start_column);
  assign edge_ahead = {1'b0, multiply_sum} + build.step;
  assign edge_back = {1'b0, multiply_sum} - build.step;
  assign edge_back_ahead = {1'b0, edge_back[13:0]} + build.step;

  // A unit word where a header is expected flags stray_word a cycle before stray_pending rises,
  // and its dropped slice must be queued before the header behind it.
  assign header_take = state_h == H_IDLE && header_valid && !next_valid && !stray_pending && !stray_word
                       && (!header[60] || (pe_idle && quiet));
  assign frame_take = header_take && header[60];

  // a header with STRIPE_FIRST opens the next stripe number, unless it is dropped for PLANE 3
  assign new_stripe = state_h == H_DECODE && hdr[59] && hdr[62:61] != 2'd3;
  assign decode_stripe = hdr[59] ? head_stripe + 2'd1 : head_stripe;
  assign head_stripe_now = new_stripe ? head_stripe + 2'd1 : head_stripe;

  assign start_sum = {1'b0, start_frac} + build.step;
  assign tail_sum = {1'b0, walk_end_frac} + build.step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_h            <= H_IDLE;
      next_valid         <= 1'b0;
      in_stripe          <= 1'b0;
      drop_mode          <= 1'b0;
      head_stripe        <= '0;
      table_next         <= 1'b0;
      stray_pending      <= 1'b0;
      walk_start         <= 1'b0;
      fill_start         <= 1'b0;
      fill_drop          <= 1'b0;
      if (stray_word) begin
        stray_pending <= 1'b1;
      end
      header_param_error <= 1'b0;
      header_order_error <= 1'b0;
      header_abort       <= 1'b0;
    end else begin
      walk_start         <= 1'b0;
      fill_start         <= 1'b0;
      fill_drop          <= 1'b0;
      if (stray_word) begin
        stray_pending <= 1'b1;
      end
      header_param_error <= 1'b0;
      header_order_error <= 1'b0;
      header_abort       <= 1'b0;

      case (state_h)
        H_IDLE: begin
          if (header_take) begin
            state_h <= H_DECODE;
          end else if (stray_pending && !next_valid) begin
            stray_pending <= 1'b0;
            next_valid    <= 1'b1;
          end
        end

        H_DECODE: begin
          state_h <= H_GEOMETRY1;
          build_drop <= 1'b0;
          header_abort_stripe <= head_stripe;
          if (new_stripe) begin
            head_stripe <= head_stripe + 2'd1;
          end
          if (hdr[62:61] == 2'd3) begin
            header_param_error <= 1'b1;
            header_abort       <= in_stripe && !drop_mode;
            build_drop         <= 1'b1;
            drop_mode          <= 1'b1;
            in_stripe          <= 1'b0;
          end else if (hdr[59]) begin
            if (in_stripe && !drop_mode) begin
              header_order_error <= 1'b1;
              header_abort       <= 1'b1;
            end
            drop_mode    <= 1'b0;
            in_stripe    <= !hdr[58];
            stripe_plane <= hdr[62:61];
            stripe_index <= hdr[55:48];
          end else if (drop_mode) begin
            build_drop <= 1'b1;
          end else if (!in_stripe || hdr[62:61] != stripe_plane || hdr[55:48] != stripe_index) begin
            header_order_error <= 1'b1;
            header_abort       <= in_stripe;
            build_drop         <= 1'b1;
            drop_mode          <= 1'b1;
            in_stripe          <= 1'b0;
          end else if (hdr[58]) begin
            in_stripe <= 1'b0;
          end
        end

        H_GEOMETRY1: begin
          if (build_drop) begin
            state_h <= H_COMMIT;
          end else begin
            state_h <= H_GEOMETRY2;
          end
        end

        H_GEOMETRY2: begin
          state_h <= H_GEOMETRY3;
        end

        H_GEOMETRY3: begin
          state_h    <= H_WALK;
          walk_start <= 1'b1;
        end

        H_WALK: begin
          if (!walk_busy && !walk_start) begin
            state_h <= H_UNITS1;
          end
        end

        H_UNITS1: begin
          state_h <= H_UNITS2;
        end

        H_UNITS2: begin
          state_h <= H_UNITS3;
        end

        H_UNITS3: begin
          state_h <= H_EDGE;
        end

        H_EDGE: begin
          if (edge_index == 3'd7 || edge_index == pc.tile_count) begin
            state_h <= H_COMMIT;
          end else if (edge_in_slice || edge_in_tail) begin
            state_h <= H_MULTIPLY;
          end
        end

        H_MULTIPLY: begin
          if (multiply_count == 4'd13) begin
            state_h <= H_EDGE;
          end
        end

        default: begin
          if (build_drop) begin
            if (!next_valid) begin
              fill_drop  <= 1'b1;
              next_valid <= 1'b1;
              state_h    <= H_IDLE;
            end
          end else if (!next_valid && !table_busy[table_next]) begin
            fill_start <= 1'b1;
            next_valid <= 1'b1;
            table_next <= !table_next;
            state_h    <= H_IDLE;
          end
        end
      endcase

      // an abort while a slice of the broken stripe is being set up drops that slice too
      if (abort_build) begin
        build_drop <= 1'b1;
      end
      if (abort_head) begin
        drop_mode <= 1'b1;
        in_stripe <= 1'b0;
      end

      if (next_valid && next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  // geometry datapath
  always_ff @(posedge clk) begin
    case (state_h)
      H_IDLE: begin
        hdr <= header;
      end

      H_DECODE: begin
        pc                 <= (hdr[62:61] == 2'd0) ? cfg.luma : cfg.chroma;
        build.stripe       <= decode_stripe;
        build.stripe_first <= hdr[59];
        build.stripe_last  <= hdr[58];
        build.table_sel    <= table_next;
      end

      H_GEOMETRY1: begin
        stripe_product <= hdr[55:48] * pc.stripe_height;
        end_column     <= {1'b0, hdr[12:0]} + 14'd64;
        build.step     <= pc.step;
        if (hdr[59]) begin
          start_column <= '0;
          walk_source  <= pc.init_pos[14] ? 14'd0 : 14'h3fff;
          start_frac   <= pc.init_pos[13:0];
          build.reps   <= pc.init_pos[14] ? 4'd3 : 4'd4;
        end else begin
          start_column <= saved_column;
          walk_source  <= saved_source;
          start_frac   <= saved_frac;
          build.reps   <= 4'd7;
        end
      end

      H_GEOMETRY2: begin
        stripe_start <= $signed({1'b0, stripe_product}) - $signed({9'd0, pc.stripe_offset});
        if (end_column > {1'b0, pc.src_width}) begin
          end_column <= {1'b0, pc.src_width};
        end
        build.frac0   <= start_frac;
        build.frac1   <= start_sum[13:0];
        build.offset1 <= start_sum[14];
        build.column  <= {1'b0, start_column} - 14'd3;
      end

      H_GEOMETRY3: begin
        stripe_end  <= stripe_start + $signed({9'd0, pc.stripe_height}) - 16'sd1;
        top_row     <= stripe_start < 0 ? 13'd0 : stripe_start[12:0];
        build.beats <= 6'((end_column - {1'b0, hdr[12:0]}) >> 1);
        walk_step   <= pc.step;
        walk_column <= start_column;
        walk_frac   <= start_frac;
        walk_limit  <= end_column - 14'd4;
        walk_width  <= pc.dst_width;
      end

      H_WALK: begin
        if ($signed(stripe_end) > $signed({3'd0, pc.plane_h} - 16'sd1)) begin
          bottom_row <= pc.plane_h - 13'd1;
        end else begin
          bottom_row <= stripe_end[12:0];
        end
        unit_cols <= (pc.dst_width + (13'd1 << (pc.unit_size - 4'd1))) >> pc.unit_size;
      end

      H_UNITS1: begin
        count_columns     <= walk_end_column - start_column;
        tail_columns      <= pc.dst_width + 13'd3 - walk_end_column;
        build.tail_real   <= 7'(pc.dst_width - walk_end_column);
        build.rows        <= 7'(bottom_row - top_row + 13'd1);
        build.top_odd     <= top_row[0];
        build.tail_column <= {1'b0, walk_end_column} - 14'd3;
        build.tail_frac0  <= walk_end_frac;
        build.tail_frac1  <= tail_sum[13:0];
        build.tail_offset1 <= tail_sum[14];
        saved_column      <= walk_end_column;
        saved_source      <= walk_end_source;
        saved_frac        <= walk_end_frac;
        if (unit_cols == '0) begin
          unit_cols <= 13'd1;
        end
        first_x <= (start_column < 13'd3) ? 13'd0 : start_column - 13'd3;
        last_x  <= hdr[58] ? pc.dst_width - 13'd1 : walk_end_column - 13'd4;
      end

      H_UNITS2: begin
        build.pairs      <= 7'((count_columns + 13'd1) >> 1);
        build.odd        <= count_columns[0];
        build.tail_pairs <= 7'((tail_columns + 13'd1) >> 1);
        build.tail_odd   <= tail_columns[0];
        first_raw        <= first_x >> pc.unit_size;
        last_raw         <= last_x >> pc.unit_size;
      end

      H_UNITS3: begin
        first_unit       <= (first_raw > unit_cols - 13'd1) ? 8'(unit_cols - 13'd1) : first_raw[7:0];
        last_unit        <= (last_raw > unit_cols - 13'd1) ? 8'(unit_cols - 13'd1) : last_raw[7:0];
        edge_index       <= '0;
        edge_count       <= '0;
        build.edge_valid <= '0;
      end

      H_EDGE: begin
        multiply_count <= '0;
        multiply_sum   <= pc.init_pos[13:0];
        edge_column    <= edge_value;
        edge_for_tail  <= edge_in_tail;
        if (!(edge_in_slice || edge_in_tail) && edge_index != 3'd7) begin
          edge_index <= edge_index + 3'd1;
        end
      end

      H_MULTIPLY: begin
        // fraction of INIT_POS + edge x STEP, by shift and add over the edge's 13 bits
        multiply_count <= multiply_count + 4'd1;
        if (multiply_count < 4'd13 && edge_column[multiply_count]) begin
          multiply_sum <= multiply_sum + (pc.step[13:0] << multiply_count);
        end
        if (multiply_count == 4'd13) begin
          edge_index <= edge_index + 3'd1;
          if (edge_count != 2'd2) begin
            edge_count <= edge_count + 2'd1;
            if (edge_count[0]) begin
              build.edge_valid[1]   <= 1'b1;
              build.edge_tail[1]    <= edge_for_tail;
              build.edge_pair[1]    <= edge_pair_value;
              build.edge_frac0[1]   <= edge_frac0_value;
              build.edge_frac1[1]   <= edge_frac1_value;
              build.edge_offset1[1] <= edge_offset1_value;
            end else begin
              build.edge_valid[0]   <= 1'b1;
              build.edge_tail[0]    <= edge_for_tail;
              build.edge_pair[0]    <= edge_pair_value;
              build.edge_frac0[0]   <= edge_frac0_value;
              build.edge_frac1[0]   <= edge_frac1_value;
              build.edge_offset1[0] <= edge_offset1_value;
            end
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign fill_table = build.table_sel;
  assign fill_count = 4'(last_unit - first_unit + 8'd1);
  assign fill_first = first_unit;
  assign fill_last = 8'(unit_cols - 13'd1);
  assign fill_size = pc.unit_size;

  always_ff @(posedge clk) begin
    if (state_h == H_IDLE && !header_take && stray_pending && !next_valid) begin
      next_drop       <= 1'b1;
      next_owns_table <= 1'b0;
    end else if (state_h == H_COMMIT && !next_valid && (build_drop || !table_busy[table_next])) begin
      next_desc       <= build;
      next_drop       <= build_drop;
      next_owns_table <= !build_drop;
    end else if (abort_next) begin
      next_drop <= 1'b1;
    end
  end

  // pass engine

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_LOAD,
    P_RUN
  } pass_state_t;

  pass_state_t state_p;
  desc_t       cur;
  logic        tail;
  logic [6:0]  pass;
  logic [6:0]  last_pass;
  logic        lower_parity;
  logic        consumer_parity;
  logic        eos_done;
  logic [2:0]  drain_count;
  logic        unseen;
  logic [2:0]  newest;
  logic [5:0]  pairs_left;
  logic        last_pair;
  logic [5:0]  pair_index;
  logic [13:0] column;
  logic [6:0]  real_left;
  logic        pass_eos;
  logic        pass_capture;
  logic        capture_pending;
  logic [7:0]  capture_addr;
  logic [1:0]  pass_source;
  logic        first_event;
  logic        lower_mismatch;
  logic [5:0]  lower_beats;
  logic        run;
  logic [5:0]  kill_count;
  logic [4:0]  release_count;
  logic        release_table;
  logic        release_pending;
  logic [29:0] ctx_history [3];
  logic [1:0]  kill_target;

  // ctx preload buffer, filled ahead of the pass that needs it
  logic [191:0] ctx_buffer;
  logic         ctx_loaded;
  logic         ctx_wanted;
  logic [6:0]   ctx_target;
  logic [1:0]   ctx_issued;
  logic [1:0]   ctx_received;
  logic         ctx_restart;

  // context writeback buffer
  logic [69:0]  wb_source;
  logic [59:0]  wb_up;
  logic [59:0]  wb_up_next;
  logic [7:0]   wb_addr;
  logic         wb_source_ok;
  logic         wb_up_ok;
  logic         wb_up_next_ok;
  logic         wb_up_take;
  logic         wb_done;
  logic [1:0]   wb_index;
  logic         wb_active;
  logic [191:0] wb_words;
  logic         ctx_read;

  logic         start_ok;
  logic         need_ctx;
  logic [1:0]   source_of_pass;
  logic [6:0]   lower_row;

  assign first_event = ev_valid && ev_first;
  assign next_take = state_p == P_IDLE && next_valid && drain_count == '0 && !abort
                     && (next_drop || table_ready[next_desc.table_sel]);
  // where each error lands
  assign param_abort = param_error_in && (!stray_word || (in_stripe && !drop_mode));
  assign param_stripe = stray_word ? head_stripe : next_desc.stripe;
  assign abort_head = hits(head_stripe_now, stream_error, cur.stripe, header_abort, header_abort_stripe,
                           param_abort, param_stripe);
  assign abort_build = state_h != H_IDLE
                       && hits(state_h == H_DECODE ? decode_stripe : build.stripe, stream_error, cur.stripe,
                               header_abort, header_abort_stripe, param_abort, param_stripe);
  assign abort_pass = state_p != P_IDLE && hits(cur.stripe, stream_error, cur.stripe, header_abort,
                                                header_abort_stripe, param_abort, param_stripe);
  assign abort_next = next_valid && hits(next_desc.stripe, stream_error, cur.stripe, header_abort,
                                         header_abort_stripe, param_abort, param_stripe);
  assign last_pair = pairs_left == '0;
  assign lower_row = pass - cur.rows - 7'd2;

  always_comb begin
    lower_beats = low_beats[{lower_parity, lower_row[0]}*6 +: 6];
  end

  always_comb begin
    if (pass == last_pass) begin
      source_of_pass = SOURCE_NONE;
    end else if (tail) begin
      source_of_pass = SOURCE_CLAMP;
    end else if (pass >= cur.rows + 7'd2) begin
      source_of_pass = SOURCE_LOWER;
    end else begin
      source_of_pass = SOURCE_FIFO;
    end
    need_ctx = source_of_pass != SOURCE_NONE && (tail || !cur.stripe_first);
    lower_mismatch = source_of_pass == SOURCE_LOWER
                     && lower_beats != cur.beats;
    // The load clears the read counts, so no read may be issued in the start cycle either.
    start_ok = (!need_ctx || ctx_loaded) && ctx_issued == ctx_received && !ctx_read && !capture_pending
               && (!unseen || first_event) && !lower_mismatch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_p         <= P_IDLE;
      tail            <= 1'b0;
      pass            <= '0;
      consumer_parity <= 1'b0;
      eos_done        <= 1'b0;
      drain_count     <= '0;
      unseen          <= 1'b0;
      run             <= 1'b0;
      first           <= 1'b0;
      capture_pending <= 1'b0;
      length_error    <= 1'b0;
      kill_count      <= '0;
      release_pending <= 1'b0;
      table_release   <= '0;
      low_release     <= '0;
      status.slice_count <= '0;
    end else begin
      table_release <= '0;
      low_release   <= '0;
      length_error  <= 1'b0;

      if (eos_popped) begin
        consumer_parity <= !consumer_parity;
        if (state_p == P_IDLE) begin
          drain_count    <= drain_count - 3'd1;
          low_release[consumer_parity] <= 1'b1;
        end else begin
          eos_done <= 1'b1;
        end
      end

      if (first_event) begin
        unseen <= 1'b0;
      end

      if (kill_count != '0) begin
        kill_count <= kill_count - 6'd1;
      end

      if (release_pending) begin
        if (release_count == '0) begin
          release_pending <= 1'b0;
          table_release[release_table] <= 1'b1;
        end else begin
          release_count <= release_count - 5'd1;
        end
      end

      case (state_p)
        P_IDLE: begin
          if (next_take) begin
            if (next_drop) begin
              drain_count <= drain_count + 3'd1;
              if (next_owns_table) begin
                table_release[next_desc.table_sel] <= 1'b1;
              end
            end else begin
              cur          <= next_desc;
              tail         <= 1'b0;
              pass         <= '0;
              last_pass    <= next_desc.rows + 7'd4;
              newest       <= 3'd1;
              lower_parity <= consumer_parity;
              eos_done     <= 1'b0;
              state_p      <= P_WAIT;
            end
          end
        end

        P_WAIT: begin
          if (lower_mismatch) begin
            length_error <= 1'b1;
          end
          if (start_ok) begin
            state_p <= P_LOAD;
          end
        end

        P_LOAD: begin
          state_p    <= P_RUN;
          run        <= 1'b1;
          first      <= 1'b1;
          unseen     <= 1'b1;
          pair_index <= '0;
          pairs_left <= 6'((tail ? cur.tail_pairs : cur.pairs) - 7'd1);
          if (cur.edge_valid[0] && cur.edge_tail[0] == tail) begin
            edge_pointer <= 2'd0;
          end else if (cur.edge_valid[1] && cur.edge_tail[1] == tail) begin
            edge_pointer <= 2'd1;
          end else begin
            edge_pointer <= 2'd2;
          end
          column     <= tail ? cur.tail_column : cur.column;
          real_left  <= tail ? cur.tail_real : 7'd127;
        end

        P_RUN: begin
          if (advance) begin
            first      <= 1'b0;
            if (edge_load) begin
              edge_pointer <= edge_pointer + 2'd1;
            end
            pair_index <= pair_index + 6'd1;
            pairs_left <= pairs_left - 6'd1;
            column     <= column + 14'd2;
            if (tail) begin
              real_left <= (real_left < 7'd2) ? 7'd0 : real_left - 7'd2;
            end
            if (last_pair) begin
              run             <= 1'b0;
              capture_pending <= pass_capture;
              capture_addr    <= 8'(pass) * 8'd3;
              if (pass == last_pass) begin
                if (tail) begin
                  state_p <= P_IDLE;
                  release_pending <= 1'b1;
                  release_count   <= 5'd20;
                  release_table   <= cur.table_sel;
                end else begin
                  status.slice_count <= status.slice_count + 16'd1;
                  low_release[lower_parity] <= 1'b1;
                  if (cur.stripe_last) begin
                    tail    <= 1'b1;
                    pass    <= '0;
                    newest  <= 3'd1;
                    state_p <= P_WAIT;
                  end else begin
                    state_p <= P_IDLE;
                    release_pending <= 1'b1;
                    release_count   <= 5'd20;
                    release_table   <= cur.table_sel;
                  end
                end
              end else begin
                pass    <= pass + 7'd1;
                newest  <= (newest == 3'd6) ? 3'd0 : newest + 3'd1;
                state_p <= P_WAIT;
              end
            end
          end
        end

        default: begin
        end
      endcase

      if (capture_pending && row_in && !wb_source_ok) begin
        capture_pending <= 1'b0;
      end

      // Abandon the stripe: drain what is left of its pixels and let its tokens in flight die.
      // The table of the slice before may still wait for its release, and is freed now so that
      // the aborted slice's release does not overwrite it. A slice whose eos is still to come
      // gives its lower-row buffer back when the drain pops that eos.
      if (abort_pass) begin
        state_p         <= P_IDLE;
        run             <= 1'b0;
        first           <= 1'b0;
        unseen          <= 1'b0;
        capture_pending <= 1'b0;
        kill_count      <= 6'(KILL_CYCLES);
        kill_target     <= cur.stripe;
        if (release_pending) begin
          table_release[release_table] <= 1'b1;
        end
        release_pending <= 1'b1;
        release_count   <= 5'd24;
        release_table   <= cur.table_sel;
        if (!tail) begin
          if (eos_done || eos_popped) begin
            low_release[lower_parity] <= 1'b1;
          end else begin
            drain_count <= drain_count + 3'd1;
          end
        end
      end
    end
  end

  assign drain = drain_count != '0 && state_p == P_IDLE;

  // a tile-column edge reloads the stepper at its pair, with values computed in the setup

  assign edge_pointer_next = (advance && edge_load) ? edge_pointer + 2'd1 : edge_pointer;
  assign pair_next = advance ? pair_index + 6'd1 : pair_index;
  assign edge_armed = !edge_pointer_next[1]
                      && (edge_pointer_next[0] ? cur.edge_valid[1] && cur.edge_tail[1] == tail
                                               : cur.edge_valid[0] && cur.edge_tail[0] == tail);

  always_ff @(posedge clk) begin
    if (!rst_n || state_p != P_RUN) begin
      edge_load <= 1'b0;
    end else begin
      edge_load <= edge_armed
                   && (edge_pointer_next[0] ? cur.edge_pair[1] : cur.edge_pair[0]) == pair_next;
    end
  end

  assign edge_frac0 = edge_pointer[0] ? cur.edge_frac0[1] : cur.edge_frac0[0];
  assign edge_frac1 = edge_pointer[0] ? cur.edge_frac1[1] : cur.edge_frac1[0];
  assign edge_offset1 = edge_pointer[0] ? cur.edge_offset1[1] : cur.edge_offset1[0];
  assign go = run && (credit_ok || !pass_output);
  assign kill = kill_count != '0;
  assign kill_stripe = kill_target;

  // pass set-up, latched on the way into the load cycle
  always_ff @(posedge clk) begin
    if (state_p == P_WAIT && start_ok) begin
      pass_source     <= source_of_pass;
      pass_dup        <= pass == '0;
      pass_copy       <= pass == last_pass;
      pass_output     <= pass >= 7'd5;
      out_row_odd     <= cur.top_odd ^ pass[0] ^ 1'b1;
      left_edge       <= cur.stripe_first && !tail;
      pass_eos        <= pass == last_pass;
      pass_capture    <= !tail && pass != last_pass;
      load_step       <= cur.step;
      load_frac0      <= tail ? cur.tail_frac0 : cur.frac0;
      load_frac1      <= tail ? cur.tail_frac1 : cur.frac1;
      load_offset1    <= tail ? cur.tail_offset1 : cur.offset1;
      load_beats      <= cur.beats;
      load_expect_eos <= !tail && pass == cur.rows + 7'd1;
      load_fill       <= cur.stripe_first && !tail;
      load_count      <= (cur.stripe_first && !tail) ? cur.reps : 4'd7;
      load_pixels     <= ctx_buffer[69:0];
      pass_ctx        <= ctx_buffer[129:70];
      centre_ctx      <= ctx_history[2];
      ctx_history[0]  <= ctx_buffer[129:100];
      ctx_history[1]  <= ctx_history[0];
      ctx_history[2]  <= ctx_history[1];
    end
  end

  assign pass_load = state_p == P_LOAD;
  assign load_source = pass_source;

  // tokens

  token_t [10:1] token;
  logic   [10:1] token_valid;
  token_t launch;

  always_comb begin
    launch.index     = pair_index;
    launch.first     = first;
    launch.last      = last_pair;
    launch.lane1     = !last_pair || !(tail ? cur.tail_odd : cur.odd);
    launch.column    = column;
    launch.table_sel = cur.table_sel;
    launch.sgr       = table_sgr[cur.table_sel];
    launch.clamp     = {real_left < 7'd2, real_left == 7'd0};
    launch.left      = left_edge;
    launch.dup       = pass_dup;
    launch.copy      = pass_copy;
    launch.newest    = newest;
    launch.mask      = pass_copy ? 7'd0 : pass_dup ? 7'b0000011 : 7'(1) << newest;
    launch.eos       = pass_eos && last_pair;
    launch.keep[0]   = pass_output && !column[13];
    launch.keep[1]   = pass_output && launch.lane1 && (!column[13] || column == 14'h3fff);
    launch.reserved  = pass_output ? (last_pair ? 2'd2 : 2'd1) : 2'd0;
    launch.stripe    = cur.stripe;
    launch.capture   = pass_capture && last_pair;
  end

  assign reserve = launch.reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 10; s++) begin
        token_valid[s] <= 1'b0;
      end
    end else begin
      token_valid[1] <= advance;
      for (int s = 2; s <= 10; s++) begin
        token_valid[s] <= token_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token[1] <= launch;
    for (int s = 2; s <= 10; s++) begin
      token[s] <= token[s - 1];
    end
  end

  assign lane_valid  = token_valid[1];
  assign look_column = token[1].column;
  assign look_table  = token[1].table_sel;

  assign wh_valid = token_valid[5];
  assign wh_first = token[5].first;
  assign wh_left  = token[5].left;
  assign wh_last  = token[5].last;
  assign wh_lane1 = token[5].lane1;
  assign wh_clamp = token[5].clamp;

  assign rb_read_valid  = token_valid[6];
  assign rb_read_word   = token[6].index;
  assign rb_write_valid = token_valid[8];
  assign rb_write_word  = token[8].index;
  assign rb_write_mask  = token[8].mask;
  assign rb_newest      = token[8].newest;
  assign rb_dup         = token[8].dup;
  assign rb_copy        = token[8].copy;

  assign ev_valid    = token_valid[10];
  assign ev_first    = token[10].first;
  assign ev_last     = token[10].last;
  assign ev_eos      = token[10].eos;
  assign ev_reserved = token[10].reserved;
  assign ev_keep     = token[10].keep;
  assign ev_lanes    = {token[10].lane1, 1'b1};
  assign ev_index    = token[10].index;
  assign ev_stripe   = token[10].stripe;

  // The self-guided unit sees the passes and events of slices with a self-guided unit only, so
  // that its pass bookkeeping never takes part of a pass while its clock starts or stops.
  assign sgr_pass_start = state_p == P_LOAD && table_sgr[cur.table_sel];
  assign sgr_ev_valid   = token_valid[10] && token[10].sgr;

  // An abort between a pass's load and its first launch leaves a pass start with no events, so
  // the window and the self-guided unit drop it. A pair launched in the abort cycle still has its
  // events on the way, and the unit keeps that pass.
  assign pass_abort     = abort_pass;
  assign sgr_pass_abort = abort_pass && table_sgr[cur.table_sel]
                          && (state_p == P_LOAD || (state_p == P_RUN && first && !advance));

  // context store traffic

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_loaded   <= 1'b0;
      ctx_wanted   <= 1'b1;
      ctx_target   <= '0;
      ctx_issued   <= '0;
      ctx_received <= '0;
      ctx_restart  <= 1'b0;
    end else begin
      if (ctx_req && ctx_ack && !ctx_we) begin
        ctx_issued <= ctx_issued + 2'd1;
      end
      if (ctx_rvalid) begin
        ctx_received <= ctx_received + 2'd1;
        if (ctx_received == 2'd2) begin
          ctx_loaded <= 1'b1;
          ctx_wanted <= 1'b0;
        end
      end
      if (state_p == P_LOAD) begin
        ctx_loaded   <= 1'b0;
        ctx_issued   <= '0;
        ctx_received <= '0;
        if (pass + 7'd1 < last_pass) begin
          ctx_wanted <= 1'b1;
          ctx_target <= pass + 7'd1;
        end else if (pass == last_pass) begin
          ctx_wanted <= 1'b1;
          ctx_target <= '0;
        end
      end
      if (abort_pass) begin
        ctx_restart <= 1'b1;
      end
      if (ctx_restart && ctx_issued == ctx_received && !(ctx_req && ctx_ack && !ctx_we)) begin
        ctx_restart  <= 1'b0;
        ctx_loaded   <= 1'b0;
        ctx_wanted   <= 1'b1;
        ctx_target   <= '0;
        ctx_issued   <= '0;
        ctx_received <= '0;
      end
    end
  end

  // Words are written at constant offsets. Yosys writes a variable-offset write back out as a
  // part-select with a negative base, which Verilator reads as zero in the mutants check.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      if (ctx_rvalid && ctx_received == 2'(w)) begin
        ctx_buffer[w*64 +: 64] <= ctx_rdata;
      end
    end
  end

  // Writeback of the row's context for the next slice. The horizontal filter returns the
  // upscaled context of every pass's last pair, six cycles after its launch. The token of a
  // capturing pass's last pair is marked, so each result is matched to its own pass however
  // close the passes launch. A narrow pass can bring its result while the pass before still
  // writes, so the upscaled half has a second place; a pass cannot start before the source
  // half of the pass before is captured, which keeps at most two results waiting.
  assign wb_up_take = ctx_up_valid && token_valid[6] && token[6].capture
                      && !(kill && token[6].stripe == kill_target);
  assign wb_done = wb_active && ctx_ack && wb_index == 2'd2;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ctx_up_valid == (token_valid[6] && token[6].last));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_source_ok  <= 1'b0;
      wb_up_ok      <= 1'b0;
      wb_up_next_ok <= 1'b0;
      wb_index      <= '0;
    end else begin
      if (capture_pending && row_in && !wb_source_ok) begin
        wb_source_ok <= 1'b1;
      end
      if (wb_active && ctx_ack) begin
        wb_index <= wb_index + 2'd1;
      end
      if (wb_done) begin
        wb_index      <= '0;
        wb_source_ok  <= 1'b0;
        wb_up_ok      <= wb_up_next_ok || wb_up_take;
        wb_up_next_ok <= wb_up_next_ok && wb_up_take;
      end else if (wb_up_take) begin
        wb_up_ok      <= 1'b1;
        wb_up_next_ok <= wb_up_ok;
      end

      // an aborted stripe's half-built writeback would pair with the next stripe's rows
      if (abort_pass) begin
        wb_index      <= '0;
        wb_source_ok  <= 1'b0;
        wb_up_ok      <= 1'b0;
        wb_up_next_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_done) begin
      wb_up <= wb_up_next_ok ? wb_up_next : ctx_up;
      if (wb_up_take) begin
        wb_up_next <= ctx_up;
      end
    end else if (wb_up_take) begin
      if (wb_up_ok) begin
        wb_up_next <= ctx_up;
      end else begin
        wb_up <= ctx_up;
      end
    end
    if (capture_pending && row_in && !wb_source_ok) begin
      wb_source <= tail_pixels;
      wb_addr   <= capture_addr;
    end
  end

  assign wb_active = wb_source_ok && wb_up_ok;
  assign wb_words = {62'd0, wb_up, wb_source};

  assign ctx_read = !wb_active && ctx_wanted && !ctx_loaded && ctx_issued != 2'd3 && !ctx_restart
                    && state_p != P_LOAD;

  always_comb begin
    ctx_req   = 1'b0;
    ctx_we    = 1'b0;
    ctx_addr  = '0;
    ctx_wdata = '0;
    if (wb_active) begin
      ctx_req   = 1'b1;
      ctx_we    = 1'b1;
      ctx_addr  = wb_addr + {6'd0, wb_index};
      ctx_wdata = wb_words[wb_index*64 +: 64];
    end else if (ctx_read) begin
      ctx_req  = 1'b1;
      ctx_addr = 8'(ctx_target) * 8'd3 + {6'd0, ctx_issued};
    end
  end

  // lower-row stream for the two passes below the stripe

  logic [63:0]  low_word [2];
  logic [1:0]   low_count;
  logic [1:0]   low_outstanding;
  logic [3:0]   low_words_left;
  logic [5:0]   low_beats_left;
  logic [1:0]   low_beat;
  logic [7:0]   low_next_addr;
  logic         low_word_done;

  assign low_rd_req = low_words_left != '0 && low_count + low_outstanding < 2'd2;
  assign low_rd_addr = low_next_addr;
  assign low_valid = low_count != '0 && low_beats_left != '0;
  assign low_data = low_word[0][low_beat*20 +: 20];
  assign low_word_done = low_pop && (low_beat == 2'd2 || low_beats_left == 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count       <= '0;
      low_outstanding <= '0;
      low_words_left  <= '0;
      low_beats_left  <= '0;
      low_beat        <= '0;
    end else begin
      if (state_p == P_LOAD && pass_source == SOURCE_LOWER) begin
        low_words_left <= 4'((cur.beats + 6'd2) / 6'd3);
        low_beats_left <= cur.beats;
        low_next_addr  <= LOW_BASE + (lower_parity ? 8'd22 : 8'd0) + (lower_row[0] ? 8'd11 : 8'd0);
        low_beat       <= '0;
      end else if (low_rd_req && low_rd_ack) begin
        low_words_left <= low_words_left - 4'd1;
        low_next_addr  <= low_next_addr + 8'd1;
      end
      low_outstanding <= low_outstanding + {1'b0, low_rd_req && low_rd_ack} - {1'b0, low_rvalid};
      low_count <= low_count + {1'b0, low_rvalid} - {1'b0, low_word_done};
      if (low_pop) begin
        low_beats_left <= low_beats_left - 6'd1;
        low_beat       <= low_word_done ? 2'd0 : low_beat + 2'd1;
      end
      if (abort_pass) begin
        low_words_left <= '0;
        low_beats_left <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (low_word_done) begin
      low_word[0] <= low_word[1];
    end
    if (low_rvalid) begin
      if (low_count == 2'd0 || (low_count == 2'd1 && low_word_done)) begin
        low_word[0] <= ctx_rdata;
      end else begin
        low_word[1] <= ctx_rdata;
      end
    end
  end

  // status and clock-gate enables

  // The self-guided enable asks for the clock from the WAIT cycle of a slice's first pass, so
  // the gate already passes the edge that samples sgr_pass_start in the earliest LOAD cycle.
  // After the slice's last launch the clock runs until the unit is empty: 10 token stages to
  // ev_valid, SGR_LATENCY edges to the output register and one more to clear out_valid. The
  // enable register and the gate's latch put the last gated edge two cycles after the last cycle
  // that asks for it, so the count is 10 + SGR_LATENCY + 1 - 2 = 28.
  localparam int SGR_DRAIN = 10 + SGR_LATENCY - 1;

  logic       sgr_work;
  logic [4:0] sgr_drain;
  logic [5:0] wiener_hold;
  logic [3:0] force_count;

  assign sgr_work = state_p != P_IDLE && table_sgr[cur.table_sel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      sgr_drain   <= '0;
      wiener_hold <= '0;
      force_count <= 4'd15;
      sgr_enable    <= 1'b1;
      wiener_enable <= 1'b1;
      core_enable   <= 1'b1;
      status.busy         <= 1'b0;
      status.stream_error <= 1'b0;
      status.param_error  <= 1'b0;
      status.order_error  <= 1'b0;
    end else begin
      quiet_count <= advance ? 5'd0 : (quiet_count == 5'd31 ? quiet_count : quiet_count + 5'd1);
      if (force_count != '0) begin
        force_count <= force_count - 4'd1;
      end
      if (sgr_work) begin
        sgr_drain <= 5'(SGR_DRAIN);
      end else if (sgr_drain != '0) begin
        sgr_drain <= sgr_drain - 5'd1;
      end
      if (state_p != P_IDLE && table_wiener[cur.table_sel]) begin
        wiener_hold <= 6'd40;
      end else if (wiener_hold != '0) begin
        wiener_hold <= wiener_hold - 6'd1;
      end
      sgr_enable    <= force_count != '0 || sgr_drain != '0 || sgr_work;
      wiener_enable <= force_count != '0 || wiener_hold != '0
                       || (state_p != P_IDLE && table_wiener[cur.table_sel]);
      core_enable   <= force_count != '0 || state_p != P_IDLE || !quiet || kill;
      status.busy         <= state_p != P_IDLE || next_valid || state_h != H_IDLE;
      status.stream_error <= stream_error;
      status.param_error  <= param_error;
      status.order_error  <= order_error;
    end
  end

  assign quiet = quiet_count >= 5'd30;
  assign pe_idle = state_p == P_IDLE && !next_valid && !release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (state_h == H_COMMIT && !build_drop && !next_valid && !table_busy[table_next]
            && table_next == b[0]) begin
          table_busy[b] <= 1'b1;
        end else if (table_release[b]) begin
          table_busy[b] <= 1'b0;
        end
      end
    end
  end

endmodule
