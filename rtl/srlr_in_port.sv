// Pixel input port with a one-row FIFO and the lower-edge-row path to the context store.
// Every accepted beat is counted into its slice: rows 2 and 3 of a slice (the two rows below
// the stripe) are packed six pixels a word and written to the context store, all other rows
// enter the FIFO for the source window. The lower-row area is double-buffered by slice parity,
// and a slice takes its buffer with its first beat, once the slice before on that buffer has
// released it. A slice whose rows break the stream rules as they enter is cut: the port puts
// one poison beat (eos without eol) in the FIFO in place of the faulty beat and takes the rest
// of the slice up to its cdef_eos without storing it, so the window raises the error when it
// reaches the slice and a drain still finds exactly one eos for it.
module srlr_in_port #(
  parameter int LANES = 2,
  parameter int DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  port_en,

  input  logic                  cdef_valid,
  output logic                  cdef_ready,
  input  logic [LANES*10-1:0]   cdef_data,
  input  logic                  cdef_eol,
  input  logic                  cdef_eos,

  output logic                  head_valid,
  output logic [LANES*10-1:0]   head_data,
  output logic                  head_eol,
  output logic                  head_eos,
  input  logic                  head_pop,

  output logic                  low_wr_req,
  output logic [7:0]            low_wr_addr,
  output logic [63:0]           low_wr_data,
  input  logic                  low_wr_ack,
  output logic [23:0]           low_beats,
  input  logic [1:0]            low_release
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam logic [7:0] LOW_BASE = 8'd204;
  localparam logic [7:0] LOW_ROW_WORDS = 8'd11;
  localparam int LOW_ROW_BEATS = 33;

  // acceptance and row counting
  logic                  in_valid;
  logic [LANES*10-1:0]   in_data;
  logic                  in_eol;
  logic                  in_eos;
  logic                  in_lower;
  logic                  in_low_row;
  logic                  in_parity;
  logic                  in_poison;
  logic                  in_drop;
  logic [2:0]            row_count;
  logic                  parity;
  logic                  owned;
  logic [1:0]            busy;
  logic                  accept;
  logic                  next_lower;

  assign accept = cdef_valid && cdef_ready;
  assign next_lower = (row_count == 3'd2) || (row_count == 3'd3);

  // stream rules checked as beats enter
  logic [6:0]            row_beats;
  logic [6:0]            first_row_beats;
  logic [6:0]            beats_so_far;
  logic                  discard;
  logic                  faulty;

  assign beats_so_far = row_beats + 7'd1;

  always_comb begin
    faulty = cdef_eos && !cdef_eol;
    if (cdef_eos && row_count < 3'd4) begin
      faulty = 1'b1;
    end
    if (row_count != 3'd0 && (beats_so_far > first_row_beats || (cdef_eol && beats_so_far != first_row_beats))) begin
      faulty = 1'b1;
    end
    if (next_lower && beats_so_far > 7'(LOW_ROW_BEATS)) begin
      faulty = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beats <= '0;
      discard   <= 1'b0;
    end else if (accept) begin
      if (cdef_eol || cdef_eos) begin
        row_beats <= '0;
      end else if (row_beats != 7'd127) begin
        row_beats <= beats_so_far;
      end
      if (row_count == 3'd0 && cdef_eol && !discard) begin
        first_row_beats <= beats_so_far;
      end
      if (cdef_eos) begin
        discard <= 1'b0;
      end else if (faulty) begin
        discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      row_count <= '0;
      parity    <= 1'b0;
      owned     <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        if (cdef_eos) begin
          row_count <= '0;
          parity    <= !parity;
          owned     <= 1'b0;
        end else begin
          owned <= 1'b1;
          if (cdef_eol && row_count != 3'd4) begin
            row_count <= row_count + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data    <= cdef_data;
      in_eol     <= cdef_eol && !(faulty && !discard);
      in_eos     <= cdef_eos || (faulty && !discard);
      in_poison  <= faulty && !discard;
      in_drop    <= discard;
      in_lower   <= next_lower;
      in_low_row <= row_count[0];
      in_parity  <= parity;
    end
  end

  // lower-buffer interlock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && !owned && parity == b[0]) begin
          busy[b] <= 1'b1;
        end else if (low_release[b]) begin
          busy[b] <= 1'b0;
        end
      end
    end
  end

  // FIFO toward the source window
  logic [LANES*10+1:0]   fifo_mem [DEPTH];
  logic [PTR_BITS-1:0]   wr_ptr;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [PTR_BITS:0]     fifo_count;
  logic [PTR_BITS:0]     fifo_count_next;
  logic                  fifo_write;
  logic                  head_take;
  logic                  head_from_mem;
  logic                  head_bypass;

  assign fifo_write = in_valid && !in_drop && (!in_lower || in_poison);
  assign head_take = !head_valid || head_pop;
  assign head_from_mem = head_take && fifo_count != '0;
  assign head_bypass = head_take && fifo_count == '0 && fifo_write;

  always_comb begin
    fifo_count_next = fifo_count;
    if (fifo_write && !head_bypass) begin
      fifo_count_next = fifo_count_next + 1'b1;
    end
    if (head_from_mem) begin
      fifo_count_next = fifo_count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (fifo_write && !head_bypass) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (head_from_mem) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (head_take) begin
        head_valid <= head_from_mem || head_bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write && !head_bypass) begin
      fifo_mem[wr_ptr] <= {in_eos, in_eol, in_data};
    end
    if (head_from_mem) begin
      {head_eos, head_eol, head_data} <= fifo_mem[rd_ptr];
    end else if (head_bypass) begin
      {head_eos, head_eol, head_data} <= {in_eos, in_eol, in_data};
    end
  end

  // lower-row packing, six pixels a word
  logic [1:0]            pack_count;
  logic [59:0]           pack_data;
  logic [3:0]            word_index;
  logic [5:0]            beat_count;
  logic                  pack_beat;
  logic                  word_done;
  logic [59:0]           word_data;
  logic [5:0]            row_offset;

  assign pack_beat = in_valid && in_lower && !in_drop && !in_poison;
  assign word_done = pack_beat && (pack_count == 2'd2 || in_eol);
  assign row_offset = (in_parity ? 6'd22 : 6'd0) + (in_low_row ? 6'(LOW_ROW_WORDS) : 6'd0);

  // Partial writes use constant offsets. Yosys writes a variable-offset write back out as a
  // part-select with a negative base, which Verilator reads as zero in the mutants check.
  always_comb begin
    word_data = pack_data;
    for (int i = 0; i < 3; i++) begin
      if (pack_count == 2'(i)) begin
        word_data[i*20 +: 20] = in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count <= '0;
      word_index <= '0;
      beat_count <= '0;
    end else if (in_valid && in_poison) begin
      pack_count <= '0;
      word_index <= '0;
      beat_count <= '0;
    end else if (pack_beat) begin
      if (in_eol) begin
        pack_count <= '0;
        word_index <= '0;
        beat_count <= '0;
      end else begin
        pack_count <= (pack_count == 2'd2) ? 2'd0 : pack_count + 2'd1;
        if (pack_count == 2'd2 && word_index != 4'd11) begin
          word_index <= word_index + 4'd1;
        end
        if (beat_count != 6'd63) begin
          beat_count <= beat_count + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_beat) begin
      pack_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_beats <= '0;
    end else if (pack_beat && in_eol) begin
      for (int i = 0; i < 4; i++) begin
        if ({in_parity, in_low_row} == 2'(i)) begin
          low_beats[i*6 +: 6] <= beat_count + 6'd1;
        end
      end
    end
  end

  // write queue to the context store
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  // Entries hold the word's offset in the lower-row area, so that no queue bit is constant.
  logic [65:0]           queue [2];
  logic                  queue_push;

  assign queue_push = word_done && word_index != 4'd11;
  assign low_wr_req = queue_count != '0;
  assign low_wr_addr = LOW_BASE + {2'b00, queue[0][65:60]};
  assign low_wr_data = {4'd0, queue[0][59:0]};

  always_comb begin
    queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, low_wr_req && low_wr_ack};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (low_wr_req && low_wr_ack) begin
      queue[0] <= queue[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && low_wr_ack)) begin
        queue[0] <= {row_offset + {2'd0, word_index}, word_data};
      end else begin
        queue[1] <= {row_offset + {2'd0, word_index}, word_data};
      end
    end
  end

  // ready from a register, one beat of margin on each path
  logic                  ready_next;
  logic                  lower_after;
  logic                  parity_after;
  logic                  owned_after;
  logic [2:0]            row_after;

  always_comb begin
    row_after = row_count;
    parity_after = parity;
    owned_after = owned;
    if (accept) begin
      if (cdef_eos) begin
        row_after = '0;
        parity_after = !parity;
        owned_after = 1'b0;
      end else begin
        if (cdef_eol && row_count != 3'd4) begin
          row_after = row_count + 3'd1;
        end
        owned_after = 1'b1;
      end
    end
    lower_after = (row_after == 3'd2) || (row_after == 3'd3);
    if (lower_after) begin
      ready_next = queue_count_next + {1'b0, accept && next_lower} <= 2'd1;
    end else begin
      // The window's pop is left out here to keep it off the advance loop; ready is
      // then one entry conservative.
      ready_next = fifo_count + {{PTR_BITS{1'b0}}, fifo_write} + {{PTR_BITS{1'b0}}, accept && !next_lower}
                   <= DEPTH - 2;
    end
    if (!owned_after && busy[parity_after]) begin
      ready_next = 1'b0;
    end
  end

  // the port drops ready on the first edge of rst_n, before the core's own reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      cdef_ready <= 1'b0;
    end else begin
      cdef_ready <= port_en && ready_next;
    end
  end

endmodule
