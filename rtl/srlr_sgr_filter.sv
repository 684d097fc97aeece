// Self-guided filter of two output columns a clock. The box sums of each column event feed six A/B
// pipelines (radius 1 on rows o and o+1, radius 2 on row o+1 of even output rows), and the rows
// computed in earlier passes come back from the two A/B stores. Four more A/B pipelines give the
// columns next to a unit edge their A/B under the other unit's set, and compute the two A/B
// columns left of the slice. The weighted A/B neighbourhoods give the two box filter outputs,
// which are projected with the unit's weights.
module srlr_sgr_filter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bits10,

  input  logic          pass_start,
  input  logic          pass_abort,
  input  logic          pass_dup,
  input  logic          pass_copy,
  input  logic          pass_output,
  input  logic          out_row_odd,
  input  logic          left_edge,
  input  logic [59:0]   ctx_pixels,

  input  logic          ev_valid,
  input  logic [5:0]    ev_index,
  input  logic          ev_last,
  input  logic [139:0]  ev_pixels,
  input  logic [1:0]    ev_lane_valid,

  input  logic [1:0]    ev_is_sgr,
  input  logic [7:0]    ev_set,
  input  logic [31:0]   ev_xqd,
  output logic          out_valid,
  output logic [19:0]   out_pixels
);

  localparam int DEPTH      = 18;
  localparam int SLOT       = 3;
  localparam int AB_OUT     = 11;
  localparam int MAX_EDGES  = 4;

  typedef struct packed {
    logic [8:0]  a;
    logic [17:0] b;
  } ab_t;

  typedef struct packed {
    ab_t left;
    ab_t mid;
    ab_t right;
  } trio_t;

  typedef struct packed {
    logic        first;
    logic [5:0]  index;
    logic        tag;
    logic        odd;
    logic        output_row;
    logic        edge_before;
    logic        edge_inside;
    logic [4:0]  key0;
    logic [4:0]  key1;
    logic [31:0] xqd;
    logic        r1_read_bank;
    logic        r2_read_bank;
    logic        r2_write_bank;
  } event_info_t;

  typedef struct packed {
    logic output_row;
    logic odd;
    logic left_edge;
  } pass_flags_t;

  // Two neighbouring output columns need A/B of different sets when this is true. A column that
  // is not self-guided never uses its own A/B, so two of them never differ.
  function automatic logic keys_differ(input logic [4:0] left_key, input logic [4:0] right_key);
    return (left_key[4] | right_key[4]) & (left_key != right_key);
  endfunction

  // A/B of one row around one output lane. The main A/B of an event are computed with the set of
  // its lane 1 column, which is the output column of lane 1 and the one right of lane 0, so
  // lane 0 sits on the previous event's odd A/B column (p1) and lane 1 on this event's even
  // one (c0). Across a unit edge, x and y replace the neighbours that need the other set.
  function automatic trio_t neighbourhood(input logic lane, input ab_t p0, input ab_t p1,
                                          input ab_t c0, input ab_t c1, input ab_t x, input ab_t y,
                                          input logic edge_before, input logic edge_inside);
    trio_t t;
    if (!lane) begin
      t.left  = edge_before ? x : p0;
      t.mid   = edge_before ? y : p1;
      t.right = edge_inside ? x : c0;
    end else begin
      t.left  = (edge_before | edge_inside) ? y : p1;
      t.mid   = c0;
      t.right = c1;
    end
    return t;
  endfunction

  // Every weighted sum has weights adding up to 32, so A sums reach 32 * 256 = 8,192 (14 bits)
  // and B sums 32 * 261,119 = 8,355,808 (23 bits). B itself is at most
  // Round2(255 * 25,575 * 164, 12) = 261,119 for radius 2 and 260,804 for radius 1.
  typedef struct packed {
    logic [9:0]  a_side;
    logic [8:0]  a_centre;
    logic [18:0] b_side;
    logic [17:0] b_centre;
  } pair_t;

  function automatic pair_t side_and_centre(input trio_t t);
    pair_t p;
    p.a_side   = 10'(t.left.a) + 10'(t.right.a);
    p.a_centre = t.mid.a;
    p.b_side   = 19'(add_fast(32'(t.left.b), 32'(t.right.b)));
    p.b_centre = t.mid.b;
    return p;
  endfunction

  // Rows of side * (left + right) + centre * mid for up to two neighbourhoods, with the weights
  // 3, 4, 5 and 6 as shifts. Rows 8 and up stay free for the caller.
  function automatic logic [19:0][31:0] weight_rows_a(input pair_t p, input int side,
                                                      input int centre, input pair_t q,
                                                      input int q_side, input int q_centre);
    logic [19:0][31:0] rows;
    rows    = '0;
    rows[0] = (side == 4) ? 32'(p.a_side) << 2 : 32'(p.a_side);
    rows[1] = (side == 4) ? '0 : (side == 3) ? 32'(p.a_side) << 1 : 32'(p.a_side) << 2;
    rows[2] = (centre == 4) ? 32'(p.a_centre) << 2 : 32'(p.a_centre) << 1;
    rows[3] = (centre == 4) ? '0 : 32'(p.a_centre) << 2;
    rows[4] = (q_side == 4) ? 32'(q.a_side) << 2 : (q_side == 0) ? '0 : 32'(q.a_side);
    rows[5] = (q_side == 3) ? 32'(q.a_side) << 1 : '0;
    rows[6] = (q_centre == 4) ? 32'(q.a_centre) << 2 : '0;
    return rows;
  endfunction

  function automatic logic [19:0][31:0] weight_rows_b(input pair_t p, input int side,
                                                      input int centre, input pair_t q,
                                                      input int q_side, input int q_centre);
    logic [19:0][31:0] rows;
    rows    = '0;
    rows[0] = (side == 4) ? 32'(p.b_side) << 2 : 32'(p.b_side);
    rows[1] = (side == 4) ? '0 : (side == 3) ? 32'(p.b_side) << 1 : 32'(p.b_side) << 2;
    rows[2] = (centre == 4) ? 32'(p.b_centre) << 2 : 32'(p.b_centre) << 1;
    rows[3] = (centre == 4) ? '0 : 32'(p.b_centre) << 2;
    rows[4] = (q_side == 4) ? 32'(q.b_side) << 2 : (q_side == 0) ? '0 : 32'(q.b_side);
    rows[5] = (q_side == 3) ? 32'(q.b_side) << 1 : '0;
    rows[6] = (q_centre == 4) ? 32'(q.b_centre) << 2 : '0;
    return rows;
  endfunction

  function automatic logic has_radius2(input logic [3:0] set);
    return set < 4'd10 || set > 4'd13;
  endfunction

  function automatic logic has_radius1(input logic [3:0] set);
    return set < 4'd14;
  endfunction

  // Carry-save reduction of up to twenty rows to two, in seven levels of full adders. Rows that
  // are zero fold away in synthesis.
  function automatic logic [63:0] compress(input logic [19:0][31:0] rows);
    logic [19:0][31:0] level;
    int                count;
    level = rows;
    count = 20;
    for (int step = 0; step < 7; step++) begin
      logic [19:0][31:0] next;
      int                kept;
      next = '0;
      kept = 0;
      for (int i = 0; i < 20; i += 3) begin
        if (i + 2 < count) begin
          next[kept]   = level[i] ^ level[i+1] ^ level[i+2];
          next[kept+1] = ((level[i] & level[i+1]) | (level[i] & level[i+2])
                       | (level[i+1] & level[i+2])) << 1;
          kept += 2;
        end else begin
          if (i < count) begin
            next[kept] = level[i];
            kept += 1;
          end
          if (i + 1 < count) begin
            next[kept] = level[i+1];
            kept += 1;
          end
        end
      end
      level = next;
      count = kept;
    end
    return {level[1], level[0]};
  endfunction

  // Kogge-Stone adder. We write the carry tree out because the stock mapping turns a plain + into
  // a ripple chain that alone takes most of a cycle at 26 bits.
  function automatic logic [31:0] add_fast(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] g;
    logic [31:0] p;
    g = x & y;
    p = x ^ y;
    for (int d = 1; d < 32; d = d * 2) begin
      logic [31:0] g_next;
      logic [31:0] p_next;
      g_next = g;
      p_next = p;
      for (int i = d; i < 32; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-d]);
        p_next[i] = p[i] & p[i-d];
      end
      g = g_next;
      p = p_next;
    end
    return x ^ y ^ {g[30:0], 1'b0};
  endfunction

  function automatic logic [31:0] sum_rows(input logic [19:0][31:0] rows);
    logic [63:0] pair;
    pair = compress(rows);
    return add_fast(pair[31:0], pair[63:32]);
  endfunction

  // Pass starts wait in a queue until the last pass has begun its events, because the core may
  // announce short passes several passes ahead and the context path keeps two passes only.
  localparam int QUEUE = 8;

  typedef struct packed {
    logic        dup;
    logic        copy;
    pass_flags_t flags;
    logic [59:0] ctx;
  } pass_request_t;

  pass_request_t request_in;
  pass_request_t request;
  pass_request_t queue [QUEUE];
  logic [2:0]    queue_head;
  logic [2:0]    queue_tail;
  logic [3:0]    queue_count;
  logic          queue_empty;
  logic          queue_push;
  logic          queue_pop;
  logic          awaiting_first;
  logic          first_in;
  logic          start_open;
  logic          start;
  logic          start_settled;

  always_comb begin
    request_in.dup              = pass_dup;
    request_in.copy             = pass_copy;
    request_in.flags.output_row = pass_output;
    request_in.flags.odd        = out_row_odd;
    request_in.flags.left_edge  = left_edge;
    request_in.ctx              = ctx_pixels;
  end

  assign first_in    = ev_valid && ev_index == 6'd0;
  assign start_open  = !awaiting_first || first_in;
  assign queue_empty = queue_count == 4'd0;
  assign start       = start_open && (!queue_empty || pass_start);
  assign queue_push  = pass_start && !(start && queue_empty);
  assign queue_pop   = start && !queue_empty;
  assign request     = queue_empty ? request_in : queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      awaiting_first <= 1'b0;
      start_settled  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count    <= queue_count + 4'(queue_push) - 4'(queue_pop);
      awaiting_first <= start || (awaiting_first && !first_in);
      start_settled  <= !start;

      // a pass aborted before its first launch never sends its first event
      if (pass_abort) begin
        queue_head     <= '0;
        queue_tail     <= '0;
        queue_count    <= '0;
        awaiting_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= request_in;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!queue_push || queue_count != 4'(QUEUE));
      assert (!first_in || (awaiting_first && start_settled));
    end
  end

  // pass bookkeeping
  logic        start_tag;
  logic        current_tag;
  pass_flags_t pass_flags [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_tag <= 1'b0;
    end else if (start) begin
      start_tag <= ~start_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_flags[~start_tag] <= request.flags;
    end
  end

  // event intake
  logic        tag_in;
  pass_flags_t flags_in;
  logic [4:0]  key0_in;
  logic [4:0]  key1_in;
  logic [4:0]  last_key1;
  logic        r2_last_bank;
  logic        r2_bank_hold;
  logic        r2_bank_in;
  event_info_t info_in;

  assign tag_in     = first_in ? start_tag : current_tag;
  assign flags_in   = pass_flags[tag_in];
  assign key0_in    = {ev_is_sgr[0], ev_set[3:0]};
  assign key1_in    = ev_lane_valid[1] ? {ev_is_sgr[1], ev_set[7:4]} : key0_in;
  assign r2_bank_in = first_in ? r2_last_bank : r2_bank_hold;

  always_comb begin
    info_in.first         = first_in;
    info_in.index         = ev_index;
    info_in.tag           = tag_in;
    info_in.odd           = flags_in.odd;
    info_in.output_row    = flags_in.output_row;
    info_in.edge_before   = !first_in && keys_differ(last_key1, key0_in);
    info_in.edge_inside   = keys_differ(key0_in, key1_in);
    info_in.key0          = key0_in;
    info_in.key1          = key1_in;
    info_in.xqd           = ev_xqd;
    info_in.r1_read_bank  = ~tag_in;
    info_in.r2_read_bank  = r2_bank_in;
    info_in.r2_write_bank = ~r2_bank_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_tag  <= 1'b0;
      r2_last_bank <= 1'b0;
    end else if (ev_valid) begin
      current_tag <= tag_in;
      if (first_in && !flags_in.odd) begin
        r2_last_bank <= ~r2_last_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      last_key1    <= key1_in;
      r2_bank_hold <= r2_bank_in;
    end
  end

  // event pipeline
  // Stage k of info_q holds the complement of stage k - 1, and info gives each stage's true value. The
  // library's scan flip-flop has only an inverted output, so alternate polarity saves an inverter on
  // every bit of every stage.
  logic [DEPTH:1]                 valid_q;
  logic [$bits(event_info_t)-1:0] info_q [DEPTH:1];
  event_info_t                    info [DEPTH:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], ev_valid};
    end
  end

  always_ff @(posedge clk) begin
    info_q[1] <= info_in;
    for (int k = 2; k <= DEPTH; k++) begin
      info_q[k] <= ~info_q[k-1];
    end
  end

  for (genvar k = 1; k <= DEPTH; k++) begin : g_info
    assign info[k] = info_q[k] ^ {$bits(event_info_t){1'((k - 1) % 2)}};
  end

  // box sums
  logic                       ctx_done;
  logic                       ctx_done_tag;
  logic [199:0]               ctx_a;
  logic [119:0]               ctx_b;
  logic                       box_valid;
  logic [149:0]               box_a;
  logic [89:0]                box_b;
  logic [99:0]                prev_a;
  logic [59:0]                prev_b;
  logic [19:0]                centre;

  srlr_sgr_box u_box (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctx_load     (start),
    .ctx_dup      (request.dup),
    .ctx_copy     (request.copy),
    .ctx_tag      (~start_tag),
    .ctx_pixels   (request.ctx),
    .ctx_done     (ctx_done),
    .ctx_done_tag (ctx_done_tag),
    .ctx_a        (ctx_a),
    .ctx_b        (ctx_b),
    .ev_valid     (ev_valid),
    .ev_first     (first_in),
    .ev_left_edge (flags_in.left_edge),
    .ev_tag       (tag_in),
    .ev_pixels    (ev_pixels),
    .box_valid    (box_valid),
    .box_a        (box_a),
    .box_b        (box_b),
    .prev_a       (prev_a),
    .prev_b       (prev_b),
    .centre       (centre)
  );

  // main A/B: radius 1 on rows o and o+1 (groups 0 and 1), radius 2 on row o+1 (group 2)
  event_info_t slot_info;
  ab_t         main_ab [6];
  wire  [26:0] main_word [6];
  wire  [5:0]  main_done;

  assign slot_info = info[SLOT];

  for (genvar group_index = 0; group_index < 3; group_index++) begin : g_main
    for (genvar lane_index = 0; lane_index < 2; lane_index++) begin : g_lane
      localparam int K = 2 * group_index + lane_index;

      logic [8:0]  lane_a;
      logic [17:0] lane_b;

      srlr_sgr_ab #(.RADIUS(group_index == 2 ? 2 : 1), .TAG_BITS(1)) u_ab (
        .clk       (clk),
        .rst_n     (rst_n),
        .bits10    (bits10),
        .in_valid  (box_valid && (group_index != 2 || !slot_info.odd)),
        .in_tag    (1'b0),
        .in_set    (slot_info.key1[3:0]),
        .in_a      (box_a[25*K +: 25]),
        .in_b      (box_b[15*K +: 15]),
        .out_valid (main_done[K]),
        .out_tag   (),
        .out_a     (lane_a),
        .out_b     (lane_b)
      );

      assign main_word[K] = {lane_a, lane_b};
      assign main_ab[K]   = {lane_a, lane_b};
    end
  end

  // Boundary unit: one job a slot, either a unit edge or the context columns of a pass. An edge
  // before lane 0 recomputes both A/B of the previous event with lane 0's set, and an edge
  // between the lanes recomputes this event's even column with lane 0's set and the previous
  // odd column with lane 1's. A context job takes any slot that no edge uses.
  logic       ctx_pending [2];
  logic       ctx_seen [2];
  logic [3:0] ctx_set [2];
  logic       newest_first_tag;
  logic       edge_job;
  logic [1:0] ctx_ready;
  logic       ctx_pick;
  logic       ctx_job;
  logic [99:0] side_a;
  logic [59:0] side_b;
  logic [3:0]  side_set [4];
  logic [99:0] mixed_a;
  logic [59:0] mixed_b;
  logic        edge_next;
  logic [3:0]  lane_edge;
  logic [3:0]  lane_before;

  // The slot stage's job choice is registered from the stage before it, once for the context-job
  // bookkeeping and once more, with edge_before, for the input select of each boundary lane, so that
  // no register drives the selects of all four lanes. Synthesis keeps registers named *_split apart.
  event_info_t pre_slot_info;

  assign pre_slot_info = info[SLOT-1];
  assign edge_next     = valid_q[SLOT-1] && (pre_slot_info.edge_before || pre_slot_info.edge_inside);

  logic edge_job_split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_job_split <= 1'b0;
    end else begin
      edge_job_split <= edge_next;
    end
  end

  assign edge_job = edge_job_split;

  for (genvar k = 0; k < 4; k++) begin : g_select
    logic edge_split;
    logic before_split;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_split <= 1'b0;
      end else begin
        edge_split <= edge_next;
      end
    end

    always_ff @(posedge clk) begin
      before_split <= pre_slot_info.edge_before;
    end

    assign lane_edge[k]   = edge_split;
    assign lane_before[k] = before_split;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (edge_job == (valid_q[SLOT] && (slot_info.edge_before || slot_info.edge_inside)));
      assert (lane_edge == {4{edge_job}});
      assert (!edge_job || lane_before == {4{slot_info.edge_before}});
    end
  end

  assign ctx_ready[0] = ctx_pending[0] && ctx_seen[0];
  assign ctx_ready[1] = ctx_pending[1] && ctx_seen[1];
  assign ctx_pick     = (ctx_ready == 2'b11) ? ~newest_first_tag : ctx_ready[1];
  assign ctx_job      = !edge_job && (ctx_ready != 2'b00);

  // inputs of the boundary pipelines, group g and value x (0) or y (1) at index 2g + x/y
  assign mixed_a = {prev_a[75 +: 25], box_a[100 +: 25], prev_a[25 +: 25], box_a[50 +: 25]};
  assign mixed_b = {prev_b[45 +: 15], box_b[60 +: 15], prev_b[15 +: 15], box_b[30 +: 15]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!lane_edge[k]) begin
        side_a[25*k +: 25] = ctx_a[100*ctx_pick + 25*k +: 25];
        side_b[15*k +: 15] = ctx_b[60*ctx_pick + 15*k +: 15];
        side_set[k]        = ctx_set[ctx_pick];
      end else if (lane_before[k]) begin
        side_a[25*k +: 25] = prev_a[25*k +: 25];
        side_b[15*k +: 15] = prev_b[15*k +: 15];
        side_set[k]        = slot_info.key0[3:0];
      end else begin
        side_a[25*k +: 25] = mixed_a[25*k +: 25];
        side_b[15*k +: 15] = mixed_b[15*k +: 15];
        side_set[k]        = (k % 2 == 1) ? slot_info.key1[3:0] : slot_info.key0[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_pending[0]   <= 1'b0;
      ctx_pending[1]   <= 1'b0;
      ctx_seen[0]      <= 1'b0;
      ctx_seen[1]      <= 1'b0;
      newest_first_tag <= 1'b0;
    end else begin
      if (ctx_job) begin
        ctx_pending[ctx_pick] <= 1'b0;
        ctx_seen[ctx_pick]    <= 1'b0;
      end

      // A pass aborted before its first event leaves its context result pending, so the next
      // pass with the same tag clears it at its start.
      if (start) begin
        ctx_pending[~start_tag] <= 1'b0;
      end
      if (ctx_done) begin
        ctx_pending[ctx_done_tag] <= 1'b1;
      end
      if (first_in) begin
        ctx_seen[tag_in] <= 1'b1;
        newest_first_tag <= tag_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_in) begin
      ctx_set[tag_in] <= key0_in[3:0];
    end
  end

  // The context job of a pass must have left the slot stage by the pass's first event, because
  // the filter takes its result as the A/B of event -1.
  logic [2:0] ctx_jobs_ahead;
  logic       slot_first;

  assign slot_first = valid_q[SLOT] && slot_info.first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_jobs_ahead <= '0;
    end else begin
      ctx_jobs_ahead <= ctx_jobs_ahead + 3'(ctx_job) - 3'(slot_first);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!slot_first || ctx_jobs_ahead != 3'd0 || ctx_job);
      assert (!ctx_done || !ctx_pending[ctx_done_tag]);
    end
  end

  ab_t         side_ab [4];
  wire  [3:0]  side_done_lane;
  wire  [1:0]  side_tag_lane [4];
  logic [1:0]  side_tag;
  logic        side_done;

  assign side_done = side_done_lane[0];
  assign side_tag  = side_tag_lane[0];

  for (genvar group_index = 0; group_index < 2; group_index++) begin : g_side
    for (genvar lane_index = 0; lane_index < 2; lane_index++) begin : g_lane
      localparam int K = 2 * group_index + lane_index;

      logic [8:0]  lane_a;
      logic [17:0] lane_b;

      srlr_sgr_ab #(.RADIUS(group_index == 1 ? 2 : 1), .TAG_BITS(2)) u_ab (
        .clk       (clk),
        .rst_n     (rst_n),
        .bits10    (bits10),
        .in_valid  (edge_job || ctx_job),
        .in_tag    ({ctx_job, ctx_pick}),
        .in_set    (side_set[K]),
        .in_a      (side_a[25*K +: 25]),
        .in_b      (side_b[15*K +: 15]),
        .out_valid (side_done_lane[K]),
        .out_tag   (side_tag_lane[K]),
        .out_a     (lane_a),
        .out_b     (lane_b)
      );

      assign side_ab[K] = {lane_a, lane_b};
    end
  end

  // context results wait here for the first event of their pass
  logic        fa_valid;
  event_info_t fa_info;
  ab_t         ctx_result [2][2][2];
  ab_t         ctx_live [2][2];
  logic        ctx_arrives;

  assign fa_valid    = valid_q[AB_OUT];
  assign fa_info     = info[AB_OUT];
  assign ctx_arrives = side_done && side_tag[1];

  always_ff @(posedge clk) begin
    if (ctx_arrives) begin
      for (int g = 0; g < 2; g++) begin
        for (int l = 0; l < 2; l++) begin
          ctx_result[side_tag[0]][g][l] <= side_ab[2*g+l];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int l = 0; l < 2; l++) begin
        if (ctx_arrives && side_tag[0] == fa_info.tag) begin
          ctx_live[g][l] = side_ab[2*g+l];
        end else begin
          ctx_live[g][l] = ctx_result[fa_info.tag][g][l];
        end
      end
    end
  end

  // A/B stores: radius 1 keeps row o for the next pass, radius 2 the odd row of each even pass
  event_info_t read_info;
  logic [63:0] r1_rd_data;
  logic [63:0] r2_rd_data;

  assign read_info = info[AB_OUT-1];

  srlr_rf_128x64 u_store_r1 (
    .clk     (clk),
    .wr_en   (main_done[0]),
    .wr_addr ({fa_info.tag, fa_info.index}),
    .wr_data ({10'd0, main_word[1], main_word[0]}),
    .rd_en   (valid_q[AB_OUT-1]),
    .rd_addr ({read_info.r1_read_bank, read_info.index}),
    .rd_data (r1_rd_data)
  );

  srlr_rf_128x64 u_store_r2 (
    .clk     (clk),
    .wr_en   (main_done[4]),
    .wr_addr ({fa_info.r2_write_bank, fa_info.index}),
    .wr_data ({10'd0, main_word[5], main_word[4]}),
    .rd_en   (valid_q[AB_OUT-1]),
    .rd_addr ({read_info.r2_read_bank, read_info.index}),
    .rd_data (r2_rd_data)
  );

  // Boundary values of the rows the stores return are kept in flip-flops, one entry for each unit
  // edge of the pass in order, and the context columns likewise.
  ab_t        edge_r1_row [MAX_EDGES][2];
  ab_t        edge_r1_above [MAX_EDGES][2];
  ab_t        edge_r2 [MAX_EDGES][2];
  ab_t        ctx_r1_row [2];
  ab_t        ctx_r1_above [2];
  ab_t        ctx_r2 [2];
  logic [2:0] edge_count;
  logic [2:0] edge_slot;
  logic       fa_edge;

  assign fa_edge   = fa_info.edge_before || fa_info.edge_inside;
  assign edge_slot = fa_info.first ? 3'd0 : edge_count;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(fa_valid && fa_edge) || edge_slot < 3'(MAX_EDGES));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= '0;
    end else if (fa_valid) begin
      edge_count <= edge_slot + 3'(fa_edge);
    end
  end

  // The weighting takes three stages. The neighbourhoods of the rows computed in the pass are
  // selected first and reduced to the sum of the two side values and the centre value, so the
  // bank and neighbourhood multiplexers never share a cycle with the weighted sum.
  ab_t   main_prev [3][2];
  ab_t   fa_p [3][2];
  ab_t   fa_x [3];
  ab_t   fa_y [3];
  pair_t comp_pair [3][2];
  ab_t   fb_edge_r1 [2];
  ab_t   fb_edge_r2 [2];
  ab_t   fb_ctx_r1 [2];
  ab_t   fb_ctx_r2 [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      fa_p[0][l] = fa_info.first ? ctx_r1_row[l] : main_prev[0][l];
      fa_p[1][l] = fa_info.first ? ctx_live[0][l] : main_prev[1][l];
      fa_p[2][l] = fa_info.first ? ctx_live[1][l] : main_prev[2][l];
    end
    fa_x[0] = edge_r1_row[edge_slot[1:0]][0];
    fa_y[0] = edge_r1_row[edge_slot[1:0]][1];
    fa_x[1] = side_ab[0];
    fa_y[1] = side_ab[1];
    fa_x[2] = side_ab[2];
    fa_y[2] = side_ab[3];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      for (int l = 0; l < 2; l++) begin
        comp_pair[g][l] <= side_and_centre(neighbourhood(l[0], fa_p[g][0], fa_p[g][1],
                                                         main_ab[2*g], main_ab[2*g+1], fa_x[g],
                                                         fa_y[g], fa_info.edge_before,
                                                         fa_info.edge_inside));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      fb_edge_r1[l] <= edge_r1_above[edge_slot[1:0]][l];
      fb_edge_r2[l] <= edge_r2[edge_slot[1:0]][l];
      fb_ctx_r1[l]  <= ctx_r1_above[l];
      fb_ctx_r2[l]  <= ctx_r2[l];
      if (fa_valid) begin
        for (int g = 0; g < 3; g++) begin
          main_prev[g][l] <= main_ab[2*g+l];
        end
      end
      if (fa_valid && fa_edge) begin
        edge_r1_above[edge_slot[1:0]][l] <= edge_r1_row[edge_slot[1:0]][l];
        edge_r1_row[edge_slot[1:0]][l]   <= side_ab[l];
        if (!fa_info.odd) begin
          edge_r2[edge_slot[1:0]][l] <= side_ab[2+l];
        end
      end
      if (fa_valid && fa_info.first) begin
        ctx_r1_above[l] <= ctx_r1_row[l];
        ctx_r1_row[l]   <= ctx_live[0][l];
        if (!fa_info.odd) begin
          ctx_r2[l] <= ctx_live[1][l];
        end
      end
    end
  end

  // weighted sums of the computed rows, and the neighbourhoods of the rows read from the stores
  event_info_t fb_info;
  ab_t         r1_word [2];
  ab_t         r2_word [2];
  ab_t         r1_word_prev [2];
  ab_t         r2_word_prev [2];
  ab_t         fb_p1 [2];
  ab_t         fb_p2 [2];
  logic [13:0] r1_part_a [2];
  logic [22:0] r1_part_b [2];
  logic [13:0] r2_part_a [2];
  logic [22:0] r2_part_b [2];
  pair_t       stored_r1 [2];
  pair_t       stored_r2 [2];

  assign fb_info    = info[AB_OUT+1];
  assign r1_word[0] = r1_rd_data[26:0];
  assign r1_word[1] = r1_rd_data[53:27];
  assign r2_word[0] = r2_rd_data[26:0];
  assign r2_word[1] = r2_rd_data[53:27];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      fb_p1[l] = fb_info.first ? fb_ctx_r1[l] : r1_word_prev[l];
      fb_p2[l] = fb_info.first ? fb_ctx_r2[l] : r2_word_prev[l];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[AB_OUT+1]) begin
      for (int l = 0; l < 2; l++) begin
        r1_word_prev[l] <= r1_word[l];
        r2_word_prev[l] <= r2_word[l];
      end
    end
    for (int l = 0; l < 2; l++) begin
      r1_part_a[l] <= 14'(sum_rows(weight_rows_a(comp_pair[0][l], 4, 4, comp_pair[1][l], 3, 4)));
      r1_part_b[l] <= 23'(sum_rows(weight_rows_b(comp_pair[0][l], 4, 4, comp_pair[1][l], 3, 4)));
      r2_part_a[l] <= fb_info.odd ? '0 : 14'(sum_rows(weight_rows_a(comp_pair[2][l], 5, 6, '0, 0, 0)));
      r2_part_b[l] <= fb_info.odd ? '0 : 23'(sum_rows(weight_rows_b(comp_pair[2][l], 5, 6, '0, 0, 0)));
      stored_r1[l] <= side_and_centre(neighbourhood(l[0], fb_p1[0], fb_p1[1], r1_word[0],
                                                    r1_word[1], fb_edge_r1[0], fb_edge_r1[1],
                                                    fb_info.edge_before, fb_info.edge_inside));
      stored_r2[l] <= side_and_centre(neighbourhood(l[0], fb_p2[0], fb_p2[1], r2_word[0],
                                                    r2_word[1], fb_edge_r2[0], fb_edge_r2[1],
                                                    fb_info.edge_before, fb_info.edge_inside));
    end
  end

  // whole weighted sums
  logic [13:0] sum_a_r1 [2];
  logic [22:0] sum_b_r1 [2];
  logic [13:0] sum_a_r2 [2];
  logic [22:0] sum_b_r2 [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [19:0][31:0] rows;
      rows        = weight_rows_a(stored_r1[l], 3, 4, '0, 0, 0);
      rows[19]    = 32'(r1_part_a[l]);
      sum_a_r1[l] <= 14'(sum_rows(rows));
      rows        = weight_rows_b(stored_r1[l], 3, 4, '0, 0, 0);
      rows[19]    = 32'(r1_part_b[l]);
      sum_b_r1[l] <= 23'(sum_rows(rows));
      rows        = weight_rows_a(stored_r2[l], 5, 6, '0, 0, 0);
      rows[19]    = 32'(r2_part_a[l]);
      sum_a_r2[l] <= 14'(sum_rows(rows));
      rows        = weight_rows_b(stored_r2[l], 5, 6, '0, 0, 0);
      rows[19]    = 32'(r2_part_b[l]);
      sum_b_r2[l] <= 23'(sum_rows(rows));
    end
  end

  // output-row pixels, from the slot stage to the products
  localparam int CENTRE_DELAY = AB_OUT + 3 - SLOT;

  // A delay line in which each stage holds the complement of the stage before it, and the first stage
  // is inverted when an odd number of stages follow, so that the last holds the pixels themselves. The
  // library's scan flip-flop has only an inverted output, so alternate polarity saves an inverter on
  // every bit of every stage.
  logic [9:0] centre_q [CENTRE_DELAY:1][2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      centre_q[1][l] <= centre[10*l +: 10] ^ {10{1'((CENTRE_DELAY - 1) % 2)}};
      for (int k = 2; k <= CENTRE_DELAY; k++) begin
        centre_q[k][l] <= ~centre_q[k-1][l];
      end
    end
  end

  // v = a * u + b in two halves
  logic [9:0]  u_c [2];
  logic [19:0] r1_low [2];
  logic [19:0] r1_high [2];
  logic [19:0] r2_low [2];
  logic [19:0] r2_high [2];
  logic [22:0] r1_b_c [2];
  logic [22:0] r2_b_c [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      u_c[l]     <= centre_q[CENTRE_DELAY][l];
      r1_b_c[l]  <= sum_b_r1[l];
      r2_b_c[l]  <= sum_b_r2[l];
      r1_low[l]  <= sum_a_r1[l] * centre_q[CENTRE_DELAY][l][4:0];
      r1_high[l] <= sum_a_r1[l] * centre_q[CENTRE_DELAY][l][9:5];
      r2_low[l]  <= sum_a_r2[l] * centre_q[CENTRE_DELAY][l][4:0];
      r2_high[l] <= sum_a_r2[l] * centre_q[CENTRE_DELAY][l][9:5];
    end
  end

  // Box filter outputs F, Round2 by 9 (by 8 on the odd rows of radius 2). The weighted sums are
  // at most 32 * 256 = 8,192 for A and 32 * 261,119 for B, so F <= (8,192 * 1,023 + 8,355,808
  // + 256) >> 9 = 32,688 and fits 15 bits.
  event_info_t fd_info;
  logic [9:0]  u_d [2];
  logic [14:0] flt_r1 [2];
  logic [14:0] flt_r2 [2];

  assign fd_info = info[AB_OUT+4];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [25:0] v1;
      logic [25:0] v2;
      u_d[l] <= u_c[l];
      v1 = 26'(r1_low[l]) + (26'(r1_high[l]) << 5) + 26'(r1_b_c[l]) + 26'd256;
      v2 = 26'(r2_low[l]) + (26'(r2_high[l]) << 5) + 26'(r2_b_c[l])
         + (fd_info.odd ? 26'd128 : 26'd256);
      flt_r1[l] <= 15'(v1 >> 9);
      flt_r2[l] <= fd_info.odd ? 15'(v2 >> 8) : 15'(v2 >> 9);
    end
  end

  // Projection differences. With w2 = 128 - w0 - w1 the sum w0 * F0 + w1 * u + w2 * F1 equals
  // 128 * F1 + w0 * (F0 - F1) + w1 * (u - F1), which needs two 8-bit products instead of three
  // wider ones. A radius that the set skips uses u << 4 for its F.
  event_info_t        fe_info;
  logic signed [15:0] diff0 [2];
  logic signed [15:0] diff1 [2];
  logic [14:0]        base [2];

  assign fe_info = info[AB_OUT+5];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0]  set;
      logic [14:0] u16;
      logic [14:0] flt0;
      logic [14:0] flt1;
      set      = (l == 1) ? fe_info.key1[3:0] : fe_info.key0[3:0];
      u16      = {1'b0, u_d[l], 4'd0};
      flt0     = has_radius2(set) ? flt_r2[l] : u16;
      flt1     = has_radius1(set) ? flt_r1[l] : u16;
      diff0[l] <= $signed({1'b0, flt0}) - $signed({1'b0, flt1});
      diff1[l] <= $signed({1'b0, u16}) - $signed({1'b0, flt1});
      base[l]  <= flt1;
    end
  end

  // Projection sum 128 * F1 + w0 * (F0 - F1) + w1 * (u - F1) + 2^10 in carry-save form. Each
  // signed 8-bit weight gives seven rows and a negated top row, whose +1 rides in bit 0 of a
  // constant row. The sum stays within 26 bits and sign.
  event_info_t fg_info;
  logic [25:0] proj_sum [2];
  logic [25:0] proj_carry [2];
  logic [31:0] fg_xqd;

  assign fg_info = info[AB_OUT+6];
  assign fg_xqd  = fg_info.xqd;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0]        w0;
      logic [7:0]        w1;
      logic [31:0]       d0;
      logic [31:0]       d1;
      logic [19:0][31:0] rows;
      logic [63:0]       pair;
      w0 = fg_xqd[16*l +: 8];
      w1 = fg_xqd[16*l+8 +: 8];
      d0 = 32'(diff0[l]);
      d1 = 32'(diff1[l]);
      rows = '0;
      for (int i = 0; i < 7; i++) begin
        rows[i]   = w0[i] ? d0 << i : '0;
        rows[8+i] = w1[i] ? d1 << i : '0;
      end
      rows[7]  = w0[7] ? ~(d0 << 7) : '0;
      rows[15] = w1[7] ? ~(d1 << 7) : '0;
      rows[16] = {17'd0, base[l], 7'd0} | 32'(w0[7]);
      rows[17] = 32'd1024 | 32'(w1[7]);
      pair = compress(rows);
      proj_sum[l]   <= pair[25:0];
      proj_carry[l] <= pair[57:32];
    end
  end

  // Round2 by 11 and clip
  event_info_t ff_info;

  assign ff_info = info[AB_OUT+7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q[AB_OUT+7] && ff_info.output_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic signed [25:0] total;
      logic signed [14:0] rounded;
      total   = 26'(add_fast(32'(proj_sum[l]), 32'(proj_carry[l])));
      rounded = 15'(total >>> 11);
      if (rounded < 0) begin
        out_pixels[10*l +: 10] <= '0;
      end else if (rounded > (bits10 ? 15'sd1023 : 15'sd255)) begin
        out_pixels[10*l +: 10] <= bits10 ? 10'd1023 : 10'd255;
      end else begin
        out_pixels[10*l +: 10] <= 10'(rounded);
      end
    end
  end

endmodule
