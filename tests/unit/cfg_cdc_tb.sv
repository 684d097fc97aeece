// Register file and configuration crossing on two asynchronous clocks: COMMIT handshake,
// rejection while pending, the parameter port's hold, each reset alone in mid-handshake, and
// the status transfer
`timescale 1ns/1fs
module cfg_cdc_tb;
  import srlr_pkg::*;

  // clocks: 0.943 ns and 2.5 ns, with a random start so the phase drifts differently per seed
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #($urandom_range(0, 2499) * 0.001);
    forever #1.25 hclk = ~hclk;
  end

  always #0.4715 clk = ~clk;

  // AHB side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  frame_cfg_t   staging;
  frame_cfg_t   cfg;
  logic         commit;
  logic         commit_rejected;
  logic         pending;
  logic         core_busy;
  logic [15:0]  core_slice_count;
  logic         core_reset;
  logic         stream_error;
  logic         param_error;
  logic         order_error;
  logic         frame_word = 1'b0;
  logic         claim;
  logic         param_hold;
  logic         frame_start = 1'b0;
  core_status_t status = '0;

  srlr_ahb_regs u_regs (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready, .hreadyout,
    .hrdata, .hresp, .irq, .staging, .commit, .commit_rejected, .pending, .core_busy,
    .core_slice_count, .core_reset, .stream_error, .param_error, .order_error
  );

  srlr_cfg_cdc u_cdc (
    .hclk, .hresetn, .staging, .commit, .commit_rejected, .pending, .core_busy,
    .core_slice_count, .core_reset, .stream_error, .param_error, .order_error,
    .clk, .rst_n, .frame_word, .claim, .param_hold, .frame_start, .cfg, .status
  );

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

  int errors = 0;
  int checks_run [string];

  function automatic void fail(input string check, input string message);
    $display("FAIL %s: %s at %0t", check, message, $realtime);
    errors++;
  endfunction

  function automatic void ran(input string check);
    checks_run[check] = checks_run.exists(check) ? checks_run[check] + 1 : 1;
  endfunction

  // bench copy of the staging registers, written field by field from the map
  frame_cfg_t model;

  function automatic logic [31:0] plane_field_mask(input int offset);
    case (offset)
      0, 1, 2: return 32'h0000_1FFF;
      3, 4:    return 32'h0000_7FFF;
      5:       return 32'h0000_000F;
      6:       return 32'h0000_7F7F;
      7:       return 32'h0000_0007;
      8, 9, 10, 11, 12, 13, 14: return 32'h0000_1FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic plane_cfg_t plane_model_write(input plane_cfg_t bank, input int offset, input logic [31:0] data);
    case (offset)
      0: bank.src_width = data[12:0];
      1: bank.dst_width = data[12:0];
      2: bank.plane_h = data[12:0];
      3: bank.step = data[14:0];
      4: bank.init_pos = data[14:0];
      5: bank.unit_size = data[3:0];
      6: begin
        bank.stripe_height = data[6:0];
        bank.stripe_offset = data[14:8];
      end
      7: bank.tile_count = data[2:0];
      default: if (offset >= 8 && offset <= 14) bank.tile_edge[offset-8] = data[12:0];
    endcase
    return bank;
  endfunction

  function automatic void model_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == FORMAT_ADDR) model.bits10 = data[0];
    if (addr[11:7] == LUMA_BASE[11:7]) model.luma = plane_model_write(model.luma, int'(addr[6:2]), data);
    if (addr[11:7] == CHROMA_BASE[11:7]) model.chroma = plane_model_write(model.chroma, int'(addr[6:2]), data);
  endfunction

  // AHB master: a list of transfers, pipelined back to back
  typedef enum {OP_WRITE, OP_READ, OP_RESET, OP_IDLE} op_kind_t;

  typedef struct {
    op_kind_t    kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    int          count;
  } op_t;

  op_t         ops [$];
  logic [31:0] results [$];

  function automatic void push_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    op_t op;
    op.kind = OP_WRITE;
    op.addr = addr;
    op.data = data;
    op.size = size;
    op.count = 0;
    ops.push_back(op);
  endfunction

  function automatic void push_read(input logic [11:0] addr, input logic [2:0] size = 3'd2);
    op_t op;
    op.kind = OP_READ;
    op.addr = addr;
    op.data = '0;
    op.size = size;
    op.count = 0;
    ops.push_back(op);
  endfunction

  function automatic void push_reset(input int cycles, input logic [11:0] addr = 12'hFFF);
    op_t op;
    op.kind = OP_RESET;
    op.addr = addr;
    op.data = 32'hFFFF_FFFF;
    op.size = 3'd2;
    op.count = cycles;
    ops.push_back(op);
  endfunction

  function automatic void push_idle(input int cycles);
    op_t op;
    op.kind = OP_IDLE;
    op.addr = '0;
    op.data = '0;
    op.size = 3'd2;
    op.count = cycles;
    ops.push_back(op);
  endfunction

  // Runs the list. A reset op holds hresetn low for its cycles and can put a write in the last
  // of them; the next op's address phase is in the first cycle with hresetn high.
  task automatic run_ops();
    logic        data_write = 1'b0;
    logic        data_read = 1'b0;
    logic [31:0] data_value = '0;
    int          left;
    results.delete();
    while (ops.size() != 0 || data_write || data_read) begin
      logic sample;
      @(posedge hclk);
      #0.1;
      hwdata = data_write ? data_value : $urandom;
      sample = data_read;
      data_write = 1'b0;
      data_read = 1'b0;
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
      if (ops.size() != 0) begin
        case (ops[0].kind)
          OP_RESET: begin
            hresetn = 1'b0;
            model = '0;
            left = ops[0].count;
            ops[0].count--;
            if (left == 1 && ops[0].addr != 12'hFFF) begin
              hsel = 1'b1;
              htrans = 2'b10;
              haddr = ops[0].addr;
              hwrite = 1'b1;
              hsize = 3'd2;
              data_write = 1'b1;
              data_value = ops[0].data;
            end
            if (left == 1) void'(ops.pop_front());
          end
          OP_IDLE: begin
            hresetn = 1'b1;
            ops[0].count--;
            if (ops[0].count <= 0) void'(ops.pop_front());
          end
          default: begin
            hresetn = 1'b1;
            hsel = 1'b1;
            htrans = $urandom_range(0, 1) ? 2'b10 : 2'b11;
            haddr = ops[0].addr;
            hwrite = (ops[0].kind == OP_WRITE);
            hsize = ops[0].size;
            data_write = (ops[0].kind == OP_WRITE);
            data_read = (ops[0].kind == OP_READ);
            data_value = ops[0].data;
            if (ops[0].kind == OP_WRITE && ops[0].size == 3'd2 && ops[0].addr[1:0] == 2'b00) begin
              model_write(ops[0].addr, ops[0].data);
            end
            void'(ops.pop_front());
          end
        endcase
      end else begin
        hresetn = 1'b1;
      end
      if (sample) begin
        @(negedge hclk);
        results.push_back(hrdata);
      end
    end
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hresetn = 1'b1;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    push_read(addr);
    run_ops();
    value = results[0];
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    push_write(addr, data);
    run_ops();
  endtask

  task automatic expect_reg(input string check, input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ran(check);
    read_reg(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail(check, $sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
    end
  endtask

  // random frame configuration, written in full
  task automatic write_config(input frame_cfg_t value);
    push_write(FORMAT_ADDR, {31'($urandom), value.bits10});
    for (int bank = 0; bank < 2; bank++) begin
      plane_cfg_t p;
      logic [11:0] base;
      p = bank == 0 ? value.luma : value.chroma;
      base = bank == 0 ? LUMA_BASE : CHROMA_BASE;
      push_write(base + 12'h00, {19'($urandom), p.src_width});
      push_write(base + 12'h04, {19'($urandom), p.dst_width});
      push_write(base + 12'h08, {19'($urandom), p.plane_h});
      push_write(base + 12'h0C, {17'($urandom), p.step});
      push_write(base + 12'h10, {17'($urandom), p.init_pos});
      push_write(base + 12'h14, {28'($urandom), p.unit_size});
      push_write(base + 12'h18, {17'($urandom), p.stripe_offset, 1'($urandom), p.stripe_height});
      push_write(base + 12'h1C, {29'($urandom), p.tile_count});
      for (int i = 0; i < TILE_EDGES; i++) begin
        push_write(base + 12'h20 + 12'(4 * i), {19'($urandom), p.tile_edge[i]});
      end
    end
    run_ops();
  endtask

  function automatic frame_cfg_t random_config();
    frame_cfg_t value;
    logic [$bits(frame_cfg_t)-1:0] bits;
    for (int i = 0; i < $bits(frame_cfg_t); i += 32) begin
      bits[i +: 32] = $urandom;
    end
    value = bits;
    return value;
  endfunction

  // core side
  // A FRAME_FIRST header at the parameter port, and its slice's start when the header claimed
  // the request; the claims are kept in order like the parameter FIFO's tags. The port takes no
  // FRAME_FIRST header while the crossing holds it, except in the cycle in which the hold rises,
  // because lrp_ready is registered.
  realtime take_time = 0;
  bit      claims [$];

  task automatic header_pulse(input bit in_hold_cycle = 1'b0);
    @(posedge clk);
    #0.05;
    while (param_hold === 1'b1 && !in_hold_cycle) begin
      @(posedge clk);
      #0.05;
    end
    frame_word = 1'b1;
    take_time = $realtime - 0.05;
    #0.1 claims.push_back(claim);
    @(posedge clk);
    #0.05 frame_word = 1'b0;
  endtask

  task automatic start_pulse();
    bit claimed;
    claimed = claims.pop_front();
    @(posedge clk);
    #0.05 frame_start = claimed;
    @(posedge clk);
    #0.05 frame_start = 1'b0;
  endtask

  task automatic take_pulse();
    header_pulse();
    start_pulse();
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #0.05 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.05 rst_n = 1'b1;
  endtask

  // monitors
  frame_cfg_t accepted [$];
  frame_cfg_t cfg_before;
  logic       start_before = 1'b0;
  logic       cfg_defined = 1'b0;
  realtime    last_take_copy = 0;
  realtime    last_accept = 0;
  realtime    pending_cleared = 0;
  int         core_reset_seen = 0;
  realtime    longest_clear = 0;

  always @(posedge hclk) begin
    ran("zero wait states");
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("zero wait states", $sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (u_cdc.commit_accepted === 1'b1) begin
      accepted.push_back(staging);
      last_accept = $realtime;
      ran("no commit while the core acknowledges");
      if (u_cdc.cfg_ack !== 1'b0) begin
        fail("no commit while the core acknowledges", "a commit was accepted while the clk side still acknowledges");
      end
    end
    if (core_reset === 1'b1) core_reset_seen++;
  end

  always @(negedge pending) pending_cleared = $realtime;

  always @(posedge clk) begin
    if (cfg_defined) begin
      bit found = 0;
      ran("never a mix");
      foreach (accepted[i]) begin
        if (cfg === accepted[i]) found = 1;
      end
      if (!found) fail("never a mix", "the configuration in use is none of the committed sets");
      ran("changes only at a frame start");
      if (cfg !== cfg_before && !start_before) fail("changes only at a frame start", "cfg changed without a frame start or rst_n");
    end
    if (u_cdc.copy === 1'b1) begin
      last_take_copy = $realtime;
    end
    if (frame_start === 1'b1 && u_cdc.taken_valid === 1'b1) begin
      cfg_defined <= 1'b1;
    end
    cfg_before <= cfg;
    start_before <= frame_start || !rst_n;
  end

  // waits, polling, with a bound
  task automatic wait_pending_clear(input string check, input realtime limit_ns);
    realtime start;
    start = $realtime;
    while (pending !== 1'b0) begin
      @(posedge hclk);
      if ($realtime - start > limit_ns) begin
        fail(check, $sformatf("PENDING still set after %0.1f ns", limit_ns));
        return;
      end
    end
  endtask

  task automatic commit_now();
    write_reg(COMMIT_ADDR, 32'h0000_0001);
  endtask

  // directed checks
  task automatic check_reset_values();
    expect_reg("reset values", ID_ADDR, 32'h534C5231);
    expect_reg("reset values", IRQ_STATUS_ADDR, 32'h0);
    expect_reg("reset values", IRQ_ENABLE_ADDR, 32'h0);
    expect_reg("reset values", SLICE_COUNT_ADDR, 32'h0);
    expect_reg("reset values", FORMAT_ADDR, 32'h0);
    expect_reg("reset values", COMMIT_ADDR, 32'h0);
    for (int offset = 0; offset < 15; offset++) begin
      expect_reg("reset values", LUMA_BASE + 12'(4 * offset), 32'h0);
      expect_reg("reset values", CHROMA_BASE + 12'(4 * offset), 32'h0);
    end
    repeat (6) @(posedge hclk);
    expect_reg("reset values", STATUS_ADDR, 32'h0, 32'h0000_0003);
  endtask

  task automatic check_readback();
    frame_cfg_t value;
    logic [31:0] reads [$];
    value = random_config();
    write_config(value);
    ran("staging output");
    if (staging !== model) fail("staging output", "staging struct differs from the written registers");
    push_read(FORMAT_ADDR);
    for (int offset = 0; offset < 16; offset++) begin
      push_read(LUMA_BASE + 12'(4 * offset));
      push_read(CHROMA_BASE + 12'(4 * offset));
    end
    run_ops();
    reads = results;
    ran("readback");
    if (reads[0] !== {31'b0, model.bits10}) fail("readback", $sformatf("FORMAT reads %h", reads[0]));
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] luma_expect;
      logic [31:0] chroma_expect;
      luma_expect = expected_plane_read(model.luma, offset);
      chroma_expect = expected_plane_read(model.chroma, offset);
      if (reads[1 + 2 * offset] !== luma_expect) begin
        fail("readback", $sformatf("luma offset %0d reads %h, expected %h", 4 * offset, reads[1 + 2 * offset], luma_expect));
      end
      if (reads[2 + 2 * offset] !== chroma_expect) begin
        fail("readback", $sformatf("chroma offset %0d reads %h, expected %h", 4 * offset, reads[2 + 2 * offset], chroma_expect));
      end
    end

    // byte and halfword transfers, a misaligned word and unused addresses do nothing and read zero
    push_write(LUMA_BASE, 32'h0000_1ABC, 3'd0);
    push_write(LUMA_BASE, 32'h0000_1ABC, 3'd1);
    push_write(LUMA_BASE, 32'h0000_1ABC, 3'd3);
    push_write(LUMA_BASE, 32'h0000_1ABC, 3'd6);
    push_write(LUMA_BASE + 12'h001, 32'h0000_1ABC);
    push_write(12'h01C, 32'hFFFF_FFFF);
    push_write(12'h200, 32'hFFFF_FFFF);
    push_read(LUMA_BASE, 3'd0);
    push_read(LUMA_BASE, 3'd1);
    push_read(LUMA_BASE, 3'd3);
    push_read(LUMA_BASE + 12'h002);
    push_read(12'h01C);
    push_read(12'h200);
    push_read(12'hFFC);
    push_read(LUMA_BASE + 12'h3C);
    run_ops();
    ran("unsupported transfers");
    foreach (results[i]) begin
      if (results[i] !== 32'h0) fail("unsupported transfers", $sformatf("read %0d returned %h", i, results[i]));
    end
    if (staging !== model) fail("unsupported transfers", "a byte, halfword, misaligned or unused write changed a register");

    // a read right behind a write sees the new value
    push_write(LUMA_BASE + 12'h0C, 32'h0000_2345);
    push_read(LUMA_BASE + 12'h0C);
    run_ops();
    ran("read after write");
    if (results[0] !== 32'h0000_2345) fail("read after write", $sformatf("read %h", results[0]));
  endtask

  function automatic logic [31:0] expected_plane_read(input plane_cfg_t bank, input int offset);
    logic [31:0] data;
    data = '0;
    case (offset)
      0: data[12:0] = bank.src_width;
      1: data[12:0] = bank.dst_width;
      2: data[12:0] = bank.plane_h;
      3: data[14:0] = bank.step;
      4: data[14:0] = bank.init_pos;
      5: data[3:0] = bank.unit_size;
      6: data = {17'b0, bank.stripe_offset, 1'b0, bank.stripe_height};
      7: data[2:0] = bank.tile_count;
      default: if (offset >= 8 && offset <= 14) data[12:0] = bank.tile_edge[offset-8];
    endcase
    return data;
  endfunction

  task automatic check_commit(input int delay_ns);
    frame_cfg_t first;
    frame_cfg_t second;
    logic [31:0] value;
    realtime taken;
    first = random_config();
    second = random_config();
    write_config(first);

    // COMMIT and a STATUS read right behind it, then new staging values
    push_write(COMMIT_ADDR, 32'h1);
    push_read(STATUS_ADDR);
    run_ops();
    ran("pending after commit");
    if (results[0][0] !== 1'b1) fail("pending after commit", $sformatf("STATUS %h", results[0]));
    write_config(second);

    #(delay_ns * 1.0);
    take_pulse();
    taken = take_time;
    repeat (2) @(posedge clk);
    ran("commit taken");
    if (cfg !== first) fail("commit taken", "the core did not get the committed set");
    wait_pending_clear("pending clears", 40);
    #0.1;
    ran("pending clears");
    if (pending_cleared < taken) fail("pending clears", "no fall of PENDING seen after the take");
    if (pending_cleared - taken > longest_clear) longest_clear = pending_cleared - taken;
    if (pending_cleared - taken > 25.0) begin
      fail("pending clears", $sformatf("PENDING cleared %0.2f ns after the take", pending_cleared - taken));
    end
  endtask

  // A COMMIT that completes 10 ns before the take applies to it.
  task automatic check_commit_margin();
    frame_cfg_t value;
    realtime done;
    value = random_config();
    write_config(value);
    commit_now();
    wait ($realtime >= last_accept + 10.0 - 0.943);
    take_pulse();
    @(posedge clk);
    ran("commit 10 ns before take");
    if (cfg !== value) fail("commit 10 ns before take", "the take 10 ns after COMMIT missed it");
    wait_pending_clear("commit 10 ns before take", 40);
  endtask

  task automatic check_rejected();
    frame_cfg_t first;
    frame_cfg_t second;
    logic [31:0] value;
    first = random_config();
    second = random_config();
    write_config(first);
    commit_now();
    write_config(second);
    push_write(COMMIT_ADDR, 32'h1);
    push_read(IRQ_STATUS_ADDR);
    push_read(STATUS_ADDR);
    run_ops();
    ran("commit while pending");
    if (results[0] !== 32'h8) fail("commit while pending", $sformatf("IRQ_STATUS %h, expected REJECTED", results[0]));
    if (results[1][0] !== 1'b1) fail("commit while pending", "PENDING dropped by the rejected commit");
    ran("irq");
    if (irq !== 1'b0) fail("irq", "irq high with IRQ_ENABLE clear");
    write_reg(IRQ_ENABLE_ADDR, 32'h8);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) fail("irq", "irq low with REJECTED enabled");
    take_pulse();
    repeat (2) @(posedge clk);
    if (cfg !== first) fail("commit while pending", "the rejected commit changed the set taken");
    wait_pending_clear("commit while pending", 40);

    // write one to clear, other bits leave it
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    expect_reg("irq status write one to clear", IRQ_STATUS_ADDR, 32'h8);
    write_reg(IRQ_STATUS_ADDR, 32'h8);
    expect_reg("irq status write one to clear", IRQ_STATUS_ADDR, 32'h0);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq", "irq still high after the clear");
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  // hresetn alone while a request is pending, the core taking around it
  int outcome_old = 0;
  int outcome_new = 0;

  task automatic check_hresetn_pending(input bit first_is_commit);
    frame_cfg_t before_value;
    frame_cfg_t next_value;
    frame_cfg_t later;
    int take_delay;
    before_value = random_config();
    write_config(before_value);
    commit_now();
    #12.0;
    take_pulse();
    wait_pending_clear("hresetn while pending", 40);
    next_value = random_config();
    write_config(next_value);
    commit_now();

    // The reset and the take race. A write to SRC_WIDTH has its address phase in the last reset
    // cycle and must do nothing. The first transfer after the reset is a COMMIT, which must be
    // refused, or a STATUS read, which must show PENDING.
    take_delay = $urandom_range(0, 16);
    fork
      begin
        push_reset($urandom_range(2, 4), LUMA_BASE);
        if (first_is_commit) begin
          push_write(COMMIT_ADDR, 32'h1);
          push_read(IRQ_STATUS_ADDR);
        end else begin
          push_read(STATUS_ADDR);
        end
        push_read(LUMA_BASE);
        run_ops();
      end
      begin
        #(take_delay * 1.0);
        take_pulse();
      end
    join
    if (first_is_commit) begin
      ran("no commit until the acknowledge is seen low");
      if (results[0] !== 32'h8) fail("no commit until the acknowledge is seen low", $sformatf("IRQ_STATUS %h after a COMMIT right after hresetn", results[0]));
    end else begin
      ran("access right after hresetn");
      if (results[0][0] !== 1'b1) fail("access right after hresetn", $sformatf("STATUS %h, PENDING should hold", results[0]));
    end
    ran("hresetn clears staging");
    if (results[1] !== 32'h0) fail("hresetn clears staging", $sformatf("SRC_WIDTH %h", results[1]));
    repeat (4) @(posedge clk);
    if (cfg === next_value) outcome_new++;
    else if (cfg === before_value) outcome_old++;
    else fail("never a mix", "after hresetn the core holds neither the old nor the new set");

    // the block works normally afterwards
    wait_pending_clear("hresetn while pending", 60);
    write_reg(IRQ_STATUS_ADDR, 32'hF);
    later = random_config();
    write_config(later);
    commit_now();
    #12.0;
    take_pulse();
    @(posedge clk);
    ran("commit after hresetn");
    if (cfg !== later) fail("commit after hresetn", "a commit after the reset did not reach the core");
    wait_pending_clear("commit after hresetn", 40);
  endtask

  // rst_n alone while a request is pending, and while it is being acknowledged
  task automatic check_rst_n_pending();
    frame_cfg_t value;
    logic [31:0] status_value;
    int seen_before;
    value = random_config();
    write_config(value);
    commit_now();
    seen_before = core_reset_seen;
    fork
      core_reset_pulse($urandom_range(2, 5));
      begin
        @(posedge rst_n);
        push_read(ID_ADDR);
        run_ops();
      end
    join
    ran("access right after rst_n");
    if (results[0] !== 32'h534C5231) fail("access right after rst_n", $sformatf("ID reads %h", results[0]));
    repeat (3) @(posedge hclk);
    read_reg(STATUS_ADDR, status_value);
    ran("rst_n keeps the request");
    if (status_value[0] !== 1'b1) fail("rst_n keeps the request", "PENDING dropped by rst_n");
    #20.0;
    take_pulse();
    @(posedge clk);
    if (cfg !== value) fail("rst_n keeps the request", "the pending set was not taken after rst_n");
    wait_pending_clear("rst_n keeps the request", 40);
    ran("core reset flag");
    if (core_reset_seen == seen_before) fail("core reset flag", "STATUS.CORE_RESET never set after rst_n");
  endtask

  task automatic check_rst_n_acknowledging();
    frame_cfg_t value;
    frame_cfg_t later;
    value = random_config();
    write_config(value);
    commit_now();
    #12.0;
    take_pulse();
    // half the time the reset lands before the register file can have seen the acknowledge
    repeat ($urandom_range(0, 1) ? 0 : $urandom_range(1, 10)) @(posedge clk);
    core_reset_pulse($urandom_range(2, 3));
    wait_pending_clear("rst_n while acknowledging", 60);
    later = random_config();
    write_config(later);
    commit_now();
    #12.0;
    take_pulse();
    @(posedge clk);
    ran("rst_n while acknowledging");
    if (cfg !== later) fail("rst_n while acknowledging", "the next commit was lost after rst_n");
    wait_pending_clear("rst_n while acknowledging", 40);
  endtask

  task automatic wait_hold(input string check, input realtime limit_ns);
    realtime start;
    start = $realtime;
    while (param_hold !== 1'b1) begin
      @(posedge clk);
      if ($realtime - start > limit_ns) begin
        fail(check, $sformatf("no hold within %0.1f ns of the COMMIT", limit_ns));
        return;
      end
    end
  endtask

  // A new COMMIT while the first header's set still waits for its frame holds the port. The next
  // header passes once that frame has started and then claims and copies at once (variant 0). A
  // core reset puts the waiting set into use and releases the hold (1). A header taken in the
  // cycle the hold rises does not claim, and the request goes to the header after it (2). After
  // an error the hold is off until rst_n, and a header then claims with its copy deferred to the
  // waiting frame's start (3). Variant 3 ends with a core reset, because the error flag outlives
  // every frame start and would keep the hold off in the variants that follow.
  task automatic check_waiting_set(input int variant);
    frame_cfg_t in_use;
    frame_cfg_t first;
    frame_cfg_t second;
    frame_cfg_t third;
    frame_cfg_t fourth;
    realtime    watch_start;
    logic [31:0] status_value;
    in_use = cfg;
    first = random_config();
    write_config(first);
    commit_now();
    #12.0;
    header_pulse();
    wait_pending_clear("waiting set", 40);
    second = random_config();
    write_config(second);

    if (variant == 2) begin
      fork
        commit_now();
        begin
          @(posedge param_hold);
          header_pulse(1'b1);
        end
      join
      ran("no claim in the hold's first cycle");
      if (claims[$] !== 1'b0) fail("no claim in the hold's first cycle", "a header taken as the hold rose claimed the request");
      #30.0;
      read_reg(STATUS_ADDR, status_value);
      if (status_value[0] !== 1'b1) fail("no claim in the hold's first cycle", "PENDING cleared with no claim");
      start_pulse();
      @(posedge clk);
      if (cfg !== first) fail("no claim in the hold's first cycle", "the earlier frame did not get its set");
      start_pulse();
      @(posedge clk);
      if (cfg !== first) fail("no claim in the hold's first cycle", "the unclaimed header's frame changed the set");
      take_pulse();
      @(posedge clk);
      if (cfg !== second) fail("no claim in the hold's first cycle", "the next header did not take the pending set");
      wait_pending_clear("no claim in the hold's first cycle", 40);
      return;
    end

    commit_now();
    wait_hold("hold while a set waits", 10.0);
    ran("hold while a set waits");
    #30.0;
    read_reg(STATUS_ADDR, status_value);
    if (status_value[0] !== 1'b1) fail("hold while a set waits", "PENDING cleared while the earlier set still waits");
    if (cfg !== in_use) fail("hold while a set waits", "the configuration in use changed before a frame start");

    case (variant)
      0: begin
        fork
          header_pulse();
          begin
            #($urandom_range(20, 200) * 1.0);
            ran("held header claims at once");
            if (claims.size() != 1) fail("hold while a set waits", "a header passed the hold");
            start_pulse();
          end
        join
        if (claims[$] !== 1'b1) fail("held header claims at once", "the header after the hold did not claim");
        @(posedge clk);
        if (cfg !== first) fail("held header claims at once", "the earlier frame did not get its set");
        wait_pending_clear("held header claims at once", 40);
        #0.1;
        if (pending_cleared - take_time > longest_clear) longest_clear = pending_cleared - take_time;
        if (pending_cleared < take_time || pending_cleared - take_time > 25.0) begin
          fail("held header claims at once", $sformatf("PENDING cleared %0.2f ns after the header", pending_cleared - take_time));
        end
        start_pulse();
        @(posedge clk);
        if (cfg !== second) fail("held header claims at once", "the later frame did not get its set");
      end
      1: begin
        core_reset_pulse(2);
        claims.delete();
        @(posedge clk);
        ran("rst_n with a waiting set");
        if (cfg !== first) fail("rst_n with a waiting set", "the waiting set did not go into use at rst_n");
        if (param_hold !== 1'b0) fail("rst_n with a waiting set", "the hold stayed on after rst_n");
        take_pulse();
        @(posedge clk);
        if (cfg !== second) fail("rst_n with a waiting set", "the pending set was not taken after rst_n");
        wait_pending_clear("rst_n with a waiting set", 40);
      end
      default: begin
        @(posedge clk);
        #0.05 status.param_error = 1'b1;
        @(posedge clk);
        #0.05 status.param_error = 1'b0;
        header_pulse();
        ran("deferred claim after an error");
        if (claims[$] !== 1'b1) fail("deferred claim after an error", "a header taken after an error did not claim");
        #30.0;
        read_reg(STATUS_ADDR, status_value);
        if (status_value[0] !== 1'b1) fail("deferred claim after an error", "PENDING cleared while the earlier set still waits");
        if (cfg !== in_use) fail("deferred claim after an error", "the configuration in use changed before a frame start");
        if (param_hold !== 1'b0) fail("deferred claim after an error", "the hold came back after a deferred claim");
        start_pulse();
        @(posedge clk);
        if (cfg !== first) fail("deferred claim after an error", "the earlier frame did not get its set");
        wait_pending_clear("deferred claim after an error", 40);
        start_pulse();
        @(posedge clk);
        if (cfg !== second) fail("deferred claim after an error", "the later frame did not get its set");

        // still no hold once both frames have started
        third = random_config();
        write_config(third);
        commit_now();
        #12.0;
        header_pulse();
        wait_pending_clear("no hold until rst_n", 40);
        fourth = random_config();
        write_config(fourth);
        commit_now();
        ran("no hold until rst_n");
        watch_start = $realtime;
        while ($realtime - watch_start < 30.0) begin
          @(posedge clk);
          if (param_hold !== 1'b0) begin
            fail("no hold until rst_n", "the hold came back after an error without rst_n");
            break;
          end
        end

        // rst_n clears the error, so the next variants see the hold again
        core_reset_pulse(2);
        claims.delete();
        @(posedge clk);
        if (cfg !== third) fail("no hold until rst_n", "the waiting set did not go into use at rst_n");
        take_pulse();
        @(posedge clk);
        if (cfg !== fourth) fail("no hold until rst_n", "the pending set was not taken after rst_n");
        wait_pending_clear("no hold until rst_n", 40);
      end
    endcase
  endtask

  // status word
  task automatic pulse_error(input int which);
    @(posedge clk);
    #0.05;
    case (which)
      0: status.stream_error = 1'b1;
      1: status.param_error = 1'b1;
      default: status.order_error = 1'b1;
    endcase
    @(posedge clk);
    #0.05;
    case (which)
      0: status.stream_error = 1'b0;
      1: status.param_error = 1'b0;
      default: status.order_error = 1'b0;
    endcase
  endtask

  task automatic check_status();
    logic [15:0] count;
    logic [31:0] value;
    count = 16'($urandom);
    @(posedge clk);
    #0.05;
    status.busy = 1'b1;
    status.slice_count = count;
    #60.0;
    read_reg(STATUS_ADDR, value);
    ran("status transfer");
    if (value[1] !== 1'b1) fail("status transfer", "BUSY not set");
    read_reg(SLICE_COUNT_ADDR, value);
    if (value !== {16'b0, count}) fail("status transfer", $sformatf("SLICE_COUNT %h, expected %h", value, count));
    @(posedge clk);
    #0.05 status.busy = 1'b0;
    #60.0;
    read_reg(STATUS_ADDR, value);
    if (value[1] !== 1'b0) fail("status transfer", "BUSY still set");

    // three errors close together, none lost
    write_reg(IRQ_ENABLE_ADDR, 32'h7);
    fork
      pulse_error(0);
      begin
        repeat (1) @(posedge clk);
        pulse_error(1);
      end
      begin
        repeat ($urandom_range(3, 12)) @(posedge clk);
        pulse_error(2);
      end
    join
    #60.0;
    expect_reg("error flags", IRQ_STATUS_ADDR, 32'h7);
    ran("error irq");
    if (irq !== 1'b1) fail("error irq", "irq low with errors enabled");
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    expect_reg("error flags", IRQ_STATUS_ADDR, 32'h0);
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  // random traffic: commits, takes and resets of either side
  task automatic check_random(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      case ($urandom_range(0, 5))
        0: write_config(random_config());
        1: commit_now();
        2: take_pulse();
        3: begin
          push_reset($urandom_range(2, 3));
          run_ops();
        end
        4: core_reset_pulse($urandom_range(2, 4));
        default: #($urandom_range(1, 30) * 1.0);
      endcase
    end
  endtask

  initial begin
    #10;
    @(posedge clk);
    #0.05 rst_n = 1'b1;
    push_reset(3);
    run_ops();

    check_reset_values();
    check_readback();
    for (int i = 0; i < 8; i++) check_commit($urandom_range(5, 200));
    for (int i = 0; i < 8; i++) check_commit_margin();
    check_rejected();
    for (int i = 0; i < 24; i++) check_hresetn_pending(i[0]);
    for (int i = 0; i < 16; i++) check_rst_n_pending();
    for (int i = 0; i < 24; i++) check_rst_n_acknowledging();
    for (int i = 0; i < 8; i++) check_waiting_set(i % 4);
    check_status();
    check_random(300);

    $display("longest time from take to PENDING low: %0.2f ns", longest_clear);
    $display("hresetn races: core kept the old set %0d times, took the new set %0d times", outcome_old, outcome_new);
    foreach (checks_run[name]) $display("check %-45s ran %0d times", name, checks_run[name]);
    if (outcome_old == 0 || outcome_new == 0) fail("hresetn races", "both outcomes should occur");
    if (errors != 0) $fatal(1, "cfg_cdc_tb: %0d errors", errors);
    $display("PASS cfg_cdc_tb");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "cfg_cdc_tb: watchdog");
  end

endmodule
