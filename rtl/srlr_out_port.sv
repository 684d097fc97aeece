// Output port: per-column filter select, row packing and the output FIFO with its credits.
// Each column event carries two restored columns. The unfiltered centre pixel and the Wiener
// result are delayed to meet the self-guided result, each lane picks by its unit type, and the
// kept pixels are packed in pairs from the row's first restored column. Every launched pair
// holds FIFO credits until its beats have left, so the FIFO never overflows.
module srlr_out_port
  import srlr_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         port_en,
  input  logic         kill,
  input  logic [1:0]   kill_stripe,

  input  logic         advance,
  input  logic [1:0]   reserve,
  output logic         credit_ok,

  input  logic         event_valid,
  input  logic         event_first,
  input  logic         event_last,
  input  logic         event_eos,
  input  logic [1:0]   event_reserved,
  input  logic [1:0]   event_keep,
  input  logic [1:0]   event_stripe,
  input  logic [19:0]  event_centre,
  input  logic [29:0]  centre_ctx,
  input  logic [1:0]   unit_type0,
  input  logic [1:0]   unit_type1,

  input  logic [19:0]  wiener_pixels,
  input  logic [19:0]  sgr_pixels,

  output logic         dst_valid,
  input  logic         dst_ready,
  output logic [19:0]  dst_data,
  output logic [1:0]   dst_keep,
  output logic         dst_eol,
  output logic         dst_eos
);

  localparam int WIENER_DELAY = SGR_LATENCY - WIENER_V_LATENCY;
  localparam int TOKEN_DELAY = SGR_LATENCY;
  localparam int PTR_BITS = $clog2(DEPTH);

  // unfiltered centre pixel of row n-3, three columns behind the event
  logic [19:0] centre_1;
  logic [9:0]  centre_2;
  logic [9:0]  ctx_left;
  logic        second;
  logic [19:0] none_pixels;

  always_comb begin
    if (event_first) begin
      none_pixels = centre_ctx[19:0];
    end else if (second) begin
      none_pixels = {centre_1[9:0], ctx_left};
    end else begin
      none_pixels = {centre_1[9:0], centre_2};
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      centre_1 <= event_centre;
      centre_2 <= centre_1[19:10];
      second   <= event_first;
      if (event_first) begin
        ctx_left <= centre_ctx[29:20];
      end
    end
  end

  // latency alignment
  typedef struct packed {
    logic [1:0]  stripe;
    logic        last;
    logic        eos;
    logic [1:0]  reserved;
    logic [1:0]  keep;
    logic [1:0]  type0;
    logic [1:0]  type1;
    logic [19:0] none;
  } slot_t;

  slot_t                  slot_in;
  logic [TOKEN_DELAY-1:0] slot_valid;
  logic [$bits(slot_t)-1:0] slot [TOKEN_DELAY];
  logic [19:0]            wiener_delay [WIENER_DELAY];

  assign slot_in = {event_stripe, event_last, event_eos, event_reserved, event_keep, unit_type0, unit_type1,
                    none_pixels};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[TOKEN_DELAY-2:0], event_valid};
    end
  end

  // A stage of the two delay lines holds the complement of the stage before it, and the first stage is
  // inverted when an odd number of stages follow, so that the last holds the value itself. The library's
  // scan flip-flop has only an inverted output, so a line of true copies needs an inverter on every bit
  // of every stage; alternate polarity needs none.
  always_ff @(posedge clk) begin
    slot[0] <= slot_in ^ {$bits(slot_t){1'((TOKEN_DELAY - 1) % 2)}};
    for (int i = 1; i < TOKEN_DELAY; i++) begin
      slot[i] <= ~slot[i - 1];
    end
    wiener_delay[0] <= wiener_pixels ^ {20{1'((WIENER_DELAY - 1) % 2)}};
    for (int i = 1; i < WIENER_DELAY; i++) begin
      wiener_delay[i] <= ~wiener_delay[i - 1];
    end
  end

  // filter select
  slot_t       done;
  logic        done_valid;
  logic [9:0]  pixel [2];
  logic [1:0]  pixel_type [2];

  assign done = slot[TOKEN_DELAY - 1];
  assign done_valid = slot_valid[TOKEN_DELAY - 1];
  assign pixel_type[0] = done.type0;
  assign pixel_type[1] = done.type1;

  logic [19:0] wiener_done;
  logic [19:0] none_done;

  assign wiener_done = wiener_delay[WIENER_DELAY - 1];
  assign none_done = done.none;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      case (pixel_type[l])
        2'd1:    pixel[l] = wiener_done[l*10 +: 10];
        2'd2:    pixel[l] = sgr_pixels[l*10 +: 10];
        default: pixel[l] = none_done[l*10 +: 10];
      endcase
    end
  end

  // row packing
  logic        held_valid;
  logic [9:0]  held;
  logic [1:0]  total;
  logic [9:0]  list [3];
  logic        write0;
  logic        write1;
  logic [23:0] beat0;
  logic [23:0] beat1;
  logic [1:0]  emitted;
  logic        take;
  logic        killed;
  logic [1:0]  held_stripe;

  // An abort discards the results of its own stripe only. The stripe before can still have
  // its tail pass's results on the way.
  assign killed = kill && done.stripe == kill_stripe;
  assign take = done_valid && !killed;

  always_comb begin
    list[0] = '0;
    list[1] = '0;
    list[2] = '0;
    total = {1'b0, held_valid};
    if (held_valid) begin
      list[0] = held;
    end
    if (done.keep[0]) begin
      list[total] = pixel[0];
      total = total + 2'd1;
    end
    if (done.keep[1]) begin
      list[total] = pixel[1];
      total = total + 2'd1;
    end

    write0 = 1'b0;
    write1 = 1'b0;
    beat0 = '0;
    beat1 = '0;
    if (take && done.last && total != 2'd0) begin
      write0 = 1'b1;
      if (total == 2'd1) begin
        beat0 = {done.eos, 1'b1, 2'b01, 10'd0, list[0]};
      end else if (total == 2'd2) begin
        beat0 = {done.eos, 1'b1, 2'b11, list[1], list[0]};
      end else begin
        beat0 = {2'b00, 2'b11, list[1], list[0]};
        write1 = 1'b1;
        beat1 = {done.eos, 1'b1, 2'b01, 10'd0, list[2]};
      end
    end else if (take && total >= 2'd2) begin
      write0 = 1'b1;
      beat0 = {2'b00, 2'b11, list[1], list[0]};
    end
    emitted = {1'b0, write0} + {1'b0, write1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (kill && held_stripe == kill_stripe) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= !done.last && total[0];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held        <= list[2 * {1'b0, total[1]}];
      held_stripe <= done.stripe;
    end
  end

  // output FIFO, two writes a cycle
  logic [23:0]         fifo_mem [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0]   fifo_count;
  logic                fifo_read;
  logic                handshake;
  logic [PTR_BITS:0]   count_kept;
  logic [PTR_BITS:0]   count_read;

  function automatic logic [PTR_BITS-1:0] wrap(input logic [PTR_BITS-1:0] ptr, input logic [1:0] step);
    logic [PTR_BITS:0] sum;
    sum = {1'b0, ptr} + (PTR_BITS + 1)'(step);
    return (sum >= (PTR_BITS + 1)'(DEPTH)) ? PTR_BITS'(sum - (PTR_BITS + 1)'(DEPTH)) : sum[PTR_BITS-1:0];
  endfunction

  assign handshake = dst_valid && dst_ready;
  assign fifo_read = fifo_count != '0 && (!dst_valid || dst_ready) && port_en;

  // Both counts are formed ahead of dst_ready, which arrives late in the cycle and only selects between them.
  assign count_kept = fifo_count + (PTR_BITS + 1)'(emitted);
  assign count_read = count_kept - (PTR_BITS + 1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      fifo_count <= '0;
      dst_valid  <= 1'b0;
    end else begin
      wr_ptr     <= wrap(wr_ptr, emitted);
      fifo_count <= fifo_read ? count_read : count_kept;
      if (fifo_read) begin
        rd_ptr <= wrap(rd_ptr, 2'd1);
      end
      if (!port_rst_n) begin
        dst_valid <= 1'b0;
      end else if (fifo_read) begin
        dst_valid <= 1'b1;
      end else if (handshake) begin
        dst_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write0) begin
      fifo_mem[wr_ptr] <= beat0;
    end
    if (write1) begin
      fifo_mem[wrap(wr_ptr, 2'd1)] <= beat1;
    end
    if (fifo_read) begin
      dst_data <= fifo_mem[rd_ptr][19:0];
    end
  end

  // beat flags are reset, so that no control output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {dst_eos, dst_eol, dst_keep} <= '0;
    end else if (fifo_read) begin
      {dst_eos, dst_eol, dst_keep} <= fifo_mem[rd_ptr][23:20];
    end
  end

  // credits: a launched pair reserves one beat, or two at the end of a row
  // A beat's credit comes back one cycle after its handshake. dst_ready arrives late in the cycle
  // and cannot also pass the credit adders.
  logic [PTR_BITS+1:0] credits;
  logic [PTR_BITS+1:0] returned;
  logic                handshake_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_seen <= 1'b0;
    end else begin
      handshake_seen <= handshake;
    end
  end

  always_comb begin
    returned = (PTR_BITS + 2)'(handshake_seen);
    if (done_valid) begin
      returned = returned + (PTR_BITS + 2)'(done.reserved) - (take ? (PTR_BITS + 2)'(emitted) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= (PTR_BITS + 2)'(DEPTH);
      credit_ok <= 1'b0;
    end else begin
      credits   <= advance ? credits + returned - (PTR_BITS + 2)'(reserve) : credits + returned;
      credit_ok <= credits + returned >= (PTR_BITS + 2)'(5);
    end
  end

endmodule
