// One lane of the 8-tap super-resolution filter, four cycles from the registered window to the
// clipped pixel. Stage 1 picks the eight taps out of the window and looks up the phase's
// coefficients. Stage 2 reduces each product's partial-product rows to a sum and a carry, stage 3
// merges the sixteen rows with the rounding constant, and stage 4 does the one carry-propagate
// add, the shift by 7 and the clip.
module srlr_upscale_lane #(
  parameter int WIN = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [WIN*10-1:0]       window,
  input  logic [$clog2(WIN)-1:0]  offset,
  input  logic [5:0]              phase,
  input  logic                    bits10,
  output logic                    out_valid,
  output logic [9:0]              out_pixel
);

  // 19 bits hold every filter sum of 10-bit pixels (-45,012 to 175,956) with room to spare
  localparam int W = 19;
  localparam int TAPS = 8;

  typedef logic [W-1:0] row_t;

  function automatic logic [2*W-1:0] csa(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Kogge-Stone add for the last stage, so that synthesis does not fall back to a ripple carry
  function automatic row_t prefix_add(input row_t a, input row_t b);
    row_t generate_bits;
    row_t propagate_bits;
    row_t generate_next;
    row_t propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < W; span = span * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < W; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i-span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[W-2:0], 1'b0};
  endfunction

  logic [2:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], in_valid};
      out_valid <= valid[2];
    end
  end

  // stage 1: tap select and coefficient lookup
  logic [TAPS-1:0][9:0] tap_next;
  logic [TAPS-1:0][9:0] tap;
  logic [71:0] coef;
  logic [2:0]  bits10_pipe;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_next[k] = window[10*k +: 10];
      for (int o = 1; o <= WIN - TAPS; o++) begin
        if (offset == $bits(offset)'(o)) begin
          tap_next[k] = window[10*(k+o) +: 10];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tap <= tap_next;
    bits10_pipe <= {bits10_pipe[1:0], bits10};
  end

  srlr_upscale_coef u_coef (
    .clk   (clk),
    .phase (phase),
    .coef  (coef)
  );

  // stage 2: one carry-save pair per product
  // The sign row of each coefficient is added inverted, and its +1 goes into the constant row of
  // stage 3 together with the rounding term.
  localparam row_t CONSTANT = row_t'(TAPS * 256 + 64);

  row_t pp [TAPS][9];
  row_t [TAPS-1:0] product_sum_next;
  row_t [TAPS-1:0] product_carry_next;
  row_t [TAPS-1:0] product_sum;
  row_t [TAPS-1:0] product_carry;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int i = 0; i < 8; i++) begin
        pp[k][i] = coef[9*k+i] ? row_t'(tap[k]) << i : '0;
      end
      pp[k][8] = ~(coef[9*k+8] ? row_t'(tap[k]) << 8 : row_t'(0));
      pp[k][8][7:0] = '0;
    end
  end

  always_comb begin
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [2];
    for (int k = 0; k < TAPS; k++) begin
      {level1[1], level1[0]} = csa(pp[k][0], pp[k][1], pp[k][2]);
      {level1[3], level1[2]} = csa(pp[k][3], pp[k][4], pp[k][5]);
      {level1[5], level1[4]} = csa(pp[k][6], pp[k][7], pp[k][8]);
      {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
      {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
      {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
      {product_carry_next[k], product_sum_next[k]} = csa(level3[0], level3[1], level2[3]);
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // stage 3: 16 rows and the constant down to two
  row_t total_sum_next;
  row_t total_carry_next;
  row_t total_sum;
  row_t total_carry;

  always_comb begin
    row_t level1 [12];
    row_t level2 [8];
    row_t level3 [6];
    row_t level4 [4];
    row_t level5 [3];
    {level1[1],  level1[0]}  = csa(product_sum[0], product_carry[0], product_sum[1]);
    {level1[3],  level1[2]}  = csa(product_carry[1], product_sum[2], product_carry[2]);
    {level1[5],  level1[4]}  = csa(product_sum[3], product_carry[3], product_sum[4]);
    {level1[7],  level1[6]}  = csa(product_carry[4], product_sum[5], product_carry[5]);
    {level1[9],  level1[8]}  = csa(product_sum[6], product_carry[6], product_sum[7]);
    level1[10] = product_carry[7];
    level1[11] = CONSTANT;
    {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = csa(level1[6], level1[7], level1[8]);
    {level2[7], level2[6]} = csa(level1[9], level1[10], level1[11]);
    {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = csa(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    {level4[1], level4[0]} = csa(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = csa(level3[3], level3[4], level3[5]);
    {level5[1], level5[0]} = csa(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {total_carry_next, total_sum_next} = csa(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    total_sum <= total_sum_next;
    total_carry <= total_carry_next;
  end

  // stage 4: add, Round2 by 7, clip
  logic signed [W-1:0] total;
  logic signed [W-8:0] rounded;
  logic [9:0] pixel_max;
  logic [9:0] pixel_next;

  always_comb begin
    total = prefix_add(total_sum, total_carry);
    rounded = total[W-1:7];
    pixel_max = bits10_pipe[2] ? 10'd1023 : 10'd255;
    if (rounded < 0) begin
      pixel_next = '0;
    end else if (rounded > $signed({2'b00, pixel_max})) begin
      pixel_next = pixel_max;
    end else begin
      pixel_next = rounded[9:0];
    end
  end

  always_ff @(posedge clk) begin
    out_pixel <= pixel_next;
  end

endmodule
