// Configuration and status crossings between the register file (hclk) and the core (clk).
// An accepted COMMIT copies the staging registers into the shadow set and raises a level request.
// When the parameter port takes a FRAME_FIRST header while the core sees the request and has not
// acknowledged it, the core copies the shadow set into its taken set and raises the acknowledge,
// and the four-phase cycle closes as usual. The taken set becomes the configuration in use when
// that header's slice starts. While a taken set waits for its frame and a new request is seen,
// the parameter port takes no further FRAME_FIRST header until that frame starts. Status runs the
// other way with a four-phase transfer of one word.
module srlr_cfg_cdc
  import srlr_pkg::*;
(
  // register file side
  input  logic        hclk,
  input  logic        hresetn,
  input  frame_cfg_t  staging,
  input  logic        commit,
  output logic        commit_rejected,
  output logic        pending,
  output logic        core_busy,
  output logic [15:0] core_slice_count,
  output logic        core_reset,
  output logic        stream_error,
  output logic        param_error,
  output logic        order_error,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_word,
  output logic        claim,
  output logic        param_hold,
  input  logic        frame_start,
  output frame_cfg_t  cfg,
  input  core_status_t status
);

  // configuration request, hclk side
  // The acknowledge synchronizer resets to 1. After hresetn we therefore accept no commit until
  // the acknowledge has been seen low, which keeps the shadow set still while a core that still
  // sees the old request may copy it, and keeps a stale acknowledge from closing a new request.
  frame_cfg_t shadow;
  logic       cfg_req;
  logic       cfg_ack;
  logic       cfg_ack_seen;
  logic       commit_accepted;

  srlr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  assign pending = cfg_req | cfg_ack_seen;
  assign commit_accepted = commit & ~pending;
  assign commit_rejected = commit & pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= pending ? cfg_req & ~cfg_ack_seen : commit;
    end
  end

  always_ff @(posedge hclk) begin
    if (commit_accepted) begin
      shadow <= staging;
    end
  end

  // configuration request, clk side
  // The handshake is not reset by rst_n, so a core reset never drops the acknowledge before the
  // request falls. Its state is defined by hresetn through the request.
  logic cfg_req_seen;

  srlr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (cfg_req_seen)
  );

  // taken set
  // A new request that arrives while an earlier taken set still waits for its frame (a one-slice
  // frame whose header sits in the parameter FIFO) holds FRAME_FIRST headers at the port until that
  // frame starts, so the next one claims and copies at once. A header that the port took up to the
  // cycle the hold rose does not claim, and the request goes to the next FRAME_FIRST header.
  // After an error the pixel slices may no longer match their headers until the core is reset, and
  // a waiting frame may need pixels that a source sends only for later headers, so there is no hold
  // until rst_n. A header taken then claims with its copy deferred to the waiting frame's start,
  // which keeps the earlier set intact, and the request stays unacknowledged until then.
  // A core reset loses the claiming headers, so a waiting set goes into use at once and a deferred
  // claim is dropped, leaving its request pending. A copy on the reset edge is not acknowledged,
  // because its header is lost with the FIFO.
  frame_cfg_t taken;
  logic       taken_valid;
  logic       claim_waiting;
  logic       stream_fault;
  logic       request_open;
  logic       copy;

  assign request_open = frame_word && cfg_req_seen && !cfg_ack && !claim_waiting;
  assign claim = request_open && (!taken_valid || frame_start || stream_fault);
  assign copy = (request_open && (!taken_valid || frame_start))
                || (claim_waiting && frame_start && cfg_req_seen);
  assign param_hold = taken_valid && cfg_req_seen && !cfg_ack && !claim_waiting && !stream_fault;

  always_ff @(posedge clk) begin
    cfg_ack <= cfg_req_seen & (cfg_ack | (copy & rst_n));
    if (copy) begin
      taken <= shadow;
    end
    if (frame_start || (!rst_n && taken_valid)) begin
      cfg <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_fault <= 1'b0;
    end else if (status.stream_error || status.param_error || status.order_error) begin
      stream_fault <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid   <= 1'b0;
      claim_waiting <= 1'b0;
    end else begin
      if (copy) begin
        taken_valid <= 1'b1;
      end else if (frame_start) begin
        taken_valid <= 1'b0;
      end
      if (claim && !copy) begin
        claim_waiting <= 1'b1;
      end else if (frame_start) begin
        claim_waiting <= 1'b0;
      end
    end
  end

  // status word, clk side
  // rst_n clears the error flags and sets the reset flag, but leaves the handshake alone. The
  // register file can still be answering a request from before the reset several hclk cycles
  // later, and a fresh request would take that late acknowledge as its own. The handshake is
  // defined by hresetn through the acknowledge. Error flags move into the status word when a
  // transfer starts and stay there until the acknowledge, so none is lost.
  typedef struct packed {
    logic        busy;
    logic [15:0] slice_count;
    logic        stream_error;
    logic        param_error;
    logic        order_error;
    logic        core_reset;
  } status_word_t;

  status_word_t status_word;
  logic         status_req;
  logic         status_ack;
  logic         status_ack_seen;
  logic         status_launch;
  logic [2:0]   error_flags;
  logic [2:0]   error_events;
  logic         reset_flag;

  srlr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  assign status_launch = ~status_req & ~status_ack_seen;
  assign error_events = {status.stream_error, status.param_error, status.order_error};

  always_ff @(posedge clk) begin
    status_req <= ~status_ack_seen;
    if (status_launch) begin
      status_word.busy <= status.busy;
      status_word.slice_count <= status.slice_count;
      {status_word.stream_error, status_word.param_error, status_word.order_error} <= error_flags | error_events;
      status_word.core_reset <= reset_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
      reset_flag <= 1'b1;
    end else if (status_launch) begin
      error_flags <= '0;
      reset_flag <= 1'b0;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // status word, hclk side
  // The first word after hresetn is dropped. A request that was high before the reset can carry a
  // word that the core never launched (after power-up the word is undefined), so only words from a
  // transfer that started after hresetn reach STATUS and IRQ_STATUS.
  logic status_req_seen;
  logic status_capture;
  logic status_primed;
  logic status_accept;

  srlr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_req),
    .q     (status_req_seen)
  );

  assign status_capture = status_req_seen & ~status_ack;
  assign status_accept = status_capture & status_primed;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
      status_primed <= 1'b0;
      core_busy <= 1'b0;
      core_slice_count <= '0;
      core_reset <= 1'b0;
      stream_error <= 1'b0;
      param_error <= 1'b0;
      order_error <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
      if (status_capture) begin
        status_primed <= 1'b1;
      end
      if (status_accept) begin
        core_busy <= status_word.busy;
        core_slice_count <= status_word.slice_count;
        core_reset <= status_word.core_reset;
      end
      stream_error <= status_accept & status_word.stream_error;
      param_error <= status_accept & status_word.param_error;
      order_error <= status_accept & status_word.order_error;
    end
  end

endmodule
