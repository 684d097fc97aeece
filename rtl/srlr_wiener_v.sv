// Vertical 7-tap Wiener filter of one lane, on the stored horizontal sums of rows n-6 to n.
// Because the taps sum to 128, we never form the centre tap. We add each symmetric pair and
// subtract twice the centre row, which turns the sum into c0*d0 + c1*d1 + c2*d2 + 128*(centre -
// offset). Stage 1 makes the three differences d, stage 2 reduces each product to a sum and a
// carry, stage 3 merges them with the centre term and the rounding constant, and stage 4 adds,
// shifts by InterRound1 = 11 and clips.
module srlr_wiener_v (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic [7*15-1:0] hsum,
  input  logic [20:0]    taps,
  input  logic           bits10,
  output logic           out_valid,
  output logic [9:0]     out_pixel
);

  // the filter sum stays within +-15.73 M for any 7-bit taps
  localparam int W = 26;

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

  // stage 1: fold the symmetric rows
  logic [14:0] row [7];
  logic [2:0][17:0] difference_next;
  logic [2:0][17:0] difference;
  logic signed [16:0] centre_next;
  logic signed [16:0] centre;
  logic [6:0] coef [3];
  logic [2:0] bits10_pipe;

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      row[t] = hsum[15*t +: 15];
    end
    for (int i = 0; i < 3; i++) begin
      difference_next[i] = {3'b000, row[i]} + {3'b000, row[6-i]} - {2'b00, row[3], 1'b0};
    end
    centre_next = $signed({2'b00, row[3]}) - (bits10 ? 17'sd8192 : 17'sd2048);
  end

  always_ff @(posedge clk) begin
    difference <= difference_next;
    centre <= centre_next;
    coef[0] <= taps[6:0];
    coef[1] <= taps[13:7];
    coef[2] <= taps[20:14];
    bits10_pipe <= {bits10_pipe[1:0], bits10};
  end

  // stage 2: one carry-save pair per product
  // Each tap's sign row is added inverted with its low six bits cleared, so stage 3 adds 64 per
  // product back in the constant row, along with the rounding term 1 << 10.
  localparam row_t CONSTANT = row_t'(3 * 64 + 1024);

  row_t pp [3][7];
  row_t [2:0] product_sum_next;
  row_t [2:0] product_carry_next;
  row_t [2:0] product_sum;
  row_t [2:0] product_carry;
  row_t centre_row;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 6; j++) begin
        pp[i][j] = coef[i][j] ? row_t'(W'($signed(difference[i])) << j) : '0;
      end
      pp[i][6] = ~(coef[i][6] ? row_t'(W'($signed(difference[i])) << 6) : row_t'(0));
      pp[i][6][5:0] = '0;
    end
  end

  always_comb begin
    row_t level1 [5];
    row_t level2 [4];
    row_t level3 [3];
    for (int i = 0; i < 3; i++) begin
      {level1[1], level1[0]} = csa(pp[i][0], pp[i][1], pp[i][2]);
      {level1[3], level1[2]} = csa(pp[i][3], pp[i][4], pp[i][5]);
      level1[4] = pp[i][6];
      {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
      level2[2] = level1[3];
      level2[3] = level1[4];
      {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];
      {product_carry_next[i], product_sum_next[i]} = csa(level3[0], level3[1], level3[2]);
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
    centre_row <= row_t'(W'(centre) << 7);
  end

  // stage 3: six rows, the centre term and the constant down to two
  row_t total_sum_next;
  row_t total_carry_next;
  row_t total_sum;
  row_t total_carry;

  always_comb begin
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];
    {level1[1], level1[0]} = csa(product_sum[0], product_carry[0], product_sum[1]);
    {level1[3], level1[2]} = csa(product_carry[1], product_sum[2], product_carry[2]);
    level1[4] = centre_row;
    level1[5] = CONSTANT;
    {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {total_carry_next, total_sum_next} = csa(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    total_sum <= total_sum_next;
    total_carry <= total_carry_next;
  end

  // stage 4: add, Round2 by 11, clip
  logic signed [W-1:0] total;
  logic signed [W-12:0] rounded;
  logic [9:0] pixel_max;
  logic [9:0] pixel_next;

  always_comb begin
    total = prefix_add(total_sum, total_carry);
    rounded = total[W-1:11];
    pixel_max = bits10_pipe[2] ? 10'd1023 : 10'd255;
    if (rounded < 0) begin
      pixel_next = '0;
    end else if (rounded > $signed({5'b00000, pixel_max})) begin
      pixel_next = pixel_max;
    end else begin
      pixel_next = rounded[9:0];
    end
  end

  always_ff @(posedge clk) begin
    out_pixel <= pixel_next;
  end

endmodule
