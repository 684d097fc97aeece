// One A/B pipeline of the self-guided filter for a fixed box radius. It takes the box sum and
// the box sum of squares of one column and returns the pair (A, B) of the AV1 box filter
// process for the given parameter set, eight cycles later. The two wide products (p * s and
// (256 - a2) * b * oneOverN) are each split over two stages, and a2 comes from a table of z.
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
  localparam int P_BITS   = (RADIUS == 2) ? 26 : 23;
  localparam int S_BITS   = (RADIUS == 2) ? 8 : 12;
  localparam int S_LOW    = S_BITS / 2;
  localparam int S_HIGH   = S_BITS - S_LOW;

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
  typedef logic [256*9-1:0] a2_table_t;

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

  // a2 for z = 0 .. 255, where 255 stands for every z of 255 and above
  function automatic a2_table_t build_a2();
    a2_table_t table_out;
    table_out[8:0] = 9'd1;
    for (int z = 1; z < 255; z++) begin
      table_out[z*9 +: 9] = 9'(((z << 8) + z / 2) / (z + 1));
    end
    table_out[255*9 +: 9] = 9'd256;
    return table_out;
  endfunction

  localparam scale_table_t SCALE = build_scales();
  localparam a2_table_t    A2    = build_a2();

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
  logic [20:0]         a_round;
  logic [12:0]         d_round;
  logic [S_BITS-1:0]   scale1;
  logic [14:0]         b_sum [1:5];

  always_ff @(posedge clk) begin
    a_round <= bits10 ? 21'((in_a + 25'd8) >> 4) : 21'(in_a);
    d_round <= bits10 ? 13'((in_b + 15'd2) >> 2) : 13'(in_b);
    scale1  <= SCALE[in_set*S_BITS +: S_BITS];
    b_sum[1] <= in_b;
    for (int k = 2; k <= 5; k++) begin
      b_sum[k] <= b_sum[k-1];
    end
  end

  // a * n and d * d
  logic [P_BITS-1:0] a_times_n;
  logic [P_BITS-1:0] d_squared;
  logic [S_BITS-1:0] scale2;

  always_ff @(posedge clk) begin
    a_times_n <= P_BITS'(a_round * N);
    d_squared <= P_BITS'(d_round * d_round);
    scale2    <= scale1;
  end

  // p
  logic [P_BITS-1:0] p_value;
  logic [S_BITS-1:0] scale3;

  always_ff @(posedge clk) begin
    p_value <= (a_times_n > d_squared) ? a_times_n - d_squared : '0;
    scale3  <= scale2;
  end

  // p * s in two halves
  logic [P_BITS+S_LOW-1:0]  ps_low;
  logic [P_BITS+S_HIGH-1:0] ps_high;

  always_ff @(posedge clk) begin
    ps_low  <= p_value * scale3[S_LOW-1:0];
    ps_high <= p_value * scale3[S_BITS-1:S_LOW];
  end

  // z, saturated at 255
  logic [P_BITS+S_BITS:0] ps_sum;
  logic [P_BITS+S_BITS-20:0] z_full;
  logic [7:0] z_clamped;

  always_comb begin
    ps_sum = (P_BITS+S_BITS+1)'(ps_low) + ((P_BITS+S_BITS+1)'(ps_high) << S_LOW) + (1 << 19);
    z_full = ps_sum[P_BITS+S_BITS:20];
  end

  always_ff @(posedge clk) begin
    z_clamped <= (z_full >= 255) ? 8'd255 : z_full[7:0];
  end

  // a2 and b * oneOverN
  logic [8:0]  a2;
  logic [21:0] b_scaled;

  always_ff @(posedge clk) begin
    a2       <= A2[z_clamped*9 +: 9];
    b_scaled <= 22'(b_sum[5] * ONE_BY_X);
  end

  // (256 - a2) * b * oneOverN in two halves
  logic [7:0]  weight;
  logic [25:0] wb_low;
  logic [25:0] wb_high;
  logic [8:0]  a2_late;

  assign weight = 8'(9'd256 - a2);

  always_ff @(posedge clk) begin
    wb_low  <= b_scaled * weight[3:0];
    wb_high <= b_scaled * weight[7:4];
    a2_late <= a2;
  end

  // Round2 by 12
  logic [30:0] wb_sum;

  assign wb_sum = 31'(wb_low) + (31'(wb_high) << 4) + 31'd2048;

  always_ff @(posedge clk) begin
    out_a <= a2_late;
    out_b <= wb_sum[29:12];
  end

endmodule
