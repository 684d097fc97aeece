`timescale 1ns/1ps

// Self-checking top-level testbench of srlr_top
module srlr_tb;

  localparam int LANES = 2;

  localparam int REGS_DEPTH  = 4096;
  localparam int LRP_DEPTH   = 65536;
  localparam int CDEF_DEPTH  = 524288;
  localparam int DST_DEPTH   = 524288;
  localparam int MARKS_DEPTH = 8192;

  // register map
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] COMMIT_ADDR      = 12'h004;
  localparam logic [11:0] STATUS_ADDR      = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR  = 12'h010;
  localparam logic [11:0] SLICE_COUNT_ADDR = 12'h014;
  localparam logic [11:0] FORMAT_ADDR      = 12'h018;
  localparam logic [11:0] LUMA_BASE        = 12'h100;
  localparam logic [11:0] CHROMA_BASE      = 12'h180;
  localparam logic [11:0] STEP_OFFSET      = 12'h00C;
  localparam logic [11:0] INIT_POS_OFFSET  = 12'h010;
  localparam logic [31:0] ID_VALUE         = 32'h534C5231;

  localparam int STREAM_BIT   = 0;
  localparam int PARAM_BIT    = 1;
  localparam int ORDER_BIT    = 2;
  localparam int REJECTED_BIT = 3;

  localparam longint FRAME_BUDGET     = 8830000;
  localparam longint WATCHDOG_CYCLES  = 60000;
  localparam int     REPORT_LIMIT     = 12;

  // PENDING after a take: the interface's bound, one hclk cycle of read lag, and how long we poll
  localparam realtime TAKE_LIMIT_NS  = 25.0;
  localparam realtime HCLK_PERIOD_NS = 2.5;
  localparam realtime TAKE_POLL_NS   = 50000.0;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // pixel input
  logic                  cdef_valid = 1'b0;
  wire                   cdef_ready;
  logic [LANES*10-1:0]   cdef_data = '0;
  logic                  cdef_eol = 1'b0;
  logic                  cdef_eos = 1'b0;

  // slice headers and unit words
  logic                  lrp_valid = 1'b0;
  wire                   lrp_ready;
  logic [63:0]           lrp_data = '0;

  // restored output
  wire                   dst_valid;
  logic                  dst_ready = 1'b0;
  wire [LANES*10-1:0]    dst_data;
  wire [LANES-1:0]       dst_keep;
  wire                   dst_eol;
  wire                   dst_eos;

  // AHB-Lite
  logic                  hsel = 1'b0;
  logic [11:0]           haddr = '0;
  logic [1:0]            htrans = 2'b00;
  logic                  hwrite = 1'b0;
  logic [2:0]            hsize = 3'd2;
  logic [2:0]            hburst = 3'd0;
  logic [3:0]            hprot = 4'b0011;
  logic [31:0]           hwdata = '0;
  wire                   hready;
  wire                   hreadyout;
  wire [31:0]            hrdata;
  wire                   hresp;
  wire                   irq;

  // scan, idle in functional runs
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [16:0]           scan_in = '0;
  wire [16:0]            scan_out;

  // HREADY of the bus: ours, or low while another slave inserts wait states
  logic                  other_wait = 1'b0;
  assign hready = hreadyout && !other_wait;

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
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string  test_name  = "small";
  string  then_name  = "";
  string  reset_mode = "none";
  int     stall_mode = 0;
  int     error_mode = 0;
  int     bad_header = -1;
  int     short_row = -1;
  int     bad_row = -1;
  int     bad_unit = -1;
  int     stray_unit = -1;
  int     end_stripe = -1;
  int     early_eos = -1;
  int     lost_eol = -1;
  int     at_beat = -1;
  bit     after_output = 1'b0;
  bit     after_status = 1'b0;
  int     first_stripe = -1;
  int     last_stripe = -1;
  bit     ready_random = 1'b0;
  int     ready_high = 0;
  int     ready_low = 0;
  int     seed       = 1;
  real    period_ns  = 0.943;

  // case files; entry 0 of each holds the number of entries
  logic [51:0] regs_mem  [0:REGS_DEPTH-1];
  logic [63:0] lrp_mem   [0:LRP_DEPTH-1];
  logic [21:0] cdef_mem  [0:CDEF_DEPTH-1];
  logic [23:0] dst_mem   [0:DST_DEPTH-1];
  logic [15:0] marks_mem [0:MARKS_DEPTH-1];
  int regs_count  = 0;
  int lrp_count   = 0;
  int cdef_count  = 0;
  int dst_count   = 0;
  int marks_count = 0;
  int frame_count = 0;
  logic [15:0] slice_count_base = '0;
  int eos_beat [0:MARKS_DEPTH-1];

  // results
  int errors = 0;
  int mismatches = 0;
  int pass_mismatches [0:MARKS_DEPTH-1];
  int pass_first_wrong [0:MARKS_DEPTH-1];

  // cycle count and progress
  longint cycle = 0;
  longint last_progress = 0;
  longint last_dst_cycle = 0;
  bit     watchdog_on = 1'b0;

  // stream control, written by the host between clk edges
  bit     input_hold = 1'b1;
  int     frames_released = 0;
  real    release_after [0:255];
  int     hold_lrp_at = -1;
  bit     lrp_holding = 1'b0;
  int     cdef_hold_at = -1;
  bit     dst_hold = 1'b0;
  bit     stall_gating = 1'b0;
  bit     late_units = 1'b0;

  logic [21:0] cdef_queue [$];
  logic [63:0] lrp_queue [$];

  // COMMIT bookkeeping for the take check
  bit      commit_outstanding = 1'b0;
  realtime commit_write_time = 0.0;
  bit      take_check_on = 1'b0;
  bit      take_check_armed = 1'b0;
  int      edge_commit_frame = -1;
  realtime take_check_time = 0.0;
  int      take_check_frame = -1;
  bit      take_poll_waiting = 1'b0;
  bit      core_reset_read = 1'b0;
  realtime frame_header_time [0:255];

  // stream progress since the last restart
  int     cdef_taken = 0;
  int     cdef_slice = 0;
  int     cdef_beat_in_slice = 0;
  int     lrp_taken = 0;
  int     lrp_headers_taken = 0;
  int     lrp_frames_taken = 0;
  longint first_input_cycle = -1;
  longint first_header_cycle = -1;

  // sink state
  string  sink_phase = "first pass";
  int     sink_index = 1;
  int     sink_slice = 0;
  int     sink_row = 0;
  int     sink_column = 0;
  longint eos_cycle [0:MARKS_DEPTH-1];
  int     ready_phase = 0;

  // malformed-stream runs: first beats of the malformed stripe and of the stripe after it
  int     fault_first_beat = 0;
  int     fault_next_beat = 0;
  int     fault_next_pass = 0;

  // reset guard: cycles in which ready and valid outputs must be low
  bit     core_reset_seen = 1'b0;
  int     core_low_edges = 0;
  int     core_guard = 0;
  wire    core_checks_on = core_reset_seen && core_guard == 0;
  bit     ahb_reset_seen = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 3 * REPORT_LIMIT)
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // mismatches by output pass, for runs that pass the case more than once only the last time
  task automatic report_pass_mismatches();
    int shown = 0;
    for (int m = 0; m < marks_count && m < MARKS_DEPTH; m++)
      if (pass_mismatches[m] > 0 && shown < REPORT_LIMIT) begin
        $display("output pass %0d (frame %0d%s): %0d wrong beat(s), the first at dst beat %0d",
                 m, marks_mem[m + 1][15:8], marks_mem[m + 1][1] ? string'(", tail pass") : string'(""), pass_mismatches[m],
                 pass_first_wrong[m]);
        shown++;
      end
  endtask

  task automatic finish_run();
    if (mismatches > 0) report_pass_mismatches();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed, %0d beat mismatch(es)", errors, mismatches);
      $display("BENCH FAIL");
      $error("srlr_tb: %s failed", test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  function automatic string beat_text(logic [23:0] beat);
    return $sformatf("eos=%0d eol=%0d keep=%02b pixels=(%0d, %0d)",
                     beat[23], beat[22], beat[21:20], beat[9:0], beat[19:10]);
  endfunction

  // clocks at an asynchronous phase
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #0.317;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Core reset guard and output protocol

  // A synchronous reset acts at the first edge that samples rst_n low, so the outputs
  // are judged from the second one, and for two edges after rst_n is sampled high.
  always @(posedge clk) begin
    if (core_low_edges >= 1 || core_guard > 0) begin
      if (cdef_ready) fail("cdef_ready high while rst_n is low or in the two cycles after it");
      if (lrp_ready) fail("lrp_ready high while rst_n is low or in the two cycles after it");
      if (dst_valid) fail("dst_valid high while rst_n is low or in the two cycles after it");
    end
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      core_low_edges <= core_low_edges < 2 ? core_low_edges + 1 : 2;
      core_guard <= 2;
    end else begin
      core_low_edges <= 0;
      if (core_guard > 0) core_guard <= core_guard - 1;
    end
  end

  logic        dst_stalled = 1'b0;
  logic [23:0] dst_stalled_beat = '0;

  always @(posedge clk) begin
    if (core_checks_on && dst_stalled) begin
      if (!dst_valid)
        fail("dst_valid dropped before its beat moved");
      else if ({dst_eos, dst_eol, dst_keep, dst_data} != dst_stalled_beat)
        fail($sformatf("dst beat changed while stalled: was %s, now %s", beat_text(dst_stalled_beat),
                       beat_text({dst_eos, dst_eol, dst_keep, dst_data})));
    end
    dst_stalled <= core_checks_on && rst_n && dst_valid && !dst_ready;
    dst_stalled_beat <= {dst_eos, dst_eol, dst_keep, dst_data};
  end

  // AHB slave rules, judged once hresetn has acted
  always @(posedge hclk) begin
    if (ahb_reset_seen) begin
      if (!hreadyout) fail("hreadyout low");
      if (hresp) fail("hresp not OKAY");
    end
    if (!hresetn) ahb_reset_seen <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Pixel driver

  int cdef_gap = 0;
  longint cdef_gate_until = -1;
  bit cdef_moved;
  bit cdef_free;

  always @(posedge clk) begin
    cdef_moved = cdef_valid && cdef_ready;
    if (cdef_moved) begin
      if (cdef_queue.size() == 0) begin
        fail("cdef beat accepted with nothing queued");
      end else begin
        if (first_input_cycle < 0) first_input_cycle = cycle;
        if (cdef_queue[0][21]) begin
          cdef_slice++;
          cdef_beat_in_slice = 0;
        end else begin
          cdef_beat_in_slice++;
        end
        void'(cdef_queue.pop_front());
        cdef_taken++;
      end
      last_progress = cycle;
    end

    if (cdef_moved || !cdef_valid) begin
      cdef_free = !input_hold && cdef_queue.size() > 0 && cdef_taken != cdef_hold_at;

      // parameters ahead: even slices wait for their header, then a while longer
      if (cdef_free && stall_gating && cdef_beat_in_slice == 0 && cdef_slice % 2 == 0) begin
        if (lrp_headers_taken <= cdef_slice) begin
          cdef_free = 1'b0;
          cdef_gate_until = -1;
        end else begin
          if (cdef_gate_until < 0) cdef_gate_until = cycle + longint'($urandom_range(0, 200));
          if (cycle < cdef_gate_until) cdef_free = 1'b0;
        end
      end

      // starvation
      if (cdef_free && stall_mode != 0) begin
        if (cdef_gap > 0) begin
          cdef_gap--;
          cdef_free = 1'b0;
        end else if ($urandom_range(0, 999) < 3) begin
          cdef_gap = $urandom_range(50, 400);
          cdef_free = 1'b0;
        end else if ($urandom_range(0, 99) < 25) begin
          cdef_gap = $urandom_range(0, 3);
          cdef_free = 1'b0;
        end
      end

      if (cdef_free) begin
        cdef_valid <= 1'b1;
        {cdef_eos, cdef_eol, cdef_data} <= cdef_queue[0];
        if (cdef_beat_in_slice == 0) cdef_gate_until = -1;
      end else begin
        cdef_valid <= 1'b0;
      end
    end

    // a core reset abandons the beat on the port
    if (input_hold) cdef_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Parameter driver

  // A COMMIT applies to the frame whose FRAME_FIRST header is accepted at least 10 ns after its
  // write completes, so every frame's header must keep that distance for the comparison to hold.
  // The frame committed at the edge must also come within three clk cycles of it.
  function automatic void check_commit_window(input int frame, input realtime distance);
    if (distance < 10.0)
      fail($sformatf("FRAME_FIRST header of frame %0d accepted %0.2f ns after its COMMIT, under the 10 ns that make the set apply",
                     frame, distance));
    if (frame == edge_commit_frame) begin
      $display("frame %0d: FRAME_FIRST header accepted %0.2f ns after its COMMIT", frame, distance);
      if (distance > 10.0 + 3 * period_ns)
        fail($sformatf("FRAME_FIRST header of frame %0d accepted %0.2f ns after its COMMIT, not within three clk cycles of the 10 ns",
                       frame, distance));
    end
  endfunction

  int lrp_gap = 0;
  longint lrp_gate_until = -1;
  bit lrp_moved;
  bit lrp_free;
  int lrp_frame;

  always @(posedge clk) begin
    lrp_moved = lrp_valid && lrp_ready;
    if (lrp_moved) begin
      if (lrp_queue.size() == 0) begin
        fail("lrp word accepted with nothing queued");
      end else begin
        if (lrp_queue[0][63]) begin
          if (first_header_cycle < 0) first_header_cycle = cycle;
          lrp_headers_taken++;
          if (lrp_queue[0][60]) begin
            if (lrp_frames_taken <= 255) frame_header_time[lrp_frames_taken] = $realtime;
            lrp_frames_taken++;
            if (commit_outstanding) begin
              commit_outstanding = 1'b0;
              take_check_armed = take_check_on;
              take_check_time = $realtime;
              take_check_frame = lrp_frames_taken - 1;
              check_commit_window(lrp_frames_taken - 1, $realtime - commit_write_time);
            end
          end
          lrp_gate_until = -1;
        end
        void'(lrp_queue.pop_front());
        lrp_taken++;
      end
      last_progress = cycle;
    end

    if (lrp_moved || !lrp_valid) begin
      lrp_free = !input_hold && lrp_queue.size() > 0;
      lrp_holding = 1'b0;

      if (lrp_free && lrp_taken == hold_lrp_at) begin
        lrp_free = 1'b0;
        lrp_holding = 1'b1;
      end

      // a frame's first header waits for that frame's COMMIT, and 10 ns more
      if (lrp_free && lrp_queue[0][63] && lrp_queue[0][60]) begin
        lrp_frame = lrp_frames_taken;
        if (lrp_frame >= frames_released || lrp_frame > 255)
          lrp_free = 1'b0;
        else if ($realtime < release_after[lrp_frame])
          lrp_free = 1'b0;
      end

      // parameters behind: odd slices wait until their pixels have started
      if (lrp_free && stall_gating && lrp_queue[0][63] && lrp_headers_taken % 2 == 1) begin
        if (cdef_slice < lrp_headers_taken || (cdef_slice == lrp_headers_taken && cdef_beat_in_slice == 0)) begin
          lrp_free = 1'b0;
          lrp_gate_until = -1;
        end else begin
          if (lrp_gate_until < 0) lrp_gate_until = cycle + longint'($urandom_range(0, 200));
          if (cycle < lrp_gate_until) lrp_free = 1'b0;
        end
      end

      if (lrp_free && stall_mode != 0) begin
        if (lrp_gap > 0) begin
          lrp_gap--;
          lrp_free = 1'b0;
        end else if ($urandom_range(0, 999) < 3) begin
          lrp_gap = $urandom_range(50, 400);
          lrp_free = 1'b0;
        end else if ($urandom_range(0, 99) < 25) begin
          lrp_gap = $urandom_range(0, 3);
          lrp_free = 1'b0;
        end
      end

      if (lrp_free) begin
        lrp_valid <= 1'b1;
        lrp_data <= lrp_queue[0];
      end else begin
        lrp_valid <= 1'b0;
      end
    end

    if (input_hold) lrp_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Output sink: every beat against dst.hex

  int          dst_stall = 0;
  logic [23:0] expected_beat;
  logic [23:0] got_beat;
  logic [15:0] beat_mark;

  always @(posedge clk) begin
    if (core_checks_on && dst_valid && dst_ready) begin
      got_beat = {dst_eos, dst_eol, dst_keep, dst_data};

      // The malformed stripe may end anywhere. A beat that breaks its prefix and equals the next
      // stripe's first beat starts that stripe.
      if (fault_next_beat > 0 && sink_index < fault_next_beat && got_beat != dst_mem[sink_index]
          && got_beat == dst_mem[fault_next_beat]) begin
        if (sink_index < fault_first_beat)
          fail($sformatf("the stripes before the malformed one stopped after beat %0d of %0d, and the next stripe began",
                         sink_index - 1, fault_first_beat - 1));
        else
          $display("%0d of the malformed stripe's %0d beats came out", sink_index - fault_first_beat,
                   fault_next_beat - fault_first_beat);
        sink_index = fault_next_beat;
        sink_slice = fault_next_pass;
        sink_row = 0;
        sink_column = 0;
        sink_phase = "stripes after the malformed one";
        fault_next_beat = 0;
      end

      if (sink_index > dst_count) begin
        fail($sformatf("dst beat beyond the %0d expected: %s", dst_count, beat_text(got_beat)));
      end else begin
        expected_beat = dst_mem[sink_index];
        beat_mark = marks_mem[sink_slice + 1];
        if (got_beat != expected_beat) begin
          mismatches++;
          if (sink_slice < MARKS_DEPTH) begin
            if (pass_mismatches[sink_slice] == 0) pass_first_wrong[sink_slice] = sink_index;
            pass_mismatches[sink_slice]++;
          end
          if (mismatches <= REPORT_LIMIT)
            $display("MISMATCH dst beat %0d (%s, frame %0d, %s %0d, row %0d, column +%0d): got %s, expected %s",
                     sink_index, sink_phase, beat_mark[15:8], beat_mark[1] ? string'("tail pass, output pass") : string'("output pass"),
                     sink_slice, sink_row, sink_column, beat_text(got_beat), beat_text(expected_beat));
        end
        if (expected_beat[23]) begin
          eos_cycle[sink_slice] = cycle;
          sink_slice++;
          sink_row = 0;
          sink_column = 0;
        end else if (expected_beat[22]) begin
          sink_row++;
          sink_column = 0;
        end else begin
          sink_column += LANES;
        end
        sink_index++;
        if (fault_next_beat > fault_first_beat && sink_index == fault_next_beat) begin
          $display("all %0d beats of the malformed stripe came out", fault_next_beat - fault_first_beat);
          fault_next_beat = 0;
        end
      end
      last_progress = cycle;
      last_dst_cycle = cycle;
    end

    // backpressure
    if (dst_hold) begin
      dst_ready <= 1'b0;
    end else if (ready_high > 0) begin
      dst_ready <= ready_phase < ready_high;
      ready_phase = ready_phase + 1 < ready_high + ready_low ? ready_phase + 1 : 0;
    end else if (stall_mode == 0 && !ready_random) begin
      dst_ready <= 1'b1;
    end else if (dst_stall > 0) begin
      dst_stall--;
      dst_ready <= 1'b0;
    end else if ($urandom_range(0, 999) < 4) begin
      dst_stall = $urandom_range(20, 300);
      dst_ready <= 1'b0;
    end else begin
      dst_ready <= $urandom_range(0, 99) < 65;
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog

  always @(posedge clk) begin
    if (watchdog_on && cycle - last_progress > WATCHDOG_CYCLES) begin
      watchdog_on = 1'b0;
      abort_run($sformatf("watchdog: no beat moved for %0d cycles in the %s; dst %0d of %0d beats, cdef %0d taken with %0d queued, lrp %0d taken with %0d queued, %0d frame header(s) taken of %0d released",
                          WATCHDOG_CYCLES, sink_phase, sink_index - 1, dst_count, cdef_taken, cdef_queue.size(),
                          lrp_taken, lrp_queue.size(), lrp_frames_taken, frames_released));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  // Responses are sampled by a process on the edge itself. A task that resumes after
  // @(posedge hclk) can see the slave's next values, so the tasks wait for this event.
  logic        sampled_hreadyout = 1'b1;
  logic        sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = '0;
  event        hclk_sampled;
  bit          ahb_owned = 1'b0;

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

  // One single transfer. Unless the caller has just seen an hclk edge, we wait for one
  // first, because a drive from a delay that ends on an edge would race the slave.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit aligned, output logic [31:0] read_data);
    while (ahb_owned || take_poll_waiting) begin
      @(hclk_sampled);
      aligned = 1'b1;
    end
    ahb_owned = 1'b1;
    if (!aligned) @(hclk_sampled);
    if (stall_mode != 0) begin
      hburst <= 3'($urandom_range(0, 7));
      hprot <= 4'($urandom_range(0, 15));
    end
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    wait_hready();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'h0;
    wait_hready();
    read_data = sampled_hrdata;
    if (sampled_hresp) fail($sformatf("ERROR response to the %s of 0x%03x", write ? "write" : "read", address));
    if (!write && address == STATUS_ADDR && size == 3'd2 && read_data[2]) core_reset_read = 1'b1;
    if (write && address == COMMIT_ADDR && size == 3'd2 && data[0]) begin
      commit_outstanding = 1'b1;
      commit_write_time = $realtime;
    end
    ahb_owned = 1'b0;
  endtask

  // A write whose data phase carries the address phase of a read of the same register,
  // so the read must see the new value.
  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data);
    @(hclk_sampled);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    wait_hready();
    hwrite <= 1'b0;
    hwdata <= data;
    wait_hready();
    if (sampled_hresp) fail($sformatf("ERROR response to the write of 0x%03x", address));
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= 32'h0;
    wait_hready();
    read_data = sampled_hrdata;
    if (sampled_hresp) fail($sformatf("ERROR response to the read of 0x%03x", address));
  endtask

  // STATUS read back to back, one data phase every hclk cycle, ahead of every other transfer,
  // until PENDING reads 0 or the poll times out. Returns the time of the first read of 0.
  task automatic poll_pending_clear(input realtime header_time, output bit cleared, output realtime cleared_after);
    bit aligned;
    aligned = 1'b0;
    take_poll_waiting = 1'b1;
    while (ahb_owned) begin
      @(hclk_sampled);
      aligned = 1'b1;
    end
    ahb_owned = 1'b1;
    take_poll_waiting = 1'b0;
    if (!aligned) @(hclk_sampled);
    cleared = 1'b0;
    cleared_after = 0.0;
    hsel <= 1'b1;
    haddr <= STATUS_ADDR;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    wait_hready();
    while (!cleared && $realtime - header_time < TAKE_POLL_NS) begin
      wait_hready();
      if (sampled_hresp) fail("ERROR response to a read of STATUS");
      if (sampled_hrdata[2]) core_reset_read = 1'b1;
      if (!sampled_hrdata[0]) begin
        cleared = 1'b1;
        cleared_after = $realtime - header_time;
      end
    end

    // data phase of the last address phase
    hsel <= 1'b0;
    htrans <= 2'b00;
    wait_hready();
    ahb_owned = 1'b0;
  endtask

  // The core takes a pending set when it accepts a FRAME_FIRST header, and PENDING clears within
  // 25 ns of the take. A read returns STATUS as it stood during its data phase, so PENDING must
  // read 0 by the first hclk edge more than 25 ns after the header. A late clear is timed up to
  // 50 us, so that the failure says how late it was.
  initial begin
    realtime header_time;
    realtime cleared_after;
    int frame;
    bit cleared;
    forever begin
      wait (take_check_armed);
      take_check_armed = 1'b0;
      header_time = take_check_time;
      frame = take_check_frame;
      poll_pending_clear(header_time, cleared, cleared_after);
      if (commit_write_time > header_time) begin
        fail($sformatf("a COMMIT was written while the take of %s frame %0d was timed", test_name, frame));
      end else if (!cleared) begin
        fail($sformatf("STATUS.PENDING still set %0.0f ns after the FRAME_FIRST header of %s frame %0d took a set",
                       TAKE_POLL_NS, test_name, frame));
      end else begin
        $display("take check: %s frame %0d, STATUS.PENDING read 0 %0.1f ns after its FRAME_FIRST header",
                 test_name, frame, cleared_after);
        if (cleared_after > TAKE_LIMIT_NS + HCLK_PERIOD_NS)
          fail($sformatf("STATUS.PENDING read 0 only %0.1f ns after the FRAME_FIRST header of %s frame %0d took a set, against %0.0f ns",
                         cleared_after, test_name, frame, TAKE_LIMIT_NS));
      end
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: read 0x%08x from 0x%03x, expected 0x%08x under mask 0x%08x",
                     what, data, address, value, mask));
  endtask

  logic [31:0] pattern_list [2] = '{32'hAAAA_AAAA, 32'h5555_5555};

  // Every staging field reads back what was written, with zeros outside it. The registers
  // are left at zero, their reset value, before the case programs them.
  task automatic check_staging_registers();
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] pattern;
    logic [31:0] plane_masks [15];
    plane_masks = '{32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h7FFF, 32'h7FFF, 32'hF, 32'h7F7F, 32'h7,
                    32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF};
    foreach (pattern_list[p]) begin
      pattern = pattern_list[p];
      ahb_write(FORMAT_ADDR, pattern);
      for (int bank = 0; bank < 2; bank++)
        for (int i = 0; i < 15; i++)
          ahb_write((bank == 0 ? LUMA_BASE : CHROMA_BASE) + 12'(4 * i), pattern ^ 32'(i << bank));
      ahb_expect(FORMAT_ADDR, 32'hFFFF_FFFF, pattern & 32'h1, "FORMAT read back");
      for (int bank = 0; bank < 2; bank++)
        for (int i = 0; i < 15; i++) begin
          address = (bank == 0 ? LUMA_BASE : CHROMA_BASE) + 12'(4 * i);
          mask = plane_masks[i];
          ahb_expect(address, 32'hFFFF_FFFF, (pattern ^ 32'(i << bank)) & mask,
                     $sformatf("plane register 0x%03x read back", address));
        end
    end
    ahb_write(FORMAT_ADDR, 32'h0);
    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < 15; i++)
        ahb_write((bank == 0 ? LUMA_BASE : CHROMA_BASE) + 12'(4 * i), 32'h0);
  endtask

  // A write whose address phase waits behind three wait states of another slave on the bus,
  // then a read that waits the same way. Neither may act before HREADY rises.
  task automatic ahb_behind_wait_states(input logic [11:0] address, input logic [31:0] data,
                                        input logic [31:0] stale, output logic [31:0] read_data);
    for (int access = 0; access < 2; access++) begin
      @(hclk_sampled);
      other_wait <= 1'b1;
      hsel <= 1'b1;
      haddr <= address;
      htrans <= 2'b10;
      hwrite <= access == 0;
      hsize <= 3'd2;
      hwdata <= stale;
      repeat (3) @(hclk_sampled);
      other_wait <= 1'b0;
      wait_hready();
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      hwdata <= access == 0 ? data : 32'h0;
      wait_hready();
      read_data = sampled_hrdata;
      if (sampled_hresp) fail($sformatf("ERROR response behind wait states at 0x%03x", address));
    end
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    forever begin
      ahb_read(STATUS_ADDR, status);
      if (!status[0]) break;
      #100;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register-write player

  task automatic write_frame_staging(input int frame);
    for (int i = 1; i <= regs_count; i++)
      if (int'(regs_mem[i][51:44]) == frame && regs_mem[i][43:32] != COMMIT_ADDR)
        ahb_write(regs_mem[i][43:32], regs_mem[i][31:0]);
  endtask

  task automatic release_frame(input int frame);
    release_after[frame] = $realtime + 10.0 + period_ns;
    frames_released = frame + 1;
  endtask

  // The set is committed only when no commit is pending, and checked not rejected.
  task automatic commit_frame(input int frame);
    logic [31:0] irq_status;
    wait_not_pending();
    ahb_write(COMMIT_ADDR, 32'h1);
    release_frame(frame);
    ahb_read(IRQ_STATUS_ADDR, irq_status);
    if (irq_status[REJECTED_BIT])
      fail($sformatf("COMMIT of frame %0d rejected although STATUS.PENDING was clear", frame));
  endtask

  task automatic play_frames(input int first_frame);
    for (int frame = first_frame; frame < frame_count; frame++) begin
      write_frame_staging(frame);
      commit_frame(frame);
    end
  endtask

  function automatic logic [31:0] frame_register(input int frame, input logic [11:0] address);
    logic [31:0] value = 32'h0;
    for (int i = 1; i <= regs_count; i++)
      if (int'(regs_mem[i][51:44]) == frame && regs_mem[i][43:32] == address)
        value = regs_mem[i][31:0];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream restart and completion

  // Called between clk edges with both drivers idle or held.
  task automatic restart_streams();
    cdef_queue.delete();
    lrp_queue.delete();
    for (int i = 1; i <= cdef_count; i++) cdef_queue.push_back(cdef_mem[i]);
    for (int i = 1; i <= lrp_count; i++) lrp_queue.push_back(lrp_mem[i]);
    cdef_taken = 0;
    cdef_slice = 0;
    cdef_beat_in_slice = 0;
    cdef_gate_until = -1;
    lrp_taken = 0;
    lrp_headers_taken = 0;
    lrp_frames_taken = 0;
    lrp_gate_until = -1;
    first_input_cycle = -1;
    first_header_cycle = -1;
    sink_index = 1;
    sink_slice = 0;
    sink_row = 0;
    sink_column = 0;
    ready_phase = 0;
    last_progress = cycle;
  endtask

  // Cycles from the first word or beat taken to the last output beat, and the longest
  // intervals between the ends of consecutive output passes
  task automatic report_case_cycles(input string phase);
    longint start;
    longint interval;
    longint slice_longest = 0;
    longint tail_longest = 0;
    start = first_input_cycle;
    if (first_header_cycle >= 0 && (start < 0 || first_header_cycle < start)) start = first_header_cycle;
    if (start < 0 || marks_count == 0) return;
    for (int m = 1; m < marks_count && m < MARKS_DEPTH; m++) begin
      interval = eos_cycle[m] - eos_cycle[m - 1];
      if (marks_mem[m + 1][1]) begin
        if (interval > tail_longest) tail_longest = interval;
      end else if (interval > slice_longest) begin
        slice_longest = interval;
      end
    end
    $display("%s: %0d output passes in %0d clk cycles, slice ends at most %0d cycles apart, tail pass ends at most %0d",
             phase, marks_count, eos_cycle[marks_count - 1] - start, slice_longest, tail_longest);
  endtask

  task automatic wait_case_done(input string phase);
    while (sink_index <= dst_count || cdef_queue.size() > 0 || lrp_queue.size() > 0)
      @(negedge clk);
    repeat (400) @(negedge clk);
    report_case_cycles(phase);
    if (mismatches > 0)
      $display("%s: %0d beat mismatch(es) so far", phase, mismatches);
  endtask

  task automatic wait_quiet(input int cycles);
    longint start;
    start = last_progress;
    forever begin
      repeat (cycles) @(negedge clk);
      if (last_progress == start) break;
      start = last_progress;
    end
  endtask

  // Slices and tail passes in one pass of the case.
  function automatic int case_slices();
    int count = 0;
    for (int m = 1; m <= marks_count; m++) if (!marks_mem[m][1]) count++;
    return count;
  endfunction

  function automatic int case_tails();
    return marks_count - case_slices();
  endfunction

  // BUSY read halfway through the third output pass, long after its status transfer
  task automatic check_busy_in_slice();
    int middle;
    logic [31:0] status;
    if (marks_count < 3) return;
    middle = (eos_beat[1] + eos_beat[2]) / 2;
    if (sink_index > middle) return;
    while (sink_index < middle) @(negedge clk);
    ahb_read(STATUS_ADDR, status);
    if (!status[1]) fail($sformatf("STATUS.BUSY clear at output beat %0d, in the middle of a slice", middle));
  endtask

  task automatic final_checks(input int passes, input bit check_slice_count);
    logic [31:0] data;
    int slices;
    int tails;
    wait_quiet(500);
    #1000;
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after a clean stream");
    if (irq) fail("irq high after a clean stream");
    ahb_expect(STATUS_ADDR, 32'h2, 32'h0, "STATUS.BUSY with the core idle");
    if (check_slice_count) begin
      slices = passes * case_slices();
      tails = passes * case_tails();
      ahb_read(SLICE_COUNT_ADDR, data);
      data[15:0] = data[15:0] - slice_count_base;
      if (data[15:0] != 16'(slices) && data[15:0] != 16'(slices + tails))
        fail($sformatf("SLICE_COUNT %0d since the case began, expected %0d slices (or %0d with tail passes)",
                       data[15:0], slices, slices + tails));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    int top_frame;
    int ff_headers;
    base = {"tests/cases/", test_name, "/"};
    foreach (regs_mem[i]) regs_mem[i] = '0;
    foreach (marks_mem[i]) marks_mem[i] = '0;
    if (!file_exists({base, "regs.hex"}) || !file_exists({base, "lrp.hex"}) || !file_exists({base, "cdef.hex"}) ||
        !file_exists({base, "dst.hex"}) || !file_exists({base, "marks.hex"}))
      abort_run({"case files missing under ", base});
    $readmemh({base, "regs.hex"}, regs_mem);
    $readmemh({base, "lrp.hex"}, lrp_mem);
    $readmemh({base, "cdef.hex"}, cdef_mem);
    $readmemh({base, "dst.hex"}, dst_mem);
    $readmemh({base, "marks.hex"}, marks_mem);
    regs_count = int'(regs_mem[0]);
    lrp_count = int'(lrp_mem[0]);
    cdef_count = int'(cdef_mem[0]);
    dst_count = int'(dst_mem[0]);
    marks_count = int'(marks_mem[0]);
    if (regs_count >= REGS_DEPTH || lrp_count >= LRP_DEPTH || cdef_count >= CDEF_DEPTH ||
        dst_count >= DST_DEPTH || marks_count >= MARKS_DEPTH)
      abort_run({"case too large for the bench's arrays: ", base});
    if (regs_count == 0 || lrp_count == 0 || cdef_count == 0 || dst_count == 0)
      abort_run({"empty case file under ", base});

    top_frame = 0;
    for (int i = 1; i <= regs_count; i++)
      if (int'(regs_mem[i][51:44]) > top_frame) top_frame = int'(regs_mem[i][51:44]);
    frame_count = top_frame + 1;
    ff_headers = 0;
    for (int i = 1; i <= lrp_count; i++)
      if (lrp_mem[i][63] && lrp_mem[i][60]) ff_headers++;
    if (ff_headers != frame_count)
      abort_run($sformatf("%0d FRAME_FIRST headers for %0d committed frames", ff_headers, frame_count));

    find_pass_ends();
    $display("case %s: %0d register writes in %0d frame(s), %0d parameter words, %0d pixel beats, %0d output beats in %0d passes",
             test_name, regs_count, frame_count, lrp_count, cdef_count, dst_count, marks_count);
  endtask

  task automatic find_pass_ends();
    int eos_count = 0;
    for (int i = 1; i <= dst_count; i++)
      if (dst_mem[i][23]) begin
        if (eos_count < MARKS_DEPTH) eos_beat[eos_count] = i;
        eos_count++;
      end
    if (eos_count != marks_count)
      abort_run($sformatf("dst.hex has %0d slice ends, marks.hex %0d", eos_count, marks_count));
  endtask

  // Stripes first to last of a single-frame case, counted in stream order, as a case of their
  // own. The first header kept gets FRAME_FIRST.
  task automatic keep_stripes(input int first, input int last);
    int slice_stripe [$];
    int pass_stripe [$];
    int stripe;
    int slice;
    int pass;
    int kept;

    if (frame_count != 1) abort_run("+stripes needs a single-frame case");
    stripe = -1;
    for (int i = 1; i <= lrp_count; i++)
      if (lrp_mem[i][63]) begin
        if (lrp_mem[i][59]) stripe++;
        slice_stripe.push_back(stripe);
        pass_stripe.push_back(stripe);
        if (lrp_mem[i][58]) pass_stripe.push_back(stripe);
      end
    if (first < 0 || last < first || last > stripe)
      abort_run($sformatf("+stripes=%0d-%0d, but the case has stripes 0 to %0d", first, last, stripe));

    // parameter words
    kept = 0;
    slice = -1;
    for (int i = 1; i <= lrp_count; i++) begin
      if (lrp_mem[i][63]) slice++;
      if (slice_stripe[slice] >= first && slice_stripe[slice] <= last) begin
        kept++;
        lrp_mem[kept] = lrp_mem[i];
        if (lrp_mem[kept][63]) lrp_mem[kept][60] = kept == 1;
      end
    end
    lrp_count = kept;

    // pixel beats
    kept = 0;
    slice = 0;
    for (int i = 1; i <= cdef_count; i++) begin
      if (slice_stripe[slice] >= first && slice_stripe[slice] <= last) begin
        kept++;
        cdef_mem[kept] = cdef_mem[i];
      end
      if (cdef_mem[i][21]) slice++;
    end
    cdef_count = kept;

    // output beats and pass marks
    kept = 0;
    pass = 0;
    for (int i = 1; i <= dst_count; i++) begin
      if (pass_stripe[pass] >= first && pass_stripe[pass] <= last) begin
        kept++;
        dst_mem[kept] = dst_mem[i];
      end
      if (dst_mem[i][23]) pass++;
    end
    dst_count = kept;
    kept = 0;
    for (int m = 0; m < marks_count; m++)
      if (pass_stripe[m] >= first && pass_stripe[m] <= last) begin
        kept++;
        marks_mem[kept] = marks_mem[m + 1];
      end
    marks_count = kept;

    find_pass_ends();
    $display("stripes %0d to %0d alone: %0d parameter words, %0d pixel beats, %0d output beats in %0d passes",
             first, last, lrp_count, cdef_count, dst_count, marks_count);
  endtask

  // ---------------------------------------------------------------------------
  // Throughput figures

  longint slice_cycles = 0;
  longint tail_cycles = 0;
  longint first_cycles = 0;

  task automatic measure_figures();
    longint interval;
    longint start;
    for (int m = 1; m < marks_count; m++) begin
      interval = eos_cycle[m] - eos_cycle[m - 1];
      if (marks_mem[m + 1][0] && interval > slice_cycles) slice_cycles = interval;
      if (marks_mem[m + 1][1] && interval > tail_cycles) tail_cycles = interval;
      if (marks_mem[m + 1][1:0] == 2'b00 && marks_mem[m][1] && interval > first_cycles) first_cycles = interval;
    end
    // the run's first slice, from the later of its first pixel and its header
    start = first_input_cycle > first_header_cycle ? first_input_cycle : first_header_cycle;
    if (eos_cycle[0] - start > first_cycles) first_cycles = eos_cycle[0] - start;
  endtask

  // 4K120 4:2:0 frame: a luma plane of 3840 x 2160 in stripes of 64 rows offset by 8, and two
  // chroma planes of 1920 x 1080 in stripes of 32 rows offset by 4. Every stripe is charged as
  // a full one, its first slice with the measured fill beyond a slice, and a chroma pass with
  // 37 of the 69 row passes of a luma one.
  function automatic longint frame_cycles(input longint slice, input longint first, input longint tail,
                                          input longint ratio);
    longint luma_stripes = (2160 + 8 + 63) / 64;
    longint chroma_stripes = (1080 + 4 + 31) / 32;
    longint luma_slices = (3840 / ratio) / 64;
    longint chroma_slices = (1920 / ratio) / 64;
    longint fill = first > slice ? first - slice : 0;
    longint chroma_slice = (slice * 37 + 68) / 69;
    longint chroma_tail = (tail * 37 + 68) / 69;
    longint luma = luma_stripes * (luma_slices * slice + fill + tail);
    longint chroma = 2 * chroma_stripes * (chroma_slices * chroma_slice + fill + chroma_tail);
    return luma + chroma;
  endfunction

  task automatic report_figures(input int ratio);
    longint frame;
    string suffix;
    measure_figures();
    suffix = ratio == 2 ? "" : "_1to1";
    if (slice_cycles == 0) fail("no full slice inside a stripe to measure");
    if (tail_cycles == 0) fail("no tail pass to measure");
    $display("FIGURE slice_cycles%s %0d", suffix, slice_cycles);
    $display("FIGURE tail_cycles%s %0d", suffix, tail_cycles);
    $display("FIGURE first_slice_cycles%s %0d", suffix, first_cycles);
    frame = frame_cycles(slice_cycles, first_cycles, tail_cycles, ratio);
    $display("FIGURE frame_cycles_%0dto1 %0d", ratio, frame);
    if (ratio == 2 && slice_cycles > 4900)
      $display("slice_cycles %0d is above the 4,900-cycle goal", slice_cycles);
    if (frame > FRAME_BUDGET)
      fail($sformatf("4K120 4:2:0 frame at %0d:1 takes %0d cycles, above %0d", ratio, frame, FRAME_BUDGET));
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic

  task automatic core_reset_and_replay();
    @(negedge clk);
    input_hold = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    restart_streams();

    // present both streams from inside the reset so that the first cycles after it are tried
    input_hold = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // STATUS polled from just before rst_n until 500 ns after it: CORE_RESET must read 1 at
  // least once, in these reads or the take check's, because the status transfers go on through
  // the core reset.
  task automatic watch_core_reset(output bit seen);
    logic [31:0] status;
    realtime stop_time;
    core_reset_read = 1'b0;
    stop_time = $realtime + 500.0;
    while ($realtime < stop_time) ahb_read(STATUS_ADDR, status);
    seen = core_reset_read;
  endtask

  task automatic core_reset_checked();
    bit seen;
    fork
      core_reset_and_replay();
      watch_core_reset(seen);
    join
    if (!seen) fail("STATUS.CORE_RESET never read 1 in the 500 ns after rst_n");
    ahb_expect(STATUS_ADDR, 32'h4, 32'h0, "STATUS.CORE_RESET 500 ns after rst_n");
  endtask

  // The first reset keeps the set in use; the second comes with a COMMIT of the same set
  // pending, which the replay's first header must take.
  task automatic run_core_reset();
    int trigger;
    if (frame_count != 1) abort_run("the rst_n run needs a single-frame case");
    write_frame_staging(0);
    commit_frame(0);
    trigger = dst_count / 3 > 2 ? dst_count / 3 : 2;
    while (sink_index <= trigger) @(negedge clk);
    $display("rst_n asserted after %0d output beats, no COMMIT pending", sink_index - 1);
    core_reset_checked();
    sink_phase = "first replay after rst_n";

    while (lrp_frames_taken < 1) @(negedge clk);
    wait_not_pending();
    write_frame_staging(0);
    ahb_write(COMMIT_ADDR, 32'h1);
    ahb_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.PENDING after a COMMIT in mid-frame");
    while (sink_index <= trigger) @(negedge clk);
    $display("rst_n asserted after %0d output beats, COMMIT pending", sink_index - 1);
    core_reset_checked();
    sink_phase = "second replay after rst_n";
    wait_case_done("replay after rst_n");
    ahb_expect(STATUS_ADDR, 32'h1, 32'h0, "STATUS.PENDING once the replay's first header has taken the set");
    final_checks(1, 1'b1);
  endtask

  task automatic run_ahb_reset();
    int trigger;
    logic [31:0] data;
    if (frame_count != 1) abort_run("the hresetn run needs a single-frame case");
    write_frame_staging(0);
    commit_frame(0);

    // a different set, pending while frame 0 streams on
    wait_not_pending();
    write_frame_staging(0);
    ahb_write(LUMA_BASE + INIT_POS_OFFSET, frame_register(0, LUMA_BASE + INIT_POS_OFFSET) ^ 32'h155);
    ahb_write(CHROMA_BASE + INIT_POS_OFFSET, frame_register(0, CHROMA_BASE + INIT_POS_OFFSET) ^ 32'h155);
    ahb_write(COMMIT_ADDR, 32'h1);
    ahb_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.PENDING after a COMMIT with no frame header to take it");
    ahb_write(COMMIT_ADDR, 32'h1);
    ahb_expect(IRQ_STATUS_ADDR, 32'h1 << REJECTED_BIT, 32'h1 << REJECTED_BIT, "IRQ_STATUS.REJECTED after a second COMMIT");
    ahb_write(IRQ_ENABLE_ADDR, 32'hF);
    ahb_write(FORMAT_ADDR, frame_register(0, FORMAT_ADDR) ^ 32'h1);
    repeat (2) @(hclk_sampled);
    if (!irq) fail("irq low with IRQ_STATUS.REJECTED set and enabled");

    trigger = dst_count / 3 > 2 ? dst_count / 3 : 2;
    while (sink_index <= trigger) @(hclk_sampled);
    ahb_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.PENDING before hresetn");

    // hresetn alone, then a write in the first cycle after it
    $display("hresetn asserted after %0d output beats", sink_index - 1);
    if (sink_index > dst_count) fail("the frame ended before hresetn, so it was not applied in mid-traffic");
    @(hclk_sampled);
    hresetn <= 1'b0;
    commit_outstanding = 1'b0;
    repeat (4) @(hclk_sampled);
    hresetn <= 1'b1;
    ahb_transfer(1'b1, IRQ_ENABLE_ADDR, 32'h5, 3'd2, 1'b1, data);
    ahb_expect(IRQ_ENABLE_ADDR, 32'hF, 32'h5, "IRQ_ENABLE written in the first cycle after hresetn");
    ahb_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after hresetn");
    ahb_expect(FORMAT_ADDR, 32'h1, 32'h0, "FORMAT after hresetn");
    if (irq) fail("irq high after hresetn");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);

    // the core finishes the frame with the set it holds
    wait_case_done("frame across hresetn");

    // program again and run the case as the next frame
    write_frame_staging(0);
    @(negedge clk);
    restart_streams();
    sink_phase = "next frame after hresetn";
    frames_released = 0;
    input_hold = 1'b0;
    commit_frame(0);
    wait_case_done("frame after hresetn");
    final_checks(2, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // COMMIT around slice boundaries

  task automatic run_commit();
    int first_header;
    int second_header;
    int words;
    int frame_one_slice;
    int middle_beat;
    logic [31:0] saved;
    logic [31:0] status;

    if (frame_count < 3) abort_run("the commit case needs three frames");

    // second header of frame 0, counted in words taken
    first_header = -1;
    second_header = -1;
    words = 0;
    for (int i = 1; i <= lrp_count; i++) begin
      if (lrp_mem[i][63]) begin
        if (first_header < 0) first_header = words;
        else if (second_header < 0 && !lrp_mem[i][60]) second_header = words;
      end
      words++;
    end
    if (second_header < 0) abort_run("frame 0 of the commit case has a single slice");

    // middle of frame 1's first slice
    frame_one_slice = -1;
    for (int m = 1; m <= marks_count; m++)
      if (frame_one_slice < 0 && marks_mem[m][15:8] == 8'd1) frame_one_slice = m - 1;
    if (frame_one_slice < 1) abort_run("no output slice of frame 1 in marks.hex");
    middle_beat = (eos_beat[frame_one_slice - 1] + eos_beat[frame_one_slice]) / 2;

    ahb_write(IRQ_ENABLE_ADDR, 32'h1 << REJECTED_BIT);
    hold_lrp_at = second_header;
    write_frame_staging(0);
    commit_frame(0);

    // frame 1 committed just before the header of frame 0's second slice
    wait_not_pending();
    write_frame_staging(1);
    while (!lrp_holding) @(hclk_sampled);
    ahb_write(COMMIT_ADDR, 32'h1);
    hold_lrp_at = -1;
    $display("frame 1 committed at clk cycle %0d, before the header of frame 0's second slice", cycle);
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after the COMMIT of frame 1");

    // a COMMIT while that one is pending must bounce and leave the set alone
    saved = frame_register(1, LUMA_BASE + INIT_POS_OFFSET);
    ahb_write(LUMA_BASE + INIT_POS_OFFSET, saved ^ 32'h155);
    ahb_write(COMMIT_ADDR, 32'h1);
    ahb_read(STATUS_ADDR, status);
    if (!status[0]) fail("STATUS.PENDING clear after a rejected COMMIT, with frame 1's header held back");
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h1 << REJECTED_BIT, "IRQ_STATUS after a COMMIT while one is pending");
    if (!irq) fail("irq low with IRQ_STATUS.REJECTED set and enabled");
    ahb_write(LUMA_BASE + INIT_POS_OFFSET, saved);
    ahb_write(IRQ_STATUS_ADDR, 32'h1 << REJECTED_BIT);
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after clearing REJECTED");
    repeat (2) @(hclk_sampled);
    if (irq) fail("irq high after IRQ_STATUS was cleared");
    release_frame(1);

    // Frame 2 is committed in the middle of frame 1's first output slice, once its FRAME_FIRST
    // header waits at a ready port, so the header is accepted just past the 10 ns of the interface.
    wait_not_pending();
    write_frame_staging(2);
    while (sink_index < middle_beat || lrp_queue.size() == 0 || !lrp_queue[0][60] || lrp_frames_taken < 2
           || !lrp_ready) @(hclk_sampled);
    edge_commit_frame = 2;
    ahb_write(COMMIT_ADDR, 32'h1);
    release_frame(2);
    $display("frame 2 committed at clk cycle %0d, at output beat %0d", cycle, sink_index);
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after the COMMIT of frame 2");

    wait_case_done("commit");
    final_checks(1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // COMMIT for a frame whose header comes behind another frame's waiting header

  // Frames 1 and 2 are one slice each. Frame 1's header takes its set while frame 0 is in work,
  // and frame 2 is committed as soon as that take has cleared PENDING, so frame 2's header is
  // released while frame 1's still waits for frame 0 to finish. The block may take frame 2's
  // header at once or hold the parameter port until frame 1 starts. Either way its take is timed
  // like every other, and each frame's output shows whether it ran with its own set.
  // With +late_units the case is then played a second time with frame 1's unit words held back
  // until 10 ns after frame 2's COMMIT, so they reach the port while FRAME_FIRST headers are held,
  // and frame 0's last slice's pixels held back until those words are accepted. A block that takes
  // no word at all during the hold never finishes frame 0.
  task automatic run_commit_deferred();
    int frame0_last;

    if (frame_count != 3) abort_run("the commit_deferred case needs three frames");
    frame0_last = frame_last_pass(0);
    if (frame0_last < 1 || frame_last_pass(1) != frame0_last + 2 || frame_last_pass(2) != frame0_last + 4)
      abort_run("frames 1 and 2 of the commit_deferred case must be one slice each");

    commit_deferred_pass(1'b0);
    if (late_units) begin
      wait_quiet(500);
      @(negedge clk);
      restart_streams();
      frames_released = 0;
      foreach (release_after[i]) release_after[i] = 0.0;
      sink_phase = "second pass, frame 1's unit words late";
      commit_deferred_pass(1'b1);
    end
    final_checks(late_units ? 2 : 1, 1'b1);
  endtask

  task automatic commit_deferred_pass(input bit late);
    int frame0_last;
    int frame0_beats;
    int before_last_pass;
    int words_ahead;
    int units_end;
    longint offered;
    realtime released;

    frame0_last = frame_last_pass(0);
    frame0_beats = eos_beat[frame0_last];
    before_last_pass = eos_beat[frame0_last - 1];
    take_check_on = 1'b1;
    edge_commit_frame = -1;

    // frame 1's unit words and frame 0's last pixel slice held back
    units_end = header_word(frame_header(2));
    if (late) begin
      hold_lrp_at = header_word(frame_header(1)) + 1;
      cdef_hold_at = row_beat(frame_header(1) - 1, 0);
    end

    write_frame_staging(0);
    commit_frame(0);
    write_frame_staging(1);
    commit_frame(1);
    write_frame_staging(2);

    // frame 2 committed once frame 1's header has taken its set
    while (lrp_frames_taken < 2) @(negedge clk);
    $display("frame 1: FRAME_FIRST header accepted at clk cycle %0d, with %0d of frame 0's %0d output beats out",
             cycle, sink_index - 1, frame0_beats);
    commit_frame(2);
    $display("frame 2 committed at clk cycle %0d, %0.1f ns after frame 1's FRAME_FIRST header", cycle,
             commit_write_time - frame_header_time[1]);

    // Frame 1's unit words go out 10 ns after the COMMIT, well after the hold has risen. They must
    // be accepted before frame 0's last slice can get its pixels.
    if (late) begin
      while ($realtime < commit_write_time + 10.0) @(negedge clk);
      hold_lrp_at = -1;
      offered = cycle;
      while (lrp_taken < units_end && cycle - offered < 5000) @(negedge clk);
      if (lrp_taken < units_end)
        abort_run($sformatf("frame 1's unit words, offered from clk cycle %0d with frame 2's COMMIT pending, not accepted in 5,000 cycles, and frame 0's last slice waits for them",
                            offered));
      $display("frame 1: %0d unit word(s) offered from clk cycle %0d, %0.1f ns after frame 2's COMMIT, all accepted by cycle %0d, with %0d of frame 0's %0d output beats out",
               units_end - header_word(frame_header(1)) - 1, offered, $realtime - commit_write_time, cycle,
               sink_index - 1, frame0_beats);
      cdef_hold_at = -1;
    end

    // frame 2's header released while frame 1's waits behind frame 0 in work
    while ($realtime < release_after[2] && lrp_frames_taken < 3) @(negedge clk);
    released = $realtime;
    words_ahead = 0;
    while (words_ahead < lrp_queue.size() && !(lrp_queue[words_ahead][63] && lrp_queue[words_ahead][60])) words_ahead++;
    if (lrp_frames_taken != 2 || sink_index > before_last_pass)
      fail($sformatf("frame 2's FRAME_FIRST header was released with %0d frame header(s) taken and %0d of frame 0's %0d output beats out, so frame 1's header was not left waiting behind frame 0",
                     lrp_frames_taken, sink_index - 1, frame0_beats));
    $display("frame 2: FRAME_FIRST header released at clk cycle %0d with its COMMIT pending, %0d word(s) of frame 1 ahead of it, frame 1's header waiting and %0d of frame 0's %0d output beats out",
             cycle, words_ahead, sink_index - 1, frame0_beats);

    while (lrp_frames_taken < 3) @(negedge clk);
    if (sink_index <= before_last_pass)
      $display("frame 2: FRAME_FIRST header accepted %0.1f ns after its release, while frame 1's still waits: two FRAME_FIRST headers wait, and the second, accepted with a COMMIT pending, takes that set",
               frame_header_time[2] - released);
    else
      $display("frame 2: parameter port held, FRAME_FIRST header accepted %0.1f ns after its release, with %0d of frame 0's %0d output beats out",
               frame_header_time[2] - released, sink_index - 1, frame0_beats);

    wait_case_done(late ? "commit_deferred, unit words late" : "commit_deferred");
  endtask

  // ---------------------------------------------------------------------------
  // Pauses that let the self-guided unit's clock stop

  // Parameter words taken before the header of slice k, counted over the whole case
  function automatic int header_word(input int slice);
    int headers = 0;
    for (int i = 1; i <= lrp_count; i++)
      if (lrp_mem[i][63]) begin
        if (headers == slice) return i - 1;
        headers++;
      end
    return -1;
  endfunction

  // Slice index of frame f's FRAME_FIRST header
  function automatic int frame_header(input int frame);
    int headers = 0;
    int frames = 0;
    for (int i = 1; i <= lrp_count; i++)
      if (lrp_mem[i][63]) begin
        if (lrp_mem[i][60]) begin
          if (frames == frame) return headers;
          frames++;
        end
        headers++;
      end
    return -1;
  endfunction

  // Pixel beats taken before row r of slice k's stream (two rows above, two below, then the stripe)
  function automatic int row_beat(input int slice, input int row);
    int slices = 0;
    int rows = 0;
    for (int i = 1; i <= cdef_count; i++) begin
      if (slices == slice && rows == row) return i - 1;
      if (cdef_mem[i][20]) rows++;
      if (cdef_mem[i][21]) begin
        slices++;
        rows = 0;
      end
    end
    return -1;
  endfunction

  // Output pass that ends frame f
  function automatic int frame_last_pass(input int frame);
    int last = -1;
    for (int m = 1; m <= marks_count; m++)
      if (int'(marks_mem[m][15:8]) == frame) last = m - 1;
    return last;
  endfunction

  task automatic wait_pass_done(input int pass);
    while (sink_slice <= pass) @(negedge clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The frame's set is committed ahead, and its FRAME_FIRST header held until released.
  task automatic commit_held_frame(input int frame);
    logic [31:0] irq_status;
    wait_not_pending();
    write_frame_staging(frame);
    ahb_write(COMMIT_ADDR, 32'h1);
    release_after[frame] = $realtime + 10.0 + period_ns;
    ahb_read(IRQ_STATUS_ADDR, irq_status);
    if (irq_status[REJECTED_BIT])
      fail($sformatf("COMMIT of frame %0d rejected although STATUS.PENDING was clear", frame));
  endtask

  // Frame 0 runs under stalls. It stops its input between the passes of its first slice, idles
  // before and after its second slice, which has no self-guided unit, and stalls its output in
  // the third.
  // Frame 1 idles 4,000 cycles with no header and 3,500 with no pixels between its self-guided
  // slices. The frames are 1,200 and then 300 idle cycles apart and change the bit depth.
  task automatic run_clock_stop();
    int hold_header;
    int middle_beat;
    if (frame_count != 3 || marks_count != 11) abort_run("the clock_stop case needs three frames of 11 output passes");
    frames_released = 0;
    write_frame_staging(0);
    commit_frame(0);
    stall_mode = 1;
    stall_gating = 1'b1;

    // input stopped before stripe row 6 of slice 0
    sink_phase = "frame 0 slice 0, pixels stopped between passes";
    cdef_hold_at = row_beat(0, 10);
    hold_lrp_at = header_word(1);
    while (cdef_taken < cdef_hold_at) @(negedge clk);
    wait_cycles(1500);
    $display("clock stop: pixels of slice 0 resumed at clk cycle %0d, after 1,500 cycles at row 6", cycle);
    cdef_hold_at = -1;

    // idle before the slice without self-guided units
    wait_pass_done(0);
    sink_phase = "frame 0 slice 1, after 300 idle cycles";
    wait_cycles(300);
    hold_lrp_at = header_word(2);

    // idle after it
    wait_pass_done(1);
    sink_phase = "frame 0 slice 2, after 1,500 idle cycles";
    wait_cycles(1500);
    $display("clock stop: header of slice 2 released at clk cycle %0d, 1,500 cycles after slice 1", cycle);
    hold_lrp_at = -1;

    // output stalled in the middle of slice 2
    middle_beat = (eos_beat[1] + eos_beat[2]) / 2;
    while (sink_index < middle_beat) @(negedge clk);
    dst_hold = 1'b1;
    wait_cycles(1500);
    dst_hold = 1'b0;

    // 1,200 idle cycles before frame 1
    sink_phase = "frame 0 tail pass, then 1,200 idle cycles";
    commit_held_frame(1);
    wait_pass_done(frame_last_pass(0));
    stall_mode = 0;
    stall_gating = 1'b0;
    sink_phase = "frame 1 slice 0, then 4,000 cycles without a header";
    hold_header = header_word(4);
    hold_lrp_at = hold_header;
    wait_cycles(1200);
    $display("clock stop: frame 1 released at clk cycle %0d", cycle);
    frames_released = 2;

    // no header for 4,000 cycles between self-guided slices
    wait_pass_done(frame_last_pass(0) + 1);
    cdef_hold_at = row_beat(5, 0);
    sink_phase = "frame 1 slice 1, after 4,000 cycles without a header";
    wait_cycles(4000);
    hold_lrp_at = -1;

    // no pixels for 3,500 cycles between self-guided slices
    wait_pass_done(frame_last_pass(0) + 2);
    sink_phase = "frame 1 slice 2, after 3,500 cycles without pixels";
    wait_cycles(3500);
    cdef_hold_at = -1;

    // 300 idle cycles before frame 2
    wait_pass_done(frame_last_pass(0) + 3);
    sink_phase = "frame 1 tail pass, then 300 idle cycles";
    commit_held_frame(2);
    wait_pass_done(frame_last_pass(1));
    sink_phase = "frame 2, after 300 idle cycles";
    wait_cycles(300);
    frames_released = 3;

    wait_case_done("clock stops");
    final_checks(1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Malformed streams

  int slice0_lrp_end;
  int slice0_cdef_end;
  int slice0_first_eol;

  localparam int CLEAN = 0;
  localparam int NO_EOL = 1;
  localparam int EARLY_EOL = 2;
  localparam int EARLY_EOS = 3;

  // The case's first slice of pixels, clean or with one fault in its first row. An early
  // cdef_eos ends the slice's pixels there, as a short stream would.
  task automatic push_slice0_pixels(input int fault);
    logic [21:0] beat;
    for (int i = 1; i <= slice0_cdef_end; i++) begin
      beat = cdef_mem[i];
      if (fault == NO_EOL && i == slice0_first_eol) beat[20] = 1'b0;
      if (fault == EARLY_EOL && i == slice0_first_eol / 2) beat[20] = 1'b1;
      if (fault == EARLY_EOS && i == slice0_first_eol) beat[21] = 1'b1;
      cdef_queue.push_back(beat);
      if (fault == EARLY_EOS && i == slice0_first_eol) break;
    end
  endtask

  task automatic push_slice0_params(input logic [63:0] header, input logic [63:0] first_unit);
    lrp_queue.push_back(header);
    lrp_queue.push_back(first_unit);
    for (int i = 3; i <= slice0_lrp_end; i++) lrp_queue.push_back(lrp_mem[i]);
  endtask

  task automatic begin_scenario(input string name);
    wait_quiet(2000);
    @(negedge clk);
    cdef_queue.delete();
    lrp_queue.delete();
    sink_index = 1;
    sink_slice = 0;
    sink_row = 0;
    sink_column = 0;
    sink_phase = name;
    last_progress = cycle;
    $display("malformed stream: %s", name);
  endtask

  task automatic wait_streams_taken(input string name);
    int waited;
    waited = 0;
    while ((cdef_queue.size() > 0 || lrp_queue.size() > 0) && waited < 30000) begin
      @(negedge clk);
      waited++;
    end
    if (cdef_queue.size() > 0 || lrp_queue.size() > 0)
      abort_run($sformatf("%s: %0d pixel beat(s) and %0d parameter word(s) never taken", name,
                          cdef_queue.size(), lrp_queue.size()));
  endtask

  task automatic end_scenario(input int bit_index, input string name);
    logic [31:0] irq_status;
    int polls;
    polls = 0;
    forever begin
      ahb_read(IRQ_STATUS_ADDR, irq_status);
      if (irq_status[bit_index] || polls > 600) break;
      polls++;
      #50;
    end
    if (!irq_status[bit_index])
      fail($sformatf("%s: IRQ_STATUS bit %0d never set (IRQ_STATUS 0x%x)", name, bit_index, irq_status));
    else if (irq_status[3:0] != 4'(1 << bit_index))
      fail($sformatf("%s: IRQ_STATUS 0x%x, expected only bit %0d", name, irq_status[3:0], bit_index));
    repeat (2) @(hclk_sampled);
    if (!irq) fail($sformatf("%s: irq low with its IRQ_STATUS bit set and enabled", name));

    // the rest of the stripe must be taken and dropped
    wait_streams_taken(name);
    wait_quiet(2000);
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, {name, ": IRQ_STATUS after clearing"});
    repeat (2) @(hclk_sampled);
    if (irq) fail({name, ": irq high after IRQ_STATUS was cleared"});
  endtask

  task automatic run_errors();
    int headers;
    logic [63:0] unit_word;
    logic [63:0] bad_word;
    logic [63:0] not_first;
    logic [63:0] bad_header;

    slice0_lrp_end = 0;
    headers = 0;
    for (int i = 1; i <= lrp_count && slice0_lrp_end == 0; i++) begin
      if (lrp_mem[i][63]) headers++;
      if (headers == 2) slice0_lrp_end = i - 1;
    end
    if (slice0_lrp_end == 0) slice0_lrp_end = lrp_count;
    if (slice0_lrp_end < 2) abort_run("slice 0 of the case has no unit word");
    unit_word = lrp_mem[2];
    slice0_cdef_end = 0;
    slice0_first_eol = 0;
    for (int i = 1; i <= cdef_count && slice0_cdef_end == 0; i++) begin
      if (cdef_mem[i][20] && slice0_first_eol == 0) slice0_first_eol = i;
      if (cdef_mem[i][21]) slice0_cdef_end = i;
    end
    if (!lrp_mem[1][63] || !lrp_mem[1][59] || lrp_mem[1][58])
      abort_run("the case must open with a STRIPE_FIRST slice that is not STRIPE_LAST");

    write_frame_staging(0);
    commit_frame(0);
    frames_released = 256;
    ahb_write(IRQ_ENABLE_ADDR, 32'hF);
    input_hold = 1'b0;

    // a stripe must start after reset
    not_first = lrp_mem[1];
    not_first[60] = 1'b0;
    not_first[59] = 1'b0;
    begin_scenario("stripe that opens without STRIPE_FIRST");
    push_slice0_params(not_first, unit_word);
    push_slice0_pixels(CLEAN);
    end_scenario(ORDER_BIT, "no STRIPE_FIRST");

    // pixel rows of the wrong length
    begin_scenario("cdef_eol missing on the first row");
    push_slice0_params(lrp_mem[1], unit_word);
    push_slice0_pixels(NO_EOL);
    end_scenario(STREAM_BIT, "missing cdef_eol");
    ahb_expect(STATUS_ADDR, 32'h1, 32'h0, "STATUS.PENDING once frame 0's header was taken");

    begin_scenario("cdef_eol in the middle of the first row");
    push_slice0_params(lrp_mem[1], unit_word);
    push_slice0_pixels(EARLY_EOL);
    end_scenario(STREAM_BIT, "early cdef_eol");

    begin_scenario("cdef_eos at the end of the first row");
    push_slice0_params(lrp_mem[1], unit_word);
    push_slice0_pixels(EARLY_EOS);
    end_scenario(STREAM_BIT, "early cdef_eos");

    // bad parameter words
    begin_scenario("unit word where a header is expected");
    lrp_queue.push_back(unit_word);
    for (int i = 2; i <= slice0_lrp_end; i++) lrp_queue.push_back(lrp_mem[i]);
    push_slice0_pixels(CLEAN);
    end_scenario(PARAM_BIT, "unit word for a header");

    begin_scenario("unit word of TYPE 3");
    bad_word = unit_word;
    bad_word[62:61] = 2'd3;
    push_slice0_params(lrp_mem[1], bad_word);
    push_slice0_pixels(CLEAN);
    end_scenario(PARAM_BIT, "TYPE 3");

    begin_scenario("header of PLANE 3");
    bad_word = lrp_mem[1];
    bad_word[62:61] = 2'd3;
    push_slice0_params(bad_word, unit_word);
    push_slice0_pixels(CLEAN);
    end_scenario(PARAM_BIT, "PLANE 3");

    // during the recovery a slice without STRIPE_FIRST is dropped with no new error
    begin_scenario("slice without STRIPE_FIRST while the stripe is dropped");
    push_slice0_params(not_first, unit_word);
    push_slice0_pixels(CLEAN);
    wait_streams_taken("slice without STRIPE_FIRST while dropping");
    wait_quiet(2000);
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after a slice dropped in recovery");

    begin_scenario("header of another stripe in mid-stripe");
    push_slice0_params(lrp_mem[1], unit_word);
    push_slice0_pixels(CLEAN);
    wait_streams_taken("first slice before the stray header");
    wait_quiet(2000);
    bad_header = lrp_mem[1];
    bad_header[60] = 1'b0;
    bad_header[59] = 1'b0;
    bad_header[55:48] = bad_header[55:48] + 8'd1;
    bad_header[12:0] = bad_header[12:0] + 13'd64;
    push_slice0_params(bad_header, unit_word);
    push_slice0_pixels(CLEAN);
    end_scenario(ORDER_BIT, "header of another stripe");

    // With +error=2 the stripe is aborted while its first pass waits for pixels, so that pass
    // never launches, and every pass of the clean run below follows a pass start without a first
    // event. One beat of the slice is sent first, so its pixel stream has begun.
    if (error_mode == 2) begin
      begin_scenario("header of PLANE 3 while the first pass waits for its pixels");
      push_slice0_params(lrp_mem[1], unit_word);
      cdef_queue.push_back(cdef_mem[1]);
      wait_streams_taken("parameters and first beat of the first slice");
      repeat (300) @(negedge clk);
      bad_word = lrp_mem[1];
      bad_word[62:61] = 2'd3;
      bad_word[60] = 1'b0;
      push_slice0_params(bad_word, unit_word);
      wait_streams_taken("parameters of the PLANE 3 slice");
      repeat (100) @(negedge clk);
      for (int i = 2; i <= slice0_cdef_end; i++) cdef_queue.push_back(cdef_mem[i]);
      push_slice0_pixels(CLEAN);
      end_scenario(PARAM_BIT, "PLANE 3 before the first launch");
    end

    // the whole case, clean
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
    wait_quiet(2000);
    @(negedge clk);
    restart_streams();
    sink_phase = "clean run after the malformed streams";
    $display("clean run after the malformed streams");
    wait_case_done("clean run after errors");
    final_checks(1, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Malformed streams in mid-frame

  // Output pass of header h: every stripe before it adds its tail pass.
  function automatic int header_pass(input int header);
    int headers = 0;
    int stripes = 0;
    for (int i = 1; i <= lrp_count; i++)
      if (lrp_mem[i][63]) begin
        if (lrp_mem[i][59]) stripes++;
        if (headers == header) return header + stripes - 1;
        headers++;
      end
    return -1;
  endfunction

  function automatic int pass_first_beat(input int pass);
    return pass == 0 ? 1 : eos_beat[pass - 1] + 1;
  endfunction

  task automatic wait_dst_quiet(input int cycles);
    while (cycle - last_dst_cycle < cycles) @(negedge clk);
  endtask

  function automatic bit stream_fault_run();
    return bad_header >= 0 || bad_unit >= 0 || stray_unit >= 0 || end_stripe >= 0 || short_row >= 0
           || bad_row >= 0 || early_eos >= 0 || lost_eol >= 0;
  endfunction

  // One fault in slice K of a plain single-frame case, while both streams run on:
  //   +bad_header=K  header K has PLANE 3 (PARAM)
  //   +bad_unit=K    the first unit word of slice K has TYPE 3 (PARAM)
  //   +stray_unit=K  a lone unit word ahead of header K, which has STRIPE_FIRST, and a pixel slice
  //                  shaped like slice K, with other pixels, ahead of slice K's (PARAM)
  //   +end_stripe=K  slice K is the last one sent of its stripe (ORDER)
  //   +short_row=K   the last row of slice K ends after four beats, the fourth with cdef_eos (STREAM)
  //   +bad_row=K     cdef_eol on the 16th beat of slice K's first stripe row (STREAM)
  //   +early_eos=K   cdef_eos on beat +at_beat of slice K instead of its last beat (STREAM)
  //   +lost_eol=K    no cdef_eol on beat +at_beat of slice K (STREAM)
  // The stripes before slice K's stripe must come out whole, that stripe's beats as a prefix of
  // the model's, and every stripe after it exactly. The stray slice of +stray_unit is the
  // malformed stripe there, so slice K's stripe must come out whole. With +after_output the
  // malformed stripe is sent once the stripes before it have returned every beat, and with
  // +after_status the next stripe once IRQ_STATUS has been read; with +stray_unit that holds the
  // pixels from the stray slice on.
  task automatic run_stream_fault();
    int slice;
    int expected_bit;
    int headers;
    int broken_first;
    int next_first;
    int after_cut;
    int first_beat;
    int next_beat;
    int slice_first;
    int slice_last;
    int last_row_first;
    int row_first;
    int row;
    int lrp_held;
    int lrp_next;
    int cdef_held;
    int cdef_next;
    bit left_out;
    logic [63:0] word;
    logic [21:0] beat;
    string what;

    if (frame_count != 1) abort_run("the malformed-stream runs need a single-frame case");
    if (bad_header >= 0) begin
      slice = bad_header;
      expected_bit = PARAM_BIT;
      what = "header of PLANE 3";
    end else if (bad_unit >= 0) begin
      slice = bad_unit;
      expected_bit = PARAM_BIT;
      what = "unit word of TYPE 3";
    end else if (stray_unit >= 0) begin
      slice = stray_unit;
      expected_bit = PARAM_BIT;
      what = "unit word where a header is expected";
    end else if (end_stripe >= 0) begin
      slice = end_stripe;
      expected_bit = ORDER_BIT;
      what = "next stripe's header before STRIPE_LAST";
    end else if (short_row >= 0) begin
      slice = short_row;
      expected_bit = STREAM_BIT;
      what = "last row cut short by cdef_eos";
    end else if (bad_row >= 0) begin
      slice = bad_row;
      expected_bit = STREAM_BIT;
      what = "cdef_eol in the middle of a row";
    end else if (early_eos >= 0) begin
      slice = early_eos;
      expected_bit = STREAM_BIT;
      what = "early cdef_eos";
    end else begin
      slice = lost_eol;
      expected_bit = STREAM_BIT;
      what = "missing cdef_eol";
    end

    // the malformed stripe and the next one, by header
    headers = 0;
    broken_first = -1;
    next_first = -1;
    word = '0;
    for (int i = 1; i <= lrp_count; i++)
      if (lrp_mem[i][63]) begin
        if (headers <= slice && lrp_mem[i][59]) broken_first = headers;
        if (headers > slice && lrp_mem[i][59] && next_first < 0) next_first = headers;
        if (headers == slice) word = lrp_mem[i];
        headers++;
      end
    if (slice >= headers) abort_run($sformatf("the case has no slice %0d", slice));
    if (bad_header >= 0 && word[60]) abort_run("the malformed header must not be the frame's first");
    if (stray_unit >= 0) begin
      if (!word[59]) abort_run("+stray_unit needs a slice with STRIPE_FIRST");
      next_first = slice;
    end
    if (end_stripe >= 0 && (word[58] || next_first < 0))
      abort_run("+end_stripe needs a slice that is not its stripe's last, and a stripe after it");
    after_cut = next_first < 0 ? headers : next_first;
    next_beat = next_first < 0 ? dst_count + 1 : pass_first_beat(header_pass(next_first));
    first_beat = stray_unit >= 0 ? next_beat : pass_first_beat(header_pass(broken_first));

    // slice K's pixel beats
    headers = 0;
    slice_first = 0;
    slice_last = 0;
    last_row_first = 0;
    row_first = 1;
    for (int i = 1; i <= cdef_count; i++) begin
      if (headers == slice) begin
        if (slice_first == 0) slice_first = i;
        if (cdef_mem[i][21]) begin
          slice_last = i;
          last_row_first = row_first;
        end
      end
      if (cdef_mem[i][20]) row_first = i + 1;
      if (cdef_mem[i][21]) headers++;
    end
    if ((early_eos >= 0 || lost_eol >= 0) && (at_beat < 0 || slice_first + at_beat >= slice_last))
      abort_run($sformatf("+at_beat=%0d is not a beat of slice %0d before its last", at_beat, slice));
    if (lost_eol >= 0 && !cdef_mem[slice_first + at_beat][20])
      abort_run($sformatf("beat %0d of slice %0d carries no cdef_eol", at_beat, slice));

    // parameter words
    lrp_queue.delete();
    lrp_held = -1;
    lrp_next = -1;
    headers = -1;
    for (int i = 1; i <= lrp_count; i++) begin
      word = lrp_mem[i];
      if (word[63]) begin
        headers++;
        if (headers == broken_first && after_output) lrp_held = lrp_queue.size();
        if (headers == next_first && after_status && stray_unit < 0) lrp_next = lrp_queue.size();
        if (headers == stray_unit) begin
          if (i == lrp_count || lrp_mem[i + 1][63]) abort_run("+stray_unit needs a slice with unit words");
          lrp_queue.push_back(lrp_mem[i + 1]);
        end
        if (headers == bad_header) word[62:61] = 2'd3;
      end else if (headers == bad_unit && lrp_mem[i - 1][63]) begin
        word[62:61] = 2'd3;
      end
      if (!(end_stripe >= 0 && headers > end_stripe && headers < after_cut)) lrp_queue.push_back(word);
    end

    // pixel beats: two rows above, two below, then the stripe
    cdef_queue.delete();
    cdef_held = -1;
    cdef_next = -1;
    headers = 0;
    row = 0;
    row_first = 1;
    for (int i = 1; i <= cdef_count; i++) begin
      if (i == 1 || cdef_mem[i - 1][21]) begin
        if (headers == broken_first && after_output) cdef_held = cdef_queue.size();
        if (headers == next_first && after_status) cdef_next = cdef_queue.size();
        if (headers == stray_unit)
          for (int j = i; j <= slice_last; j++) begin
            beat = cdef_mem[j];
            beat[19:0] = beat[19:0] ^ {10'h0AA, 10'h0AA};
            cdef_queue.push_back(beat);
          end
      end
      beat = cdef_mem[i];
      left_out = end_stripe >= 0 && headers > end_stripe && headers < after_cut;
      if (headers == slice) begin
        if (bad_row >= 0 && row == 4 && i == row_first + 15) beat[20] = 1'b1;
        if (short_row >= 0 && i == last_row_first + 3) beat[21:20] = 2'b11;
        if (short_row >= 0 && i > last_row_first + 3) left_out = 1'b1;
        if (early_eos >= 0 && i == slice_first + at_beat) beat[21] = 1'b1;
        if (early_eos >= 0 && i == slice_last) beat[21] = 1'b0;
        if (lost_eol >= 0 && i == slice_first + at_beat) beat[20] = 1'b0;
      end
      if (!left_out) cdef_queue.push_back(beat);
      if (cdef_mem[i][20]) begin
        row++;
        row_first = i + 1;
      end
      if (cdef_mem[i][21]) begin
        headers++;
        row = 0;
      end
    end

    hold_lrp_at = after_output ? lrp_held : lrp_next;
    cdef_hold_at = after_output ? cdef_held : cdef_next;
    fault_first_beat = first_beat;
    fault_next_beat = next_first < 0 ? 0 : next_beat;
    fault_next_pass = next_first < 0 ? marks_count : header_pass(next_first);
    sink_phase = "stripes up to the malformed one";
    if (first_beat == next_beat)
      $display("slice %0d: %s; slice %0d's stripe starts at beat %0d", slice, what, slice, next_beat);
    else
      $display("slice %0d: %s; the malformed stripe's beats are %0d to %0d", slice, what, first_beat, next_beat - 1);

    ahb_write(IRQ_ENABLE_ADDR, 32'hF);
    write_frame_staging(0);
    commit_frame(0);

    if (after_output) begin
      while (sink_index < first_beat) @(negedge clk);
      hold_lrp_at = lrp_next;
      cdef_hold_at = cdef_next;
      $display("malformed stripe sent from clk cycle %0d, once the stripes before it have come out", cycle);
    end

    // until the error is seen, or the case runs out without one
    while (!irq && (sink_index <= dst_count || cdef_queue.size() > 0 || lrp_queue.size() > 0)) @(negedge clk);
    if (!irq) abort_run({"irq never rose for the ", what});
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h1 << expected_bit, {"IRQ_STATUS after the ", what});
    if (fault_next_beat > 0) sink_phase = "malformed stripe, its error seen";
    if (after_status) begin
      hold_lrp_at = -1;
      cdef_hold_at = -1;
      $display("next stripe sent from clk cycle %0d, once IRQ_STATUS has been read", cycle);
    end
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    repeat (2) @(hclk_sampled);
    if (irq) fail("irq high after IRQ_STATUS was cleared");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);

    // with no stripe after it, the malformed one ends once dst_ has gone quiet
    if (next_first < 0) begin
      wait_dst_quiet(500);
      if (sink_index < first_beat)
        fail($sformatf("the stripes before the malformed one stopped at beat %0d of %0d", sink_index - 1,
                       first_beat - 1));
      else
        $display("%0d of the malformed stripe's %0d beats came out", sink_index - first_beat,
                 next_beat - first_beat);
      sink_index = next_beat;
      sink_slice = marks_count;
    end
    wait_case_done("malformed stream");
    final_checks(1, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    string value;
    logic [31:0] step;
    logic [31:0] data;
    if ($value$plusargs("test=%s", value)) test_name = value;
    if ($value$plusargs("reset=%s", value)) reset_mode = value;
    if ($value$plusargs("then=%s", value)) then_name = value;
    if ($test$plusargs("take_check")) take_check_on = 1'b1;
    if ($test$plusargs("late_units")) late_units = 1'b1;
    void'($value$plusargs("stall=%d", stall_mode));
    void'($value$plusargs("error=%d", error_mode));
    void'($value$plusargs("bad_header=%d", bad_header));
    void'($value$plusargs("short_row=%d", short_row));
    void'($value$plusargs("bad_row=%d", bad_row));
    void'($value$plusargs("bad_unit=%d", bad_unit));
    void'($value$plusargs("stray_unit=%d", stray_unit));
    void'($value$plusargs("end_stripe=%d", end_stripe));
    void'($value$plusargs("early_eos=%d", early_eos));
    void'($value$plusargs("lost_eol=%d", lost_eol));
    void'($value$plusargs("at_beat=%d", at_beat));
    if ($test$plusargs("after_output")) after_output = 1'b1;
    if ($test$plusargs("after_status")) after_status = 1'b1;
    if ($value$plusargs("stripes=%s", value)) begin
      if (value.len() == 0 || value[0] < "0" || value[0] > "9")
        abort_run({"+stripes takes FIRST or FIRST-LAST, not ", value});
      first_stripe = value.atoi();
      last_stripe = first_stripe;
      for (int i = 1; i < value.len(); i++)
        if (value[i] == "-") last_stripe = value.substr(i + 1, value.len() - 1).atoi();
    end
    if ($value$plusargs("dst_ready=%s", value)) begin
      if (value == "random") begin
        ready_random = 1'b1;
      end else begin
        ready_high = value.atoi();
        for (int i = 1; i < value.len(); i++)
          if (value[i] == "/") ready_low = value.substr(i + 1, value.len() - 1).atoi();
        if (ready_high < 1 || ready_low < 1)
          abort_run({"+dst_ready takes random or HIGH/LOW, not ", value});
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (release_after[i]) release_after[i] = 0.0;
    foreach (eos_cycle[i]) eos_cycle[i] = 0;
    foreach (pass_mismatches[i]) pass_mismatches[i] = 0;
    load_case();
    if (first_stripe >= 0) keep_stripes(first_stripe, last_stripe);

    // both resets, each in its own clock
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(hclk_sampled);
    hresetn <= 1'b1;
    @(hclk_sampled);

    ahb_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_expect(STATUS_ADDR, 32'h2, 32'h0, "STATUS.BUSY after reset");
    ahb_expect(IRQ_STATUS_ADDR, 32'hF, 32'h0, "IRQ_STATUS after reset");
    ahb_expect(12'h0FC, 32'hFFFF_FFFF, 32'h0, "an unused address");

    // only word transfers have an effect
    ahb_transfer(1'b1, IRQ_ENABLE_ADDR, 32'hF, 3'd0, 1'b0, data);
    ahb_expect(IRQ_ENABLE_ADDR, 32'hF, 32'h0, "IRQ_ENABLE after a byte write");
    ahb_transfer(1'b0, ID_ADDR, 32'h0, 3'd1, 1'b0, data);
    if (data != 32'h0) fail($sformatf("halfword read of ID returned 0x%08x, not zero", data));
    ahb_write_then_read(IRQ_ENABLE_ADDR, 32'hA, data);
    if (data[3:0] != 4'hA) fail($sformatf("IRQ_ENABLE read 0x%08x right behind a write of 0xA", data));
    ahb_behind_wait_states(IRQ_ENABLE_ADDR, 32'h6, 32'h9, data);
    if (data != 32'h6) fail($sformatf("IRQ_ENABLE read 0x%08x after a write of 0x6 behind wait states", data));
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
    check_staging_registers();

    @(negedge clk);
    restart_streams();
    stall_gating = stall_mode != 0 && reset_mode == "none" && error_mode == 0 && !stream_fault_run();
    watchdog_on = 1'b1;
    if (error_mode != 0) begin
      cdef_queue.delete();
      lrp_queue.delete();
      run_errors();
    end else begin
      input_hold = 1'b0;
      if (stream_fault_run()) begin
        run_stream_fault();
      end else if (reset_mode == "core") begin
        run_core_reset();
      end else if (reset_mode == "ahb") begin
        run_ahb_reset();
      end else if (test_name == "commit") begin
        run_commit();
      end else if (test_name == "commit_deferred") begin
        run_commit_deferred();
      end else if (test_name == "clock_stop") begin
        run_clock_stop();
      end else begin
        play_frames(0);
        check_busy_in_slice();
        wait_case_done(test_name);
        final_checks(1, 1'b1);
        if (stall_mode == 0 && (test_name == "workload" || test_name == "sustained_1to1")) begin
          step = frame_register(0, LUMA_BASE + STEP_OFFSET);
          if (test_name == "workload" && step != 32'd8192) fail("the workload case is not 2:1");
          if (test_name == "sustained_1to1" && step != 32'd16384) fail("the sustained_1to1 case is not 1:1");
          report_figures(step == 32'd8192 ? 2 : 1);
        end
      end
    end

    // a directed case that follows in the same run, with SLICE_COUNT counted from here
    if (then_name != "" && errors == 0 && mismatches == 0) begin
      wait_quiet(500);
      ahb_read(SLICE_COUNT_ADDR, data);
      slice_count_base = data[15:0];
      test_name = then_name;
      load_case();
      foreach (pass_mismatches[i]) pass_mismatches[i] = 0;
      foreach (release_after[i]) release_after[i] = 0.0;
      frames_released = 0;
      stall_gating = 1'b0;
      edge_commit_frame = -1;
      hold_lrp_at = -1;
      @(negedge clk);
      restart_streams();
      sink_phase = "first pass";
      if (test_name == "clock_stop") begin
        run_clock_stop();
      end else if (test_name == "commit_deferred") begin
        run_commit_deferred();
      end else begin
        play_frames(0);
        wait_case_done(test_name);
        final_checks(1, 1'b1);
      end
    end
    watchdog_on = 1'b0;
    if (mismatches > 0) fail($sformatf("%0d restored beat(s) differ from the model", mismatches));
    finish_run();
  end

  // overall limit, far beyond any case
  initial begin
    #5000000;
    abort_run("simulation time limit");
  end

endmodule
