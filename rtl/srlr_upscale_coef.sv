// Upscale_Filter of the AV1 specification (Super resolution process, Upscaling process)
module srlr_upscale_coef (
  input  logic        clk,
  input  logic [5:0]  phase,
  output logic [71:0] coef
);

  // tap 0 lands in the low bits, as in coef[9k+8:9k]
  function automatic logic [71:0] taps(input int c0, input int c1, input int c2, input int c3,
                                       input int c4, input int c5, input int c6, input int c7);
    logic signed [8:0] row [8];
    row[0] = 9'(c0);
    row[1] = 9'(c1);
    row[2] = 9'(c2);
    row[3] = 9'(c3);
    row[4] = 9'(c4);
    row[5] = 9'(c5);
    row[6] = 9'(c6);
    row[7] = 9'(c7);
    return {row[7], row[6], row[5], row[4], row[3], row[2], row[1], row[0]};
  endfunction

  logic [71:0] coef_next;

  always_comb begin
    case (phase)
      6'd0 : coef_next = taps(   0,    0,    0,  128,    0,    0,    0,    0);
      6'd1 : coef_next = taps(   0,    0,   -1,  128,    2,   -1,    0,    0);
      6'd2 : coef_next = taps(   0,    1,   -3,  127,    4,   -2,    1,    0);
      6'd3 : coef_next = taps(   0,    1,   -4,  127,    6,   -3,    1,    0);
      6'd4 : coef_next = taps(   0,    2,   -6,  126,    8,   -3,    1,    0);
      6'd5 : coef_next = taps(   0,    2,   -7,  125,   11,   -4,    1,    0);
      6'd6 : coef_next = taps(  -1,    2,   -8,  125,   13,   -5,    2,    0);
      6'd7 : coef_next = taps(  -1,    3,   -9,  124,   15,   -6,    2,    0);
      6'd8 : coef_next = taps(  -1,    3,  -10,  123,   18,   -6,    2,   -1);
      6'd9 : coef_next = taps(  -1,    3,  -11,  122,   20,   -7,    3,   -1);
      6'd10: coef_next = taps(  -1,    4,  -12,  121,   22,   -8,    3,   -1);
      6'd11: coef_next = taps(  -1,    4,  -13,  120,   25,   -9,    3,   -1);
      6'd12: coef_next = taps(  -1,    4,  -14,  118,   28,   -9,    3,   -1);
      6'd13: coef_next = taps(  -1,    4,  -15,  117,   30,  -10,    4,   -1);
      6'd14: coef_next = taps(  -1,    5,  -16,  116,   32,  -11,    4,   -1);
      6'd15: coef_next = taps(  -1,    5,  -16,  114,   35,  -12,    4,   -1);
      6'd16: coef_next = taps(  -1,    5,  -17,  112,   38,  -12,    4,   -1);
      6'd17: coef_next = taps(  -1,    5,  -18,  111,   40,  -13,    5,   -1);
      6'd18: coef_next = taps(  -1,    5,  -18,  109,   43,  -14,    5,   -1);
      6'd19: coef_next = taps(  -1,    6,  -19,  107,   45,  -14,    5,   -1);
      6'd20: coef_next = taps(  -1,    6,  -19,  105,   48,  -15,    5,   -1);
      6'd21: coef_next = taps(  -1,    6,  -19,  103,   51,  -16,    5,   -1);
      6'd22: coef_next = taps(  -1,    6,  -20,  101,   53,  -16,    6,   -1);
      6'd23: coef_next = taps(  -1,    6,  -20,   99,   56,  -17,    6,   -1);
      6'd24: coef_next = taps(  -1,    6,  -20,   97,   58,  -17,    6,   -1);
      6'd25: coef_next = taps(  -1,    6,  -20,   95,   61,  -18,    6,   -1);
      6'd26: coef_next = taps(  -2,    7,  -20,   93,   64,  -18,    6,   -2);
      6'd27: coef_next = taps(  -2,    7,  -20,   91,   66,  -19,    6,   -1);
      6'd28: coef_next = taps(  -2,    7,  -20,   88,   69,  -19,    6,   -1);
      6'd29: coef_next = taps(  -2,    7,  -20,   86,   71,  -19,    6,   -1);
      6'd30: coef_next = taps(  -2,    7,  -20,   84,   74,  -20,    7,   -2);
      6'd31: coef_next = taps(  -2,    7,  -20,   81,   76,  -20,    7,   -1);
      6'd32: coef_next = taps(  -2,    7,  -20,   79,   79,  -20,    7,   -2);
      6'd33: coef_next = taps(  -1,    7,  -20,   76,   81,  -20,    7,   -2);
      6'd34: coef_next = taps(  -2,    7,  -20,   74,   84,  -20,    7,   -2);
      6'd35: coef_next = taps(  -1,    6,  -19,   71,   86,  -20,    7,   -2);
      6'd36: coef_next = taps(  -1,    6,  -19,   69,   88,  -20,    7,   -2);
      6'd37: coef_next = taps(  -1,    6,  -19,   66,   91,  -20,    7,   -2);
      6'd38: coef_next = taps(  -2,    6,  -18,   64,   93,  -20,    7,   -2);
      6'd39: coef_next = taps(  -1,    6,  -18,   61,   95,  -20,    6,   -1);
      6'd40: coef_next = taps(  -1,    6,  -17,   58,   97,  -20,    6,   -1);
      6'd41: coef_next = taps(  -1,    6,  -17,   56,   99,  -20,    6,   -1);
      6'd42: coef_next = taps(  -1,    6,  -16,   53,  101,  -20,    6,   -1);
      6'd43: coef_next = taps(  -1,    5,  -16,   51,  103,  -19,    6,   -1);
      6'd44: coef_next = taps(  -1,    5,  -15,   48,  105,  -19,    6,   -1);
      6'd45: coef_next = taps(  -1,    5,  -14,   45,  107,  -19,    6,   -1);
      6'd46: coef_next = taps(  -1,    5,  -14,   43,  109,  -18,    5,   -1);
      6'd47: coef_next = taps(  -1,    5,  -13,   40,  111,  -18,    5,   -1);
      6'd48: coef_next = taps(  -1,    4,  -12,   38,  112,  -17,    5,   -1);
      6'd49: coef_next = taps(  -1,    4,  -12,   35,  114,  -16,    5,   -1);
      6'd50: coef_next = taps(  -1,    4,  -11,   32,  116,  -16,    5,   -1);
      6'd51: coef_next = taps(  -1,    4,  -10,   30,  117,  -15,    4,   -1);
      6'd52: coef_next = taps(  -1,    3,   -9,   28,  118,  -14,    4,   -1);
      6'd53: coef_next = taps(  -1,    3,   -9,   25,  120,  -13,    4,   -1);
      6'd54: coef_next = taps(  -1,    3,   -8,   22,  121,  -12,    4,   -1);
      6'd55: coef_next = taps(  -1,    3,   -7,   20,  122,  -11,    3,   -1);
      6'd56: coef_next = taps(  -1,    2,   -6,   18,  123,  -10,    3,   -1);
      6'd57: coef_next = taps(   0,    2,   -6,   15,  124,   -9,    3,   -1);
      6'd58: coef_next = taps(   0,    2,   -5,   13,  125,   -8,    2,   -1);
      6'd59: coef_next = taps(   0,    1,   -4,   11,  125,   -7,    2,    0);
      6'd60: coef_next = taps(   0,    1,   -3,    8,  126,   -6,    2,    0);
      6'd61: coef_next = taps(   0,    1,   -3,    6,  127,   -4,    1,    0);
      6'd62: coef_next = taps(   0,    1,   -2,    4,  127,   -3,    1,    0);
      6'd63: coef_next = taps(   0,    0,   -1,    2,  128,   -1,    0,    0);
    endcase
  end

  always_ff @(posedge clk) begin
    coef <= coef_next;
  end

endmodule
