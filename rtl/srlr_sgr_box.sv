// Box sums of the self-guided filter for the two lanes of each column event. Squares and vertical
// sums are formed for three row groups (radius 1 on rows o and o+1, radius 2 on row o+1), then
// horizontal sums over the last six columns. The left-context pixels of window rows n-4 to n and
// their squares are held here and rotate at each pass start. From them a side path forms the
// vertical sums of the context columns and the box sums of the two A/B columns left of the slice.
module srlr_sgr_box (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctx_load,
  input  logic         ctx_dup,
  input  logic         ctx_copy,
  input  logic         ctx_tag,
  input  logic [59:0]  ctx_pixels,
  output logic         ctx_done,
  output logic         ctx_done_tag,
  output logic [199:0] ctx_a,
  output logic [119:0] ctx_b,

  input  logic         ev_valid,
  input  logic         ev_first,
  input  logic         ev_left_edge,
  input  logic         ev_tag,
  input  logic [139:0] ev_pixels,

  output logic         box_valid,
  output logic [149:0] box_a,
  output logic [89:0]  box_b,
  output logic [99:0]  prev_a,
  output logic [59:0]  prev_b,
  output logic [19:0]  centre
);

  // The sums leave as flat vectors, with group g and lane (or column) l of entry e at 4e + 2g + l.
  // Groups: 0 is radius 1 around row o (window rows 2-4), 1 is radius 1 around row o+1 (rows 3-5),
  // 2 is radius 2 around row o+1 (rows 2-6). Window rows 0 and 1 feed only stored A/B rows.

  // Five squares of 10-bit pixels sum to at most 5,232,645 and five pixels to 5,115, which fit
  // 23 and 13 bits. A radius-2 box of squares is at most 26,163,225 (25 bits), a radius-1 box
  // 9,418,761 (24 bits), and the pixel boxes 25,575 and 9,207 (15 and 14 bits).
  typedef logic [22:0] vsq_t;
  typedef logic [12:0] vsum_t;

  // Square as the diagonal plus the doubled cross products, about half the partial products of a
  // general multiplier.
  function automatic logic [19:0] square(input logic [9:0] x);
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      logic [19:0] row;
      row   = (20'(x) >> (i + 1)) << (2 * i + 2);
      total = total + (x[i] ? row + (20'd1 << (2 * i)) : 20'd0);
    end
    return total;
  endfunction

  // Vertical sums of the three groups from window rows 2-6, sharing rows 3 and 4. The result is
  // {sum2, sum1, sum0, sq2, sq1, sq0}.
  function automatic logic [107:0] vertical(input logic [4:0][19:0] sq, input logic [4:0][9:0] pix);
    logic [21:0] mid_sq;
    logic [11:0] mid_sum;
    vsq_t        sq0;
    vsq_t        sq1;
    vsq_t        sq2;
    vsum_t       sum0;
    vsum_t       sum1;
    vsum_t       sum2;
    mid_sq  = 22'(sq[1]) + 22'(sq[2]);
    mid_sum = 12'(pix[1]) + 12'(pix[2]);
    sq0     = 23'(mid_sq) + 23'(sq[0]);
    sq1     = 23'(mid_sq) + 23'(sq[3]);
    sq2     = sq0 + 23'(sq[3]) + 23'(sq[4]);
    sum0    = 13'(mid_sum) + 13'(pix[0]);
    sum1    = 13'(mid_sum) + 13'(pix[3]);
    sum2    = sum0 + 13'(pix[3]) + 13'(pix[4]);
    return {sum2, sum1, sum0, sq2, sq1, sq0};
  endfunction

  // context rows (window rows 2-6)
  logic [9:0]  ctx_pix [5][6];
  logic [19:0] ctx_sq [5][6];
  logic [9:0]  new_pix [6];
  logic [19:0] new_sq [6];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      new_pix[c] = ctx_pixels[10*c +: 10];
      new_sq[c]  = square(ctx_pixels[10*c +: 10]);
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      for (int c = 0; c < 6; c++) begin
        for (int r = 0; r < 3; r++) begin
          ctx_pix[r][c] <= ctx_dup ? ctx_pix[r+2][c] : ctx_pix[r+1][c];
          ctx_sq[r][c]  <= ctx_dup ? ctx_sq[r+2][c] : ctx_sq[r+1][c];
        end
        ctx_pix[3][c] <= (ctx_dup && !ctx_copy) ? new_pix[c] : ctx_pix[4][c];
        ctx_sq[3][c]  <= (ctx_dup && !ctx_copy) ? new_sq[c] : ctx_sq[4][c];
        ctx_pix[4][c] <= ctx_copy ? ctx_pix[4][c] : new_pix[c];
        ctx_sq[4][c]  <= ctx_copy ? ctx_sq[4][c] : new_sq[c];
      end
    end
  end

  // context side path control
  logic ctx_step1;
  logic ctx_step2;
  logic ctx_tag1;
  logic ctx_tag2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_step1 <= 1'b0;
      ctx_step2 <= 1'b0;
    end else begin
      ctx_step1 <= ctx_load;
      ctx_step2 <= ctx_step1;
    end
  end

  always_ff @(posedge clk) begin
    ctx_tag1 <= ctx_tag;
    ctx_tag2 <= ctx_tag1;
  end

  // the context box sums are valid from the cycle after ctx_done
  assign ctx_done     = ctx_step2;
  assign ctx_done_tag = ctx_tag2;

  // context vertical sums
  vsq_t       ctx_vsq  [3][6];
  vsum_t      ctx_vsum [3][6];
  logic [9:0] ctx_centre [3];

  always_ff @(posedge clk) begin
    if (ctx_step1) begin
      for (int c = 0; c < 6; c++) begin
        logic [4:0][19:0] column_sq;
        logic [4:0][9:0]  column_pix;
        logic [107:0]     v;
        for (int r = 0; r < 5; r++) begin
          column_sq[r]  = ctx_sq[r][c];
          column_pix[r] = ctx_pix[r][c];
        end
        v = vertical(column_sq, column_pix);
        ctx_vsq[0][c]  <= v[22:0];
        ctx_vsq[1][c]  <= v[45:23];
        ctx_vsq[2][c]  <= v[68:46];
        ctx_vsum[0][c] <= v[81:69];
        ctx_vsum[1][c] <= v[94:82];
        ctx_vsum[2][c] <= v[107:95];
      end
      for (int c = 0; c < 3; c++) begin
        ctx_centre[c] <= ctx_pix[1][c+3];
      end
    end
  end

  // context box sums of the columns A_k-4 and A_k-3 (groups 1 and 2)
  always_ff @(posedge clk) begin
    if (ctx_step2) begin
      logic [23:0] inner_sq;
      logic [13:0] inner_sum;
      logic [24:0] wide_sq;
      logic [14:0] wide_sum;
      inner_sq  = 24'(ctx_vsq[1][2]) + 24'(ctx_vsq[1][3]);
      inner_sum = 14'(ctx_vsum[1][2]) + 14'(ctx_vsum[1][3]);
      wide_sq  = 25'(ctx_vsq[2][1]) + 25'(ctx_vsq[2][2]) + 25'(ctx_vsq[2][3]) + 25'(ctx_vsq[2][4]);
      wide_sum = 15'(ctx_vsum[2][1]) + 15'(ctx_vsum[2][2]) + 15'(ctx_vsum[2][3])
               + 15'(ctx_vsum[2][4]);

      // Each half is written at a constant offset, because a part-select with a variable base
      // comes back from Yosys with a negative base that Verilator reads as zero.
      for (int tag = 0; tag < 2; tag++) begin
        if (ctx_tag2 == 1'(tag)) begin
          ctx_a[25*(4*tag) +: 25]   <= 25'(inner_sq) + 25'(ctx_vsq[1][1]);
          ctx_b[15*(4*tag) +: 15]   <= 15'(inner_sum) + 15'(ctx_vsum[1][1]);
          ctx_a[25*(4*tag+1) +: 25] <= 25'(inner_sq) + 25'(ctx_vsq[1][4]);
          ctx_b[15*(4*tag+1) +: 15] <= 15'(inner_sum) + 15'(ctx_vsum[1][4]);
          ctx_a[25*(4*tag+2) +: 25] <= wide_sq + 25'(ctx_vsq[2][0]);
          ctx_b[15*(4*tag+2) +: 15] <= wide_sum + 15'(ctx_vsum[2][0]);
          ctx_a[25*(4*tag+3) +: 25] <= wide_sq + 25'(ctx_vsq[2][5]);
          ctx_b[15*(4*tag+3) +: 15] <= wide_sum + 15'(ctx_vsum[2][5]);
        end
      end
    end
  end

  // squares
  logic        valid1;
  logic        valid2;
  logic        first1;
  logic        first2;
  logic        left1;
  logic        tag1;
  logic        tag2;
  logic [9:0]  pix1 [5][2];
  logic [19:0] sq1 [5][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      box_valid <= 1'b0;
    end else begin
      valid1    <= ev_valid;
      valid2    <= valid1;
      box_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= ev_first;
    left1  <= ev_left_edge;
    tag1   <= ev_tag;
    for (int t = 2; t < 7; t++) begin
      for (int l = 0; l < 2; l++) begin
        pix1[t-2][l] <= ev_pixels[(2*t+l)*10 +: 10];
        sq1[t-2][l]  <= square(ev_pixels[(2*t+l)*10 +: 10]);
      end
    end
  end

  // vertical sums
  vsq_t       vsq_next  [3][2];
  vsum_t      vsum_next [3][2];
  vsq_t       vsq2  [3][2];
  vsum_t      vsum2 [3][2];
  logic [9:0] centre2 [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [4:0][19:0] column_sq;
      logic [4:0][9:0]  column_pix;
      logic [107:0]     v;
      for (int r = 0; r < 5; r++) begin
        column_sq[r]  = sq1[r][l];
        column_pix[r] = pix1[r][l];
      end
      v = vertical(column_sq, column_pix);
      vsq_next[0][l]  = v[22:0];
      vsq_next[1][l]  = v[45:23];
      vsq_next[2][l]  = v[68:46];
      vsum_next[0][l] = v[81:69];
      vsum_next[1][l] = v[94:82];
      vsum_next[2][l] = v[107:95];
    end
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    tag2   <= tag1;
    for (int l = 0; l < 2; l++) begin
      centre2[l] <= pix1[1][l];
      for (int g = 0; g < 3; g++) begin
        vsq2[g][l]  <= vsq_next[g][l];
        vsum2[g][l] <= vsum_next[g][l];
      end
    end
  end

  // Horizontal sums over columns A_k+2j-4 .. A_k+2j+1. The four columns left of the first event
  // are loaded while that event is in the vertical stage, before the next pass can overwrite the
  // context sums, and the last update of the previous pass is dropped in that cycle.
  vsq_t       hist_sq  [3][4];
  vsum_t      hist_sum [3][4];
  vsq_t       window_sq  [3][6];
  vsum_t      window_sum [3][6];
  logic [9:0] centre_hist [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int c = 0; c < 4; c++) begin
        window_sq[g][c]  = hist_sq[g][c];
        window_sum[g][c] = hist_sum[g][c];
      end
      window_sq[g][4]  = vsq2[g][0];
      window_sq[g][5]  = vsq2[g][1];
      window_sum[g][4] = vsum2[g][0];
      window_sum[g][5] = vsum2[g][1];
    end
  end

  always_ff @(posedge clk) begin
    if (valid1 && first1) begin
      for (int g = 0; g < 3; g++) begin
        for (int c = 0; c < 4; c++) begin
          hist_sq[g][c]  <= left1 ? vsq_next[g][0] : ctx_vsq[g][c+2];
          hist_sum[g][c] <= left1 ? vsum_next[g][0] : ctx_vsum[g][c+2];
        end
      end
      for (int c = 0; c < 3; c++) begin
        centre_hist[c] <= left1 ? pix1[1][0] : ctx_centre[c];
      end
    end else if (valid2) begin
      for (int g = 0; g < 3; g++) begin
        for (int c = 0; c < 4; c++) begin
          hist_sq[g][c]  <= window_sq[g][c+2];
          hist_sum[g][c] <= window_sum[g][c+2];
        end
      end
      centre_hist[0] <= centre_hist[2];
      centre_hist[1] <= centre2[0];
      centre_hist[2] <= centre2[1];
    end
  end

  // box sums, the two lanes sharing their common columns, and those of the previous event for
  // the boundary unit
  always_ff @(posedge clk) begin
    if (valid2) begin
      for (int g = 0; g < 2; g++) begin
        logic [23:0] inner_sq;
        logic [13:0] inner_sum;
        inner_sq  = 24'(window_sq[g][2]) + 24'(window_sq[g][3]);
        inner_sum = 14'(window_sum[g][2]) + 14'(window_sum[g][3]);
        box_a[25*(2*g) +: 25]   <= 25'(inner_sq) + 25'(window_sq[g][1]);
        box_b[15*(2*g) +: 15]   <= 15'(inner_sum) + 15'(window_sum[g][1]);
        box_a[25*(2*g+1) +: 25] <= 25'(inner_sq) + 25'(window_sq[g][4]);
        box_b[15*(2*g+1) +: 15] <= 15'(inner_sum) + 15'(window_sum[g][4]);
      end
      begin
        logic [24:0] wide_sq;
        logic [14:0] wide_sum;
        wide_sq  = 25'(window_sq[2][1]) + 25'(window_sq[2][2]) + 25'(window_sq[2][3])
                 + 25'(window_sq[2][4]);
        wide_sum = 15'(window_sum[2][1]) + 15'(window_sum[2][2]) + 15'(window_sum[2][3])
                 + 15'(window_sum[2][4]);
        box_a[25*4 +: 25] <= wide_sq + 25'(window_sq[2][0]);
        box_b[15*4 +: 15] <= wide_sum + 15'(window_sum[2][0]);
        box_a[25*5 +: 25] <= wide_sq + 25'(window_sq[2][5]);
        box_b[15*5 +: 15] <= wide_sum + 15'(window_sum[2][5]);
      end
      prev_a <= first2 ? ctx_a[100*tag2 +: 100] : box_a[149:50];
      prev_b <= first2 ? ctx_b[60*tag2 +: 60] : box_b[89:30];
      centre <= {centre_hist[1], centre_hist[0]};
    end
  end

endmodule
