// Source window: twelve source pixels starting at tap 0 of the lane-0 column.
// A pass loads the row's left context (or, at the stripe's left edge, placeholders that take the
// row's first pixel), then fills from the input FIFO, the lower-row stream or the right-edge clamp.
// The window advance closes here in one cycle: it shifts by 0, 1 or 2 pixels on the stepper's
// carry and pops a two-pixel beat when the shifted window has room.
module srlr_src_window #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  load,
  input  logic [69:0]           load_pixels,
  input  logic [3:0]            load_count,
  input  logic                  load_fill,
  input  logic [1:0]            load_source,
  input  logic [5:0]            load_beats,
  input  logic                  load_expect_eos,

  input  logic                  go,
  input  logic                  first,
  input  logic                  carry2,
  output logic                  advance,

  input  logic                  head_valid,
  input  logic [LANES*10-1:0]   head_data,
  input  logic                  head_eol,
  input  logic                  head_eos,
  output logic                  head_pop,

  input  logic                  low_valid,
  input  logic [LANES*10-1:0]   low_data,
  output logic                  low_pop,

  input  logic                  drain,
  input  logic                  stop,
  output logic                  eos_popped,

  output logic [99:0]           window,
  output logic                  row_in,
  output logic [69:0]           tail_pixels,
  output logic                  stream_error
);

  localparam logic [1:0] SOURCE_FIFO  = 2'd0;
  localparam logic [1:0] SOURCE_LOWER = 2'd1;
  localparam logic [1:0] SOURCE_CLAMP = 2'd2;
  localparam logic [1:0] SOURCE_NONE  = 2'd3;

  logic [9:0]  pixel [12];
  logic [3:0]  count;
  logic        fill;
  logic [1:0]  source;
  logic [5:0]  beats;
  logic [5:0]  beat_index;
  logic        expect_eos;
  logic        eos_block;
  logic [9:0]  last_pixel;

  // advance and shift
  logic        have;
  logic [1:0]  shift;
  logic        source_valid;
  logic [9:0]  push0;
  logic [9:0]  push1;
  logic        push;
  logic [1:0]  use_source;
  logic        use_fill;
  logic        use_row_in;
  logic [5:0]  use_beats;
  logic [5:0]  use_index;
  logic [9:0]  use_last;
  logic [9:0]  candidate [3][12];
  logic [3:0]  candidate_count [3];
  logic [2:0]  candidate_push;
  logic [3:0]  candidate_next [3];

  // a pass load takes the first beat of the row in the same cycle
  assign use_source = load ? load_source : source;
  assign use_fill = load ? load_fill : fill;
  assign use_row_in = load ? load_source == SOURCE_NONE : row_in;
  assign use_beats = load ? load_beats : beats;
  assign use_index = load ? 6'd0 : beat_index;
  assign use_last = load ? load_pixels[69:60] : last_pixel;

  always_comb begin
    if (first) begin
      have = count >= 4'd9;
    end else if (carry2) begin
      have = count >= 4'd11;
    end else begin
      have = count >= 4'd10;
    end
    have = have || row_in || source == SOURCE_NONE;
  end

  assign advance = go && have;
  assign shift = (advance && !first) ? (carry2 ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    case (use_source)
      SOURCE_FIFO:  source_valid = head_valid && !eos_block;
      SOURCE_LOWER: source_valid = low_valid;
      SOURCE_CLAMP: source_valid = 1'b1;
      default:      source_valid = 1'b0;
    endcase
    case (use_source)
      SOURCE_FIFO: begin
        push0 = head_data[9:0];
        push1 = head_data[19:10];
      end
      SOURCE_LOWER: begin
        push0 = low_data[9:0];
        push1 = low_data[19:10];
      end
      default: begin
        push0 = use_last;
        push1 = use_last;
      end
    endcase
  end

  function automatic logic slot_at(input int i, input int k);
    if (load && k == 0) begin
      return i >= 0 && load_count == 4'(i);
    end else begin
      return i >= 0 && count == 4'(i + k);
    end
  endfunction

  function automatic logic slot_at_or_below(input int i, input int k);
    if (load && k == 0) begin
      return load_count >= 4'(i);
    end else begin
      return count >= 4'(i + k);
    end
  endfunction

  // The next window is built for each possible shift from registers only, and the advance
  // picks one at the end, so the loop sees a three-way select instead of the push logic.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      // compare the registered count with constants rather than subtracting first
      candidate_count[k] = (load && k == 0) ? load_count : count - 4'(k);
      candidate_push[k] = source_valid && !use_row_in && !drain
                          && ((load && k == 0) ? load_count <= 4'd10 : count <= 4'(10 + k));
      candidate_next[k] = candidate_push[k] ? candidate_count[k] + 4'd2 : candidate_count[k];
      for (int i = 0; i < 12; i++) begin
        if (candidate_push[k] && (use_fill ? slot_at_or_below(i, k) : slot_at(i, k))) begin
          candidate[k][i] = push0;
        end else if (candidate_push[k] && slot_at(i - 1, k)) begin
          candidate[k][i] = push1;
        end else if (load && k == 0) begin
          candidate[k][i] = (i < 7) ? load_pixels[i*10 +: 10] : 10'd0;
        end else if (i + k < 12) begin
          candidate[k][i] = pixel[i + k];
        end else begin
          candidate[k][i] = pixel[i];
        end
      end
    end
  end

  assign push = candidate_push[shift];
  assign head_pop = (push && use_source == SOURCE_FIFO) || (drain && head_valid);
  assign low_pop = push && use_source == SOURCE_LOWER;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      pixel[i] <= candidate[shift][i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      fill       <= 1'b0;
      source     <= SOURCE_NONE;
      row_in     <= 1'b0;
      beat_index <= '0;
    end else begin
      count      <= candidate_next[shift];
      fill       <= use_fill && !push;
      source     <= stop ? SOURCE_NONE : use_source;
      row_in     <= use_row_in || (push && use_source != SOURCE_CLAMP && use_index == use_beats - 6'd1);
      beat_index <= push ? use_index + 6'd1 : use_index;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beats      <= load_beats;
      expect_eos <= load_expect_eos;
    end
    last_pixel <= push ? push1 : use_last;
  end

  // stream checks on FIFO rows
  logic last_beat;

  assign last_beat = use_index == use_beats - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= push && use_source == SOURCE_FIFO
                      && (head_eol != last_beat
                          || head_eos != (last_beat && (load ? load_expect_eos : expect_eos)));
    end
  end

  assign eos_popped = head_pop && head_eos;

  // A pass takes nothing from the FIFO after an eos, which ends the slice's pixels. An eos that
  // comes early is an error, and the abort comes a cycle later; without the block that cycle
  // could take the next slice's first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eos_block <= 1'b0;
    end else if (push && use_source == SOURCE_FIFO && head_eos) begin
      eos_block <= 1'b1;
    end else if (load) begin
      eos_block <= 1'b0;
    end
  end

  // lane window and the row's last seven pixels
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      window[i*10 +: 10] = pixel[i];
    end
  end

  always_comb begin
    tail_pixels = '0;
    for (int k = 7; k <= 12; k++) begin
      if (count == k[3:0]) begin
        for (int i = 0; i < 7; i++) begin
          tail_pixels[i*10 +: 10] = pixel[k - 7 + i];
        end
      end
    end
  end

endmodule
