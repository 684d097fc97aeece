// Phase stepper: the fractional source positions of the two output columns in the window.
// The pass loop keeps the fraction of each lane and the lane-1 offset. Its carry comes from
// comparing the registered lane-0 fraction with the registered threshold 32768 - 2 x step, and
// the next fractions are the low 14 bits of fraction + 2 x step, computed beside it. The setup
// walker steps one column a cycle to find where a slice ends and its start position.
module srlr_phase_stepper (
  input  logic         clk,
  input  logic         rst_n,

  // pass loop
  input  logic         load,
  input  logic [14:0]  load_step,
  input  logic [13:0]  load_frac0,
  input  logic [13:0]  load_frac1,
  input  logic         load_offset1,
  input  logic         edge_load,
  input  logic [13:0]  edge_frac0,
  input  logic [13:0]  edge_frac1,
  input  logic         edge_offset1,
  input  logic         advance,
  input  logic         first,
  output logic         carry2,
  output logic [5:0]   phase0,
  output logic [5:0]   phase1,
  output logic         offset1,

  // setup walker
  input  logic         walk_start,
  input  logic [14:0]  walk_step,
  input  logic [12:0]  walk_column,
  input  logic [13:0]  walk_source,
  input  logic [13:0]  walk_frac,
  input  logic [13:0]  walk_limit,
  input  logic [12:0]  walk_width,
  output logic         walk_busy,
  output logic [12:0]  walk_end_column,
  output logic [13:0]  walk_end_source,
  output logic [13:0]  walk_end_frac
);

  // pass loop
  logic [15:0] step2;
  logic [15:0] threshold2;
  logic [13:0] frac0;
  logic [13:0] frac1;
  logic        carry2_lane1;
  logic [15:0] sum0;
  logic [15:0] sum1;

  always_ff @(posedge clk) begin
    if (load) begin
      step2      <= {load_step, 1'b0};
      threshold2 <= 16'd32768 - {load_step, 1'b0};
    end
  end

  assign carry2 = {2'b00, frac0} >= threshold2;
  assign carry2_lane1 = {2'b00, frac1} >= threshold2;
  assign sum0 = {2'b00, frac0} + step2;
  assign sum1 = {2'b00, frac1} + step2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frac0   <= '0;
      frac1   <= '0;
      offset1 <= 1'b0;
    end else if (load) begin
      frac0   <= load_frac0;
      frac1   <= load_frac1;
      offset1 <= load_offset1;
    end else if (advance && !first) begin
      if (edge_load) begin
        frac0   <= edge_frac0;
        frac1   <= edge_frac1;
        offset1 <= edge_offset1;
      end else begin
        frac0   <= sum0[13:0];
        frac1   <= sum1[13:0];
        offset1 <= offset1 ^ carry2 ^ carry2_lane1;
      end
    end
  end

  assign phase0 = frac0[13:8];
  assign phase1 = frac1[13:8];

  // setup walker
  logic [14:0] wstep;
  logic [13:0] wlimit;
  logic [12:0] wwidth;
  logic [14:0] wsum;
  logic        wstop;

  assign wsum = {1'b0, walk_end_frac} + wstep;
  assign wstop = ($signed(walk_end_source) >= $signed(wlimit)) || (walk_end_column == wwidth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else if (walk_start) begin
      walk_busy <= 1'b1;
    end else if (wstop) begin
      walk_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      wstep           <= walk_step;
      wlimit          <= walk_limit;
      wwidth          <= walk_width;
      walk_end_column <= walk_column;
      walk_end_source <= walk_source;
      walk_end_frac   <= walk_frac;
    end else if (walk_busy && !wstop) begin
      walk_end_column <= walk_end_column + 13'd1;
      walk_end_source <= walk_end_source + {13'd0, wsum[14]};
      walk_end_frac   <= wsum[13:0];
    end
  end

endmodule
