// One A/B pipeline of the self-guided filter for a fixed box radius. It takes the box sum and
// the box sum of squares of one column and returns the pair (A, B) of the AV1 box filter
// process for the given parameter set, eight cycles later. The product p * s is kept in
// carry-save form for one stage, and 256 - a2 comes from a table of z.
module srlr_sgr_ab #(
  parameter int RADIUS   = 2,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bits10,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [3:0]          in_set,
  input  logic [24:0]         in_a,
  input  logic [14:0]         in_b,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [8:0]          out_a,
  output logic [17:0]         out_b
);

  localparam int N        = (2 * RADIUS + 1) * (2 * RADIUS + 1);
  localparam int ONE_BY_X = ((1 << 12) + N / 2) / N;
  localparam int S_BITS   = (RADIUS == 2) ? 8 : 12;

  // Widths from the largest box sums, n * 1023^2 and n * 1023 at 10 bits (a rounded by 4 and d
  // by 2) and n * 255^2 and n * 255 at 8 bits. Radius 2 gives a <= 1,635,202 (21 bits),
  // d <= 6,394 (13), b <= 25,575 (15) and a * n, d * d <= 40,880,050 (26). Radius 1 gives
  // a <= 588,673 (20), d <= 2,302 (12), b <= 9,207 (14) and a * n, d * d <= 5,299,204 (23).
  localparam int A_BITS   = (RADIUS == 2) ? 21 : 20;
  localparam int D_BITS   = (RADIUS == 2) ? 13 : 12;
  localparam int B_BITS   = (RADIUS == 2) ? 15 : 14;
  localparam int P_BITS   = (RADIUS == 2) ? 26 : 23;

  // We saturate p to SAT_BITS before p * s. Any larger p gives z = 255 anyway, because even the
  // smallest s of the radius (22 and 863) makes (2^24 - 1) * 22 and (2^19 - 1) * 863 exceed
  // 255 << 20.
  localparam int SAT_BITS = (RADIUS == 2) ? 24 : 19;

  // (256 - a2) * b is at most 255 * 25,575 = 6,521,625 (23 bits)
  localparam int W_BITS   = B_BITS + 8;

  // epsilon of each parameter set for this radius, from the specification's Sgr_Params table
  function automatic int epsilon(input int set);
    int eps;
    eps = 0;
    if (RADIUS == 2) begin
      case (set)
        0: eps = 12;
        1: eps = 15;
        2: eps = 18;
        3: eps = 21;
        4: eps = 24;
        5: eps = 29;
        6: eps = 36;
        7: eps = 45;
        8: eps = 56;
        9: eps = 68;
        14: eps = 30;
        15: eps = 75;
        default: eps = 0;
      endcase
    end else begin
      case (set)
        0: eps = 4;
        1: eps = 6;
        2: eps = 8;
        3: eps = 9;
        4: eps = 10;
        5: eps = 11;
        6: eps = 12;
        7: eps = 13;
        8: eps = 14;
        9: eps = 15;
        10: eps = 5;
        11: eps = 8;
        12: eps = 11;
        13: eps = 14;
        default: eps = 0;
      endcase
    end
    return eps;
  endfunction

  typedef logic [16*S_BITS-1:0] scale_table_t;
  typedef logic [256*8-1:0] weight_table_t;

  function automatic scale_table_t build_scales();
    scale_table_t table_out;
    int eps;
    int n2e;
    for (int set = 0; set < 16; set++) begin
      eps = epsilon(set);
      n2e = N * N * eps;
      if (eps == 0) begin
        table_out[set*S_BITS +: S_BITS] = '0;
      end else begin
        table_out[set*S_BITS +: S_BITS] = S_BITS'(((1 << 20) + n2e / 2) / n2e);
      end
    end
    return table_out;
  endfunction

  // 256 - a2 for z = 0 .. 255, where 255 stands for every z of 255 and above. a2 runs from 1 at
  // z = 0 to 256 at saturation, so the table holds 8 bits and no subtraction sits in front of
  // the product.
  function automatic weight_table_t build_weights();
    weight_table_t table_out;
    table_out[7:0] = 8'd255;
    for (int z = 1; z < 255; z++) begin
      table_out[z*8 +: 8] = 8'(256 - ((z << 8) + z / 2) / (z + 1));
    end
    table_out[255*8 +: 8] = 8'd0;
    return table_out;
  endfunction

  localparam scale_table_t SCALE = build_scales();
  localparam weight_table_t WEIGHT = build_weights();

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

  // square as the diagonal plus the doubled cross products
  function automatic logic [2*D_BITS-1:0] square(input logic [D_BITS-1:0] x);
    logic [2*D_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < D_BITS; i++) begin
      logic [2*D_BITS-1:0] row;
      row   = ((2*D_BITS)'(x) >> (i + 1)) << (2 * i + 2);
      total = total + (x[i] ? row + ((2*D_BITS)'(1) << (2 * i)) : '0);
    end
    return total;
  endfunction

  // the constant n and oneOverN products as shifts and adds (455 = 512 - 64 + 8 - 1)
  function automatic logic [P_BITS-1:0] times_n(input logic [A_BITS-1:0] a);
    if (RADIUS == 2) begin
      return (P_BITS'(a) << 4) + (P_BITS'(a) << 3) + P_BITS'(a);
    end else begin
      return (P_BITS'(a) << 3) + P_BITS'(a);
    end
  endfunction

  function automatic logic [W_BITS+9:0] times_one_by_x(input logic [W_BITS-1:0] w);
    if (RADIUS == 2) begin
      return ((W_BITS+10)'(w) << 7) + ((W_BITS+10)'(w) << 5) + ((W_BITS+10)'(w) << 2);
    end else begin
      return ((W_BITS+10)'(w) << 9) - ((W_BITS+10)'(w) << 6) + ((W_BITS+10)'(w) << 3)
           - (W_BITS+10)'(w);
    end
  endfunction

  logic [8:1] valid;
  logic [TAG_BITS-1:0] tag [8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= in_tag;
    for (int k = 2; k <= 8; k++) begin
      tag[k] <= tag[k-1];
    end
  end

  assign out_valid = valid[8];
  assign out_tag   = tag[8];

  // rounded sums
  logic [A_BITS-1:0] a_round;
  logic [D_BITS-1:0] d_round;
  logic [S_BITS-1:0] scale1;
  // b_sum is a delay line whose odd stages hold the complement, so that the last holds the sum itself.
  // The library's scan flip-flop has only an inverted output, so alternate polarity saves an inverter on
  // every bit of every stage.
  logic [B_BITS-1:0] b_sum [1:6];

  always_ff @(posedge clk) begin
    a_round  <= bits10 ? A_BITS'((in_a + 25'd8) >> 4) : A_BITS'(in_a);
    d_round  <= bits10 ? D_BITS'((in_b + 15'd2) >> 2) : D_BITS'(in_b);
    scale1   <= SCALE[in_set*S_BITS +: S_BITS];
    b_sum[1] <= ~B_BITS'(in_b);
    for (int k = 2; k <= 6; k++) begin
      b_sum[k] <= ~b_sum[k-1];
    end
  end

  // a * n and d * d
  logic [P_BITS-1:0] a_times_n;
  logic [P_BITS-1:0] d_squared;
  logic [S_BITS-1:0] scale2;

  always_ff @(posedge clk) begin
    a_times_n <= times_n(a_round);
    d_squared <= P_BITS'(square(d_round));
    scale2    <= scale1;
  end

  // p, saturated
  logic [P_BITS-1:0]   p_full;
  logic [SAT_BITS-1:0] p_value;
  logic [S_BITS-1:0]   scale3;

  assign p_full = a_times_n - d_squared;

  always_ff @(posedge clk) begin
    if (a_times_n <= d_squared) begin
      p_value <= '0;
    end else if (|p_full[P_BITS-1:SAT_BITS]) begin
      p_value <= '1;
    end else begin
      p_value <= p_full[SAT_BITS-1:0];
    end
    scale3 <= scale2;
  end

  // p * s + 2^19 in carry-save form, below 2^32 since (2^24 - 1) * 140 + 2^19 is
  logic [31:0] z_sum;
  logic [31:0] z_carry;

  always_ff @(posedge clk) begin
    logic [19:0][31:0] rows;
    logic [63:0]       pair;
    rows = '0;
    for (int j = 0; j < S_BITS; j++) begin
      rows[j] = scale3[j] ? 32'(p_value) << j : '0;
    end
    rows[S_BITS] = 32'd1 << 19;
    pair    = compress(rows);
    z_sum   <= pair[31:0];
    z_carry <= pair[63:32];
  end

  // z = Round2(p * s, 20), saturated at 255
  logic [7:0] z_clamped;

  always_ff @(posedge clk) begin
    logic [31:0] ps;
    ps = z_sum + z_carry;
    z_clamped <= (ps[31:20] >= 12'd255) ? 8'd255 : ps[27:20];
  end

  // 256 - a2
  logic [7:0] weight;

  always_ff @(posedge clk) begin
    weight <= WEIGHT[z_clamped*8 +: 8];
  end

  // (256 - a2) * b
  logic [W_BITS-1:0] weighted_b;
  logic [8:0]        a2_late;

  always_ff @(posedge clk) begin
    weighted_b <= weight * b_sum[6];
    a2_late    <= 9'd256 - 9'(weight);
  end

  // times oneOverN, then Round2 by 12
  logic [W_BITS+9:0] wb_sum;

  assign wb_sum = times_one_by_x(weighted_b) + (W_BITS+10)'(2048);

  always_ff @(posedge clk) begin
    out_a <= a2_late;
    out_b <= 18'(wb_sum >> 12);
  end

endmodule
