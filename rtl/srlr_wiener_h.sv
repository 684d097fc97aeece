// Wiener horizontal pass for both lanes: each upscaled column pair c, c+1 yields the stored
// horizontal sums of columns c-3 and c-2. The last six upscaled pixels of the row are kept as
// history; the first pair of a pass takes them from the row's left context, or repeats column 0
// at the stripe's left edge. Columns beyond the plane's right edge repeat the last real pixel.
module srlr_wiener_h (
  input  logic         clk,
  input  logic         bits10,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_left,
  input  logic         in_last,
  input  logic         in_lane1,
  input  logic [1:0]   in_clamp,
  input  logic [19:0]  in_pixels,
  input  logic [59:0]  ctx_pixels,
  input  logic [20:0]  taps0,
  input  logic [20:0]  taps1,

  output logic [19:0]  out_pixels,
  output logic [29:0]  out_hsum,
  output logic         ctx_out_valid,
  output logic [59:0]  ctx_out
);

  // eight-pixel window c-6 .. c+1
  logic [9:0] history [6];
  logic [9:0] win [8];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (in_first && in_left) begin
        win[i] = in_pixels[9:0];
      end else if (in_first) begin
        win[i] = ctx_pixels[i*10 +: 10];
      end else begin
        win[i] = history[i];
      end
    end
    win[6] = in_clamp[0] ? win[5] : in_pixels[9:0];
    win[7] = in_clamp[1] ? win[6] : in_pixels[19:10];
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < 6; i++) begin
        history[i] <= win[i + 2];
      end
    end
  end

  // row context for the next slice
  always_ff @(posedge clk) begin
    ctx_out_valid <= in_valid && in_last;
    if (in_valid && in_last) begin
      for (int i = 0; i < 6; i++) begin
        ctx_out[i*10 +: 10] <= in_lane1 ? win[i + 2] : win[i + 1];
      end
    end
  end

  // stage 1: symmetric pre-adds and the centre tap
  logic [10:0]       outer   [2];
  logic [10:0]       middle  [2];
  logic [10:0]       inner   [2];
  logic [9:0]        centre  [2];
  logic signed [6:0] tap0    [2];
  logic signed [6:0] tap1    [2];
  logic signed [6:0] tap2    [2];
  logic [8:0]        tap3    [2];
  logic [19:0]       pixels_1;
  logic [20:0]       taps    [2];

  assign taps[0] = taps0;
  assign taps[1] = taps1;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      outer[l]  <= {1'b0, win[l]} + {1'b0, win[l + 6]};
      middle[l] <= {1'b0, win[l + 1]} + {1'b0, win[l + 5]};
      inner[l]  <= {1'b0, win[l + 2]} + {1'b0, win[l + 4]};
      centre[l] <= win[l + 3];
      tap0[l]   <= taps[l][6:0];
      tap1[l]   <= taps[l][13:7];
      tap2[l]   <= taps[l][20:14];
      tap3[l]   <= 9'd128 - {{2{taps[l][6]}}, taps[l][6:0]} - {{2{taps[l][13]}}, taps[l][13:7]}
                   - {{2{taps[l][20]}}, taps[l][20:14]} - {{2{taps[l][6]}}, taps[l][6:0]}
                   - {{2{taps[l][13]}}, taps[l][13:7]} - {{2{taps[l][20]}}, taps[l][20:14]};
    end
    pixels_1 <= {win[7], win[6]};
  end

  // stage 2: products, added in pairs
  logic signed [20:0] pair_outer [2];
  logic signed [20:0] pair_inner [2];
  logic [19:0]        pixels_2;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      pair_outer[l] <= 21'($signed({1'b0, outer[l]}) * tap0[l])
                       + 21'($signed({1'b0, middle[l]}) * tap1[l]);
      pair_inner[l] <= 21'($signed({1'b0, inner[l]}) * tap2[l])
                       + 21'($signed({1'b0, centre[l]}) * $signed({1'b0, tap3[l]}));
    end
    pixels_2 <= pixels_1;
  end

  // stage 3: sum, InterRound0 rounding with the offset folded in, clip
  logic signed [21:0] total [2];
  logic signed [21:0] bias;
  logic signed [18:0] scaled [2];
  logic [14:0]        limit;

  assign bias = bits10 ? 22'sd65540 : 22'sd16388;
  assign limit = bits10 ? 15'h7fff : 15'h1fff;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      total[l] = 22'(pair_outer[l]) + 22'(pair_inner[l]) + bias;
      scaled[l] = total[l][21:3];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (scaled[l] < 0) begin
        out_hsum[l*15 +: 15] <= '0;
      end else if (scaled[l] > $signed({4'd0, limit})) begin
        out_hsum[l*15 +: 15] <= limit;
      end else begin
        out_hsum[l*15 +: 15] <= scaled[l][14:0];
      end
    end
    out_pixels <= pixels_2;
  end

endmodule
