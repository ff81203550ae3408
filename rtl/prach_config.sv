`default_nettype none

// Core side of the configuration ring, in the clk domain. It captures the
// locked register set a few cycles after the commit request arrives, applies
// it at an occasion boundary only if the request stayed up after the capture,
// and acknowledges. It also sends the configured level and the sticky ingest
// and strobe events to the ring by a second four-phase handshake.
module prach_config #(
  parameter int ROOTS_MAX = 8
) (
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         commit_request,
  input  wire logic [4:0]   ring_root_count,
  input  wire logic [7:0]   ring_threshold,
  input  wire logic [7:0]   ring_threshold_min,
  input  wire logic [8*ROOTS_MAX-1:0] ring_roots,
  output logic              commit_acknowledge,
  input  wire logic         status_refresh,
  input  wire logic         status_acknowledge,
  output logic              status_request,
  output logic      [2:0]   status_word,
  input  wire logic         cfg_load_allowed,
  input  wire logic         event_ingest_error,
  input  wire logic         event_strobe_overrun,
  output logic      [4:0]   cfg_root_count,
  output logic      [7:0]   cfg_threshold,
  output logic      [7:0]   cfg_threshold_min,
  output logic [8*ROOTS_MAX-1:0] cfg_roots,
  output logic              cfg_configured,
  output logic              cfg_load_pending
);

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_CAPTURED,
    SERVE_ACKNOWLEDGE
  } serve_state_t;

  // Synchronizers
  logic commit_request_sync;
  logic status_acknowledge_sync;
  logic status_refresh_sync;

  prach_sync u_commit_request_sync (
    .clk     (clk),
    .data_in (commit_request),
    .data_out(commit_request_sync)
  );

  prach_sync u_status_acknowledge_sync (
    .clk     (clk),
    .data_in (status_acknowledge),
    .data_out(status_acknowledge_sync)
  );

  prach_sync u_status_refresh_sync (
    .clk     (clk),
    .data_in (status_refresh),
    .data_out(status_refresh_sync)
  );

  // Hold-off after reset
  logic [6:0] settle_count;
  logic       settled;

  // Both handshakes wait 128 cycles (six ring cycles) after a core reset. A
  // short core reset can cut a status transfer without the ring seeing the
  // request fall, so the status word must stay put until it has. At power-up
  // the ring can also show a random request until its own reset takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  assign settled = &settle_count;

  // Commit service
  serve_state_t serve_state;
  logic [2:0]   request_cycles;
  logic         capture;
  logic         apply;

  assign capture = serve_state == SERVE_IDLE && settled && commit_request_sync
                && request_cycles >= 3'd2;

  // The request must stay up four cycles after the capture. A ring reset
  // changes the set and drops the request on the same ring edge, so a capture
  // that may have seen the set change is always followed by a falling request
  // within three cycles, and one more covers the skew between the two paths.
  assign apply = serve_state == SERVE_CAPTURED && commit_request_sync
              && request_cycles >= 3'd3 && cfg_load_allowed;

  // The sequencer holds the next occasion while a request waits, so that a set
  // committed before the occasion starts is the one it runs on.
  assign cfg_load_pending = commit_request_sync && serve_state != SERVE_ACKNOWLEDGE;

  always_ff @(posedge clk) begin
    if (!rst_n || !commit_request_sync || capture) begin
      request_cycles <= '0;
    end else if (request_cycles != 3'd7) begin
      request_cycles <= request_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      commit_acknowledge <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (capture) begin
            serve_state <= SERVE_CAPTURED;
          end
        end
        SERVE_CAPTURED: begin
          if (!commit_request_sync) begin
            serve_state <= SERVE_IDLE;
          end else if (apply) begin
            commit_acknowledge <= 1'b1;
            serve_state <= SERVE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!commit_request_sync) begin
            commit_acknowledge <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // Captured set
  logic [4:0]   captured_root_count;
  logic [7:0]   captured_threshold;
  logic [7:0]   captured_threshold_min;
  logic [8*ROOTS_MAX-1:0] captured_roots;
  logic [4:0]   clamped_root_count;

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_root_count <= ring_root_count;
      captured_threshold <= ring_threshold;
      captured_threshold_min <= ring_threshold_min;
      captured_roots <= ring_roots;
    end
  end

  always_comb begin
    clamped_root_count = captured_root_count;
    if (captured_root_count == 5'd0) begin
      clamped_root_count = 5'd1;
    end else if (captured_root_count > 5'(ROOTS_MAX)) begin
      clamped_root_count = 5'(ROOTS_MAX);
    end
  end

  // Applied set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_root_count <= 5'(ROOTS_MAX);
      cfg_threshold <= 8'd80;
      cfg_threshold_min <= 8'd0;
      for (int s = 0; s < ROOTS_MAX; s++) begin
        cfg_roots[8*s +: 8] <= 8'(s + 1);
      end
      cfg_configured <= 1'b0;
    end else if (apply) begin
      cfg_root_count <= clamped_root_count;
      cfg_threshold <= captured_threshold;
      cfg_threshold_min <= captured_threshold_min;
      cfg_roots <= captured_roots;
      cfg_configured <= 1'b1;
    end
  end

  // Status transfer, core side
  logic pending_ingest_error;
  logic pending_strobe_overrun;
  logic status_dirty;
  logic launch;

  assign launch = !status_request && !status_acknowledge_sync && settled
               && (status_dirty || pending_ingest_error || pending_strobe_overrun
                   || status_refresh_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      pending_ingest_error <= 1'b0;
      pending_strobe_overrun <= 1'b0;
      status_dirty <= 1'b1;
    end else begin
      if (launch) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
      pending_ingest_error <= event_ingest_error || (pending_ingest_error && !launch);
      pending_strobe_overrun <= event_strobe_overrun || (pending_strobe_overrun && !launch);
      status_dirty <= apply || (status_dirty && !launch);
    end
  end

  // The status word has no reset. It must not change while the ring may still
  // sample it, and it is sampled only after a launch has loaded it.
  always_ff @(posedge clk) begin
    if (launch) begin
      status_word <= {cfg_configured, pending_ingest_error, pending_strobe_overrun};
    end
  end

endmodule

`default_nettype wire
