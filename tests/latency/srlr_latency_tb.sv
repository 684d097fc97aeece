`timescale 1ns/1ps

// Latency from cdef_ acceptance to the row-buffer write, for beats that go straight through
module srlr_latency_tb;

  localparam int LANES = 2;
  localparam int BOUND = 12;
  localparam int BUFFERS = 7;
  localparam int ROWS = 72;
  localparam int COLUMNS = 64;
  localparam int BEATS = 512;
  localparam longint WATCHDOG_CYCLES = 20000;

  // Beats are offered with idle cycles between them, slower than the window takes them, so
  // every beat finds the input FIFO empty and the window waiting for it.
  localparam int BEAT_GAP = 3;

  // A pair of columns c, c+1 at 1:1 reads source columns c-3 to c+5, so the beat that carries
  // column c+5 (or the row's last) is the one whose arrival launches the pair.
  localparam int LAST_TAP = 5;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // ports
  logic                  cdef_valid = 1'b0;
  wire                   cdef_ready;
  logic [LANES*10-1:0]   cdef_data = '0;
  logic                  cdef_eol = 1'b0;
  logic                  cdef_eos = 1'b0;
  logic                  lrp_valid = 1'b0;
  wire                   lrp_ready;
  logic [63:0]           lrp_data = '0;
  wire                   dst_valid;
  logic                  dst_ready = 1'b1;
  wire [LANES*10-1:0]    dst_data;
  wire [LANES-1:0]       dst_keep;
  wire                   dst_eol;
  wire                   dst_eos;
  logic                  hsel = 1'b0;
  logic [11:0]           haddr = '0;
  logic [1:0]            htrans = 2'b00;
  logic                  hwrite = 1'b0;
  logic [31:0]           hwdata = '0;
  wire                   hready;
  wire                   hreadyout;
  wire [31:0]            hrdata;
  wire                   hresp;
  wire                   irq;
  wire [16:0]            scan_out;

  assign hready = hreadyout;

  srlr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .cdef_valid (cdef_valid),
    .cdef_ready (cdef_ready),
    .cdef_data  (cdef_data),
    .cdef_eol   (cdef_eol),
    .cdef_eos   (cdef_eos),
    .lrp_valid  (lrp_valid),
    .lrp_ready  (lrp_ready),
    .lrp_data   (lrp_data),
    .dst_valid  (dst_valid),
    .dst_ready  (dst_ready),
    .dst_data   (dst_data),
    .dst_keep   (dst_keep),
    .dst_eol    (dst_eol),
    .dst_eos    (dst_eos),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // write ports of the row-buffer wrappers, and the core clock gate's enable
  logic [BUFFERS-1:0] buffer_write;
  logic [63:0]        buffer_data [BUFFERS];
  wire                core_enable = dut.core_enable;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_probe
    assign buffer_write[b] = dut.u_rowbuf.g_buffer[b].u_rf.wr_en;
    assign buffer_data[b] = dut.u_rowbuf.g_buffer[b].u_rf.wr_data;
  end

  // case files; entry 0 of each holds the number of entries
  logic [51:0] regs_mem [0:63];
  logic [63:0] lrp_mem  [0:63];
  logic [21:0] cdef_mem [0:BEATS];
  logic [23:0] dst_mem  [0:1023];
  int regs_count;
  int lrp_count;
  int cdef_count;
  int dst_count;

  // source pixels by value
  int value_row [1024];
  int value_column [1024];
  int beat_of [ROWS][COLUMNS];
  int row_count = 0;
  int row_width = 0;

  // results
  longint cycle = 0;
  longint last_progress = 0;
  longint accept_cycle [BEATS];
  bit     measuring = 1'b1;
  bit     measured [ROWS][COLUMNS];
  int     histogram [64];
  int     pairs = 0;
  int     over = 0;
  int     worst = -1;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at clk cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit lower_row(input int row);
    return row == 2 || row == 3;
  endfunction

  // clocks at an asynchronous phase
  always #0.4715 clk = ~clk;

  initial begin
    #0.317;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Case loading

  task automatic load_case(input string folder);
    int row;
    int column;
    int value;
    $readmemh({folder, "/regs.hex"}, regs_mem);
    $readmemh({folder, "/lrp.hex"}, lrp_mem);
    $readmemh({folder, "/cdef.hex"}, cdef_mem);
    $readmemh({folder, "/dst.hex"}, dst_mem);
    regs_count = int'(regs_mem[0]);
    lrp_count = int'(lrp_mem[0]);
    cdef_count = int'(cdef_mem[0]);
    dst_count = int'(dst_mem[0]);
    if ($isunknown(regs_mem[0]) || $isunknown(lrp_mem[0]) || $isunknown(cdef_mem[0]) || $isunknown(dst_mem[0]) ||
        regs_count == 0 || lrp_count == 0 || cdef_count == 0 || dst_count == 0)
      abort_run({"case files missing or empty under ", folder});
    if (regs_count > 63 || lrp_count > 63 || cdef_count >= BEATS || dst_count > 1023)
      abort_run("case too large for the bench's arrays");

    // rows and columns of every source pixel
    foreach (value_row[v]) value_row[v] = -1;
    row = 0;
    column = 0;
    for (int beat = 0; beat < cdef_count; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value = int'(cdef_mem[beat + 1][lane*10 +: 10]);
        if (value_row[value] >= 0) abort_run($sformatf("pixel value %0d appears twice in the case", value));
        if (row >= ROWS || column >= COLUMNS) abort_run("case rows too many or too wide for the bench");
        value_row[value] = row;
        value_column[value] = column;
        beat_of[row][column] = beat;
        column++;
      end
      if (cdef_mem[beat + 1][20]) begin
        if (row_width != 0 && column != row_width) abort_run("case rows differ in width");
        row_width = column;
        row++;
        column = 0;
      end
      if (cdef_mem[beat + 1][21] && beat != cdef_count - 1) abort_run("the case must be a single slice");
    end
    row_count = row;
    if (column != 0 || row_count < 5) abort_run("case does not end on a row end, or has no stripe row");
    $display("case %s: %0d rows of %0d pixels in %0d beats, %0d output beats", folder, row_count, row_width,
             cdef_count, dst_count);
  endtask

  // ---------------------------------------------------------------------------
  // Pixel and parameter drivers

  bit     streaming = 1'b0;
  bit     pixels_on = 1'b0;
  int     beats_taken = 0;
  int     gap = 0;
  int     words_taken = 0;
  bit     cdef_moved;
  bit     lrp_moved;

  always @(posedge clk) begin
    cdef_moved = cdef_valid && cdef_ready;
    if (cdef_moved) begin
      accept_cycle[beats_taken] = cycle;
      beats_taken++;
      gap = BEAT_GAP;
      last_progress = cycle;
    end
    if (cdef_moved || !cdef_valid) begin
      if (pixels_on && gap == 0 && beats_taken < cdef_count) begin
        cdef_valid <= 1'b1;
        {cdef_eos, cdef_eol, cdef_data} <= cdef_mem[beats_taken + 1];
      end else begin
        cdef_valid <= 1'b0;
        if (gap > 0) gap--;
      end
    end
  end

  always @(posedge clk) begin
    lrp_moved = lrp_valid && lrp_ready;
    if (lrp_moved) begin
      words_taken++;
      last_progress = cycle;
    end
    if (lrp_moved || !lrp_valid) begin
      lrp_valid <= streaming && words_taken < lrp_count;
      lrp_data <= lrp_mem[words_taken + 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Output beats: flags and count only, since the pixels are not the model's

  int dst_taken = 0;

  always @(posedge clk) begin
    if (dst_valid && dst_ready) begin
      if (dst_taken >= dst_count)
        fail("output beat beyond the case's count");
      else if ({dst_eos, dst_eol, dst_keep} != dst_mem[dst_taken + 1][23:20])
        fail($sformatf("output beat %0d has eos=%0d eol=%0d keep=%02b, expected %03b", dst_taken + 1, dst_eos,
                       dst_eol, dst_keep, dst_mem[dst_taken + 1][23:21]));
      dst_taken++;
      last_progress = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Row-buffer writes

  // A write takes effect at an edge where a wrapper's enable is high and the core clock runs.
  // Pass 0 writes one word into two buffers at once, which counts as one write.
  task automatic take_write(input logic [63:0] data);
    int low;
    int high;
    int row;
    int column;
    int tap;
    int beat;
    int latency;
    low = int'(data[9:0]);
    high = int'(data[19:10]);
    if ($isunknown(data[19:0])) begin
      if (measuring) fail("row-buffer write with unknown pixels");
      return;
    end
    row = value_row[low];
    if (row < 0) begin
      if (measuring) fail($sformatf("row-buffer write of pixel %0d, which no beat carried", low));
      return;
    end

    // The lower edge rows come from the context store after the last stripe row, and the tail
    // pass after them, so the straight-through writes end at the first lower-row write.
    if (lower_row(row)) begin
      if (measuring) $display("first lower-row write at clk cycle %0d, measurement closed", cycle);
      measuring = 1'b0;
      return;
    end
    if (!measuring) return;

    column = value_column[low];
    if (value_row[high] != row || value_column[high] != column + 1) begin
      fail($sformatf("written pair (%0d, %0d) is not two neighbouring pixels of one row", low, high));
      return;
    end
    if (measured[row][column]) begin
      fail($sformatf("row %0d, column %0d written twice", row, column));
      return;
    end
    measured[row][column] = 1'b1;

    tap = column + LAST_TAP < row_width ? column + LAST_TAP : row_width - 1;
    beat = beat_of[row][tap];
    if (beat >= beats_taken) begin
      fail($sformatf("row %0d, column %0d written before beat %0d was accepted", row, column, beat));
      return;
    end
    latency = int'(cycle - accept_cycle[beat]);
    pairs++;
    histogram[latency < 63 ? latency : 63]++;
    if (latency > worst) worst = latency;
    if (latency > BOUND) begin
      over++;
      if (over <= 10)
        $display("row %0d, columns %0d and %0d: %0d cycles from beat %0d", row, column, column + 1, latency, beat);
    end
  endtask

  logic [63:0] write_data;
  bit          written;

  always @(posedge clk) begin
    written = 1'b0;
    write_data = '0;
    if (core_enable) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (buffer_write[b] === 1'b1) begin
          if (!written)
            write_data = buffer_data[b];
          else if (buffer_data[b] !== write_data)
            fail("two row buffers written with different data at one edge");
          written = 1'b1;
        end
      end
    end
    if (written && streaming) take_write(write_data);
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  logic        sampled_hreadyout = 1'b1;
  logic        sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = '0;
  event        hclk_sampled;

  always @(posedge hclk) begin
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;
    -> hclk_sampled;
  end

  task automatic wait_hready();
    int waits = 0;
    @(hclk_sampled);
    while (!sampled_hreadyout) begin
      if (++waits > 32) abort_run("AHB transfer held by hreadyout for 32 cycles");
      @(hclk_sampled);
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(hclk_sampled);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    wait_hready();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'h0;
    wait_hready();
    read_data = sampled_hrdata;
    if (sampled_hresp) fail($sformatf("ERROR response at 0x%03x", address));
  endtask

  // ---------------------------------------------------------------------------
  // Verdict

  task automatic report();
    int per_row;
    int count;
    $display("straight-through pairs measured: %0d", pairs);
    for (int latency = 0; latency < 64; latency++)
      if (histogram[latency] > 0)
        $display("  %0d cycles: %0d pair(s)", latency, histogram[latency]);

    // every FIFO row must have had the same number of pairs measured
    per_row = -1;
    for (int row = 0; row < row_count; row++) begin
      if (lower_row(row)) continue;
      count = 0;
      for (int column = 0; column < COLUMNS; column++) count += measured[row][column];
      if (count == 0) fail($sformatf("no straight-through write measured for row %0d", row));
      else if (per_row < 0) per_row = count;
      else if (count != per_row) fail($sformatf("row %0d has %0d pairs measured, row 0 has %0d", row, count, per_row));
    end
    if (pairs == 0) fail("no straight-through beat measured");
    if (over > 0) fail($sformatf("%0d pair(s) written more than %0d cycles after their beat", over, BOUND));
    $display("LATENCY measured %0d cycles (largest over %0d pairs), bound %0d", worst, pairs, BOUND);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d check(s) failed", errors);
      $fatal(1, "srlr_latency_tb failed");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  always @(posedge clk) begin
    if (streaming && cycle - last_progress > WATCHDOG_CYCLES)
      abort_run($sformatf("watchdog: nothing moved for %0d cycles, %0d of %0d beats in, %0d of %0d beats out",
                          WATCHDOG_CYCLES, beats_taken, cdef_count, dst_taken, dst_count));
  end

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    string folder;
    logic [31:0] data;
    if (!$value$plusargs("case=%s", folder)) abort_run("no +case=FOLDER given");
    load_case(folder);

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(hclk_sampled);
    hresetn <= 1'b1;

    // registers, COMMIT last
    for (int i = 1; i <= regs_count; i++) ahb_transfer(1'b1, regs_mem[i][43:32], regs_mem[i][31:0], data);
    repeat (20) @(negedge clk);

    // The slice header is taken and set up before the first pixel, so no beat waits for it.
    last_progress = cycle;
    streaming = 1'b1;
    while (words_taken < lrp_count) @(negedge clk);
    repeat (200) @(negedge clk);
    pixels_on = 1'b1;
    while (beats_taken < cdef_count || words_taken < lrp_count || dst_taken < dst_count) @(negedge clk);
    repeat (200) @(negedge clk);

    ahb_transfer(1'b0, 12'h00C, 32'h0, data);
    if (data[3:0] != 4'h0) fail($sformatf("IRQ_STATUS 0x%x after the frame, expected no error", data[3:0]));
    report();
    finish_run();
  end

endmodule
