// Row buffers: seven 64x64 macros in rotation, one upscaled row each.
// The newest row is written at the word of its column pair and also bypasses the macros, so a
// column event holds rows n-6 .. n-1 read from the six older macros and row n from the write
// register. Reads are issued two cycles ahead of the write to meet it.
module srlr_rowbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_valid,
  input  logic [5:0]   read_word,

  input  logic         write_valid,
  input  logic [5:0]   write_word,
  input  logic [6:0]   write_mask,
  input  logic [2:0]   newest,
  input  logic         duplicate,
  input  logic         copy,
  input  logic [19:0]  write_pixels,
  input  logic [29:0]  write_hsum,

  output logic [139:0] event_pixels,
  output logic [104:0] event_hsum0,
  output logic [104:0] event_hsum1
);

  // read command
  logic       rd_en;
  logic [5:0] rd_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rd_addr <= read_word;
    end
  end

  function automatic logic [2:0] rotate(input logic [2:0] base, input logic [2:0] t);
    logic [3:0] sum;
    sum = {1'b0, base} + {1'b0, t} + 4'd1;
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // write command and the newest-row bypass
  logic [6:0]  wr_en;
  logic [5:0]  wr_addr;
  logic [63:0] wr_data;
  logic [2:0]  select [6];
  logic        dup_9;
  logic        copy_9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= write_valid ? write_mask : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= write_word;
    wr_data <= {14'd0, write_hsum, write_pixels};
    dup_9   <= duplicate;
    copy_9  <= copy;
    for (int t = 0; t < 6; t++) begin
      select[t] <= rotate(newest, t[2:0]);
    end
  end

  logic [63:0] rd_data [7];

  for (genvar b = 0; b < 7; b++) begin : g_buffer
    srlr_rf_64x64 u_rf (
      .clk     (clk),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[b])
    );
  end

  // column event, rows n-6 .. n
  logic [63:0] row [7];

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      row[t] = rd_data[select[t]];
    end
    if (dup_9) begin
      row[5] = wr_data;
    end
    row[6] = copy_9 ? row[5] : wr_data;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 7; t++) begin
      event_pixels[t*20 +: 20] <= row[t][19:0];
      event_hsum0[t*15 +: 15]  <= row[t][34:20];
      event_hsum1[t*15 +: 15]  <= row[t][49:35];
    end
  end

endmodule
