// Parameter sequencer: the lrp_ port, slice headers and the two unit tables.
// Headers are handed to the slice control, which answers with the number of unit words the
// slice needs; those words fill the table of the slice's parity. Each column looks up its unit
// twice: at the upscaler output for the horizontal Wiener taps, and at the column event for the
// type, vertical taps, self-guided set and weights.
module srlr_unit_seq #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         port_en,

  input  logic         lrp_valid,
  output logic         lrp_ready,
  input  logic [63:0]  lrp_data,

  output logic         frame_word,
  input  logic         claim,
  input  logic         param_hold,

  output logic         header_valid,
  output logic [63:0]  header,
  output logic         header_claim,
  input  logic         header_take,

  input  logic         fill_start,
  input  logic         fill_drop,
  input  logic         fill_table,
  input  logic [3:0]   fill_count,
  input  logic [7:0]   fill_first,
  input  logic [7:0]   fill_last,
  input  logic [3:0]   fill_size,
  output logic [1:0]   table_ready,
  output logic [1:0]   table_wiener,
  output logic [1:0]   table_sgr,
  input  logic [1:0]   table_release,

  input  logic [13:0]  look_column,
  input  logic         look_table,
  output logic [20:0]  htaps0,
  output logic [20:0]  htaps1,

  output logic [1:0]   unit_type0,
  output logic [1:0]   unit_type1,
  output logic [20:0]  vtaps0,
  output logic [20:0]  vtaps1,
  output logic [7:0]   sgr_set,
  output logic [31:0]  sgr_xqd,

  output logic         param_error,
  output logic         stray_word
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // input register and parameter FIFO
  logic                in_valid;
  logic [63:0]         in_word;
  logic [64:0]         fifo_mem [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0]   fifo_count;
  logic [PTR_BITS:0]   fifo_count_next;
  logic                accept;
  logic                pop;
  logic [63:0]         word;
  logic                word_valid;

  assign accept = lrp_valid && lrp_ready;
  assign word_valid = fifo_count != '0;
  assign word = fifo_mem[rd_ptr][63:0];
  assign header_claim = fifo_mem[rd_ptr][64];
  assign fifo_count_next = fifo_count + {{PTR_BITS{1'b0}}, in_valid} - {{PTR_BITS{1'b0}}, pop};

  // FRAME_FIRST headers one cycle after the port, where the configuration crossing sees them
  assign frame_word = in_valid && in_word[63] && in_word[60];

  // While the crossing holds FRAME_FIRST headers back, the port takes a word only when it was
  // already offered and refused in the cycle before, and is not such a header. The source keeps an
  // offered word until it is taken, so its type is known a cycle ahead.
  logic next_word_known;

  assign next_word_known = lrp_valid && !accept && !(lrp_data[63] && lrp_data[60]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      fifo_count <= '0;
      lrp_ready  <= 1'b0;
    end else begin
      in_valid   <= accept;
      fifo_count <= fifo_count_next;
      if (in_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      lrp_ready <= port_en && port_rst_n && (fifo_count_next + {{PTR_BITS{1'b0}}, accept} <= DEPTH - 1)
                   && (!param_hold || next_word_known);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_word <= lrp_data;
    end
    if (in_valid) begin
      fifo_mem[wr_ptr] <= {claim, in_word};
    end
  end

  // word parser
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    AWAIT_COUNT,
    FILL,
    DROP
  } parse_t;

  parse_t      state;
  logic        is_header;
  logic        fill_sel;
  logic [3:0]  fill_remaining;
  logic [2:0]  fill_index;
  logic        unit_write;

  assign is_header = word[63];
  assign header = word;
  assign header_valid = word_valid && is_header && (state == EXPECT_HEADER || state == DROP);
  assign unit_write = word_valid && !is_header && state == FILL;

  always_comb begin
    pop = 1'b0;
    if (word_valid) begin
      if (is_header) begin
        pop = header_take;
      end else begin
        pop = state != AWAIT_COUNT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= EXPECT_HEADER;
      fill_sel       <= 1'b0;
      fill_remaining <= '0;
      fill_index     <= '0;
      param_error    <= 1'b0;
      stray_word     <= 1'b0;
    end else begin
      param_error <= 1'b0;
      stray_word  <= 1'b0;
      case (state)
        EXPECT_HEADER: begin
          if (header_take) begin
            state <= AWAIT_COUNT;
          end else if (word_valid && !is_header) begin
            param_error <= 1'b1;
            stray_word  <= 1'b1;
            state       <= DROP;
          end
        end
        AWAIT_COUNT: begin
          if (fill_drop) begin
            state <= DROP;
          end else if (fill_start) begin
            if (fill_count == 4'd0) begin
              state <= EXPECT_HEADER;
            end else begin
              state <= FILL;
            end
            fill_sel       <= fill_table;
            fill_remaining <= fill_count;
            fill_index     <= '0;
          end
        end
        FILL: begin
          if (word_valid && is_header) begin
            param_error <= 1'b1;
            state       <= EXPECT_HEADER;
          end else if (unit_write) begin
            if (word[62:61] == 2'd3) begin
              param_error <= 1'b1;
              state       <= DROP;
            end else if (fill_remaining == 4'd1) begin
              state <= EXPECT_HEADER;
            end
            fill_remaining <= fill_remaining - 4'd1;
            fill_index     <= fill_index + 3'd1;
          end
        end
        default: begin
          if (header_take) begin
            state <= AWAIT_COUNT;
          end
        end
      endcase
    end
  end

  // unit tables
  logic [43:0] unit_table [2][8];
  logic [7:0]  table_first [2];
  logic [7:0]  table_last [2];
  logic [3:0]  table_size [2];

  always_ff @(posedge clk) begin
    if (unit_write) begin
      unit_table[fill_sel][fill_index] <= {word[62:61], word[41:0]};
    end
    if (state == AWAIT_COUNT && fill_start) begin
      table_first[fill_table] <= fill_first;
      table_last[fill_table]  <= fill_last;
      table_size[fill_table]  <= fill_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ready  <= '0;
      table_wiener <= '0;
      table_sgr    <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (state == AWAIT_COUNT && fill_start && !fill_drop && fill_table == b[0]) begin
          table_ready[b]  <= fill_count == 4'd0;
          table_wiener[b] <= 1'b0;
          table_sgr[b]    <= 1'b0;
        end else if (unit_write && fill_sel == b[0]) begin
          if (word[62:61] == 2'd1) begin
            table_wiener[b] <= 1'b1;
          end
          if (word[62:61] == 2'd2) begin
            table_sgr[b] <= 1'b1;
          end
          if (fill_remaining == 4'd1 && word[62:61] != 2'd3) begin
            table_ready[b] <= 1'b1;
          end
        end else if (table_release[b]) begin
          table_ready[b] <= 1'b0;
        end
      end
    end
  end

  // column lookup, from the launch of a pair to the horizontal taps
  logic               sel_2;
  logic               sel_3;
  logic               sel_4;
  logic signed [13:0] column_2 [2];
  logic [8:0]         unit_3 [2];
  logic [2:0]         index [2:10][2];
  logic               sel [5:10];

  always_ff @(posedge clk) begin
    sel_2   <= look_table;
    column_2[0] <= look_column;
    column_2[1] <= look_column + 14'd1;

    sel_3   <= sel_2;
    for (int l = 0; l < 2; l++) begin
      if (column_2[l] < 0) begin
        unit_3[l] <= '0;
      end else begin
        unit_3[l] <= 9'(column_2[l] >>> table_size[sel_2]);
      end
    end

    sel_4   <= sel_3;
    for (int l = 0; l < 2; l++) begin
      index[4][l] <= unit_index(unit_3[l], table_first[sel_3], table_last[sel_3]);
    end

    sel[5] <= sel_4;
    index[5][0] <= index[4][0];
    index[5][1] <= index[4][1];
    htaps0 <= unit_table[sel_4][index[4][0]][41:21];
    htaps1 <= unit_table[sel_4][index[4][1]][41:21];

    for (int s = 6; s <= 9; s++) begin
      sel[s]      <= sel[s - 1];
      index[s][0] <= index[s - 1][0];
      index[s][1] <= index[s - 1][1];
    end
  end

  function automatic logic [2:0] unit_index(input logic [8:0] unit, input logic [7:0] first,
                                            input logic [7:0] last);
    logic [8:0] clamped;
    logic [8:0] offset;
    clamped = (unit > {1'b0, last}) ? {1'b0, last} : unit;
    offset = clamped - {1'b0, first};
    if (clamped < {1'b0, first}) begin
      return 3'd0;
    end else if (offset > 9'd7) begin
      return 3'd7;
    end else begin
      return offset[2:0];
    end
  endfunction

  // event-stage lookup
  logic [43:0] entry0;
  logic [43:0] entry1;

  assign entry0 = unit_table[sel[9]][index[9][0]];
  assign entry1 = unit_table[sel[9]][index[9][1]];

  always_ff @(posedge clk) begin
    unit_type0 <= entry0[43:42];
    unit_type1 <= entry1[43:42];
    vtaps0     <= entry0[20:0];
    vtaps1     <= entry1[20:0];
    sgr_set    <= {entry1[3:0], entry0[3:0]};
    sgr_xqd    <= {entry1[19:4], entry0[19:4]};
  end

endmodule
