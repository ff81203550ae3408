// Occasion, root and pass sequencer

`default_nettype none

// Once an occasion is in the ingest RAMs and the previous one is finished,
// we run every configured root in slot order, sweep 1 and then sweep 2, each
// 24 correlations in block-major order. Passes go out in 128-cycle slots in a
// fixed rotation A, C, B, so the engine sees A(n), C(n-1), B(n), A(n+1), and
// sweep 2 starts before the root's peaks are known. It is dropped at the
// first slot boundary after the peak list arrives with no peak, and the end
// record follows once the engine has drained and every peak record is queued.
module prach_sequencer #(
  parameter int ROOTS_MAX = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,

  input  wire                     occasion_ready,
  input  wire                     occasion_accept,
  input  wire                     ingest_error,
  input  wire                     strobe_overrun_event,
  output logic                    ram_release,

  input  wire  [4:0]              cfg_root_count,
  input  wire  [8*ROOTS_MAX-1:0]  cfg_roots,
  input  wire                     cfg_configured,
  input  wire                     cfg_load_pending,
  output logic                    cfg_load_allowed,
  output logic                    event_ingest_error,

  output logic                    slot_start,
  output logic [1:0]              slot_pass,
  output logic [1:0]              slot_port,
  output logic [2:0]              slot_block,
  output logic [7:0]              slot_root,
  output logic [19:0]             slot_tag,

  input  wire                     peaks_ready,
  input  wire  [3:0]              peak_count,
  input  wire                     detector_busy,
  input  wire                     doppler_busy,
  output logic                    sweep_cancel,

  output logic                    end_valid,
  output logic [63:0]             end_data,
  input  wire                     end_ready,

  output logic                    engine_clock_enable
);

  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_A = 2'd1;
  localparam logic [1:0] PASS_B = 2'd2;
  localparam logic [1:0] PASS_C = 2'd3;

  localparam logic [4:0] LAST_INDEX = 5'd23;
  localparam int ROOT_BITS = $clog2(ROOTS_MAX);

  typedef struct packed {
    logic       sweep2;
    logic       first;
    logic       last;
    logic [3:0] root_slot;
    logic [7:0] root;
    logic [2:0] block;
    logic [1:0] port;
  } tag_t;

  // occasion state
  logic       active;
  logic [6:0] slot_cycle;
  logic       boundary;
  logic       start;
  logic       end_queued;

  // A committed set that waits to be applied goes in before the occasion
  // starts, so the whole occasion runs on it.
  assign boundary = active & (slot_cycle == 7'd127);
  assign start = ~active & occasion_ready & ~cfg_load_pending;
  assign end_queued = end_valid & end_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot_cycle <= '0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (end_queued)
        active <= 1'b0;

      // the first boundary comes in the cycle after the start
      if (start)
        slot_cycle <= 7'd127;
      else
        slot_cycle <= slot_cycle + 7'd1;
    end
  end

  // configuration snapshot
  // The root indices are read straight from the applied set as each root
  // comes up. This holds only because the ring applies a set solely while
  // cfg_load_allowed is high, that is, between occasions.
  logic [4:0] root_count;
  logic       configured;
  logic       format_error;

  always_ff @(posedge clk) begin
    if (start) begin
      root_count <= cfg_root_count;
      configured <= cfg_configured;
      format_error <= ingest_error;
    end
  end

  // next correlation for pass A
  logic       next_sweep2;
  logic [3:0] next_root_slot;
  logic [4:0] next_index;
  logic       issue_done;

  // speculative sweep 2 decision
  logic decision_pending;
  logic peaks_known;
  logic decide;
  logic drop;
  logic keep;

  assign decide = decision_pending & peaks_known;
  assign drop = decide & (peak_count == 4'd0);
  assign keep = decide & (peak_count != 4'd0);

  // passes waiting for B and for C
  tag_t pending_b;
  tag_t pending_c;
  logic pending_b_valid;
  logic pending_c_valid;
  logic [1:0] phase;

  // state after the decision
  // A drop cancels the root's sweep 2, whose passes are then all that is in
  // flight, and restarts the rotation at pass A for the next root.
  logic       following_sweep2;
  logic [3:0] following_root_slot;
  logic [4:0] following_index;
  logic       following_done;
  logic [1:0] following_phase;
  logic       following_b_valid;
  logic       following_c_valid;
  logic       still_pending;
  logic [4:0] dropped_next_slot;

  assign dropped_next_slot = {1'b0, next_root_slot} + 5'd1;
  assign following_sweep2 = drop ? 1'b0 : next_sweep2;
  assign following_root_slot = drop ? dropped_next_slot[3:0] : next_root_slot;
  assign following_index = drop ? 5'd0 : next_index;
  assign following_done = drop ? (dropped_next_slot == root_count) : issue_done;
  assign following_phase = drop ? PASS_A : phase;
  assign following_b_valid = pending_b_valid & ~drop;
  assign following_c_valid = pending_c_valid & ~drop;
  assign still_pending = decision_pending & ~decide;

  // descriptor of the next pass A
  tag_t next_tag;

  always_comb begin
    next_tag.sweep2 = following_sweep2;
    next_tag.first = (following_index == 5'd0);
    next_tag.last = (following_index == LAST_INDEX);
    next_tag.root_slot = following_root_slot;
    next_tag.root = cfg_roots[8*following_root_slot[ROOT_BITS-1:0] +: 8];
    next_tag.block = following_index[4:2];
    next_tag.port = following_index[1:0];
  end

  // slot choice
  // Pass A waits while the Doppler estimator still works on the previous
  // root, when it is the first of a sweep 2. A second sweep 2 pass B waits
  // for the decision, which bounds the speculation to two correlations.
  logic issue_a;
  logic issue_b;
  logic issue_c;
  logic final_a;

  assign issue_a = (following_phase == PASS_A) & ~following_done & ~following_b_valid &
                   ~(next_tag.sweep2 & next_tag.first & doppler_busy);
  assign issue_c = (following_phase == PASS_C) & following_c_valid;
  assign issue_b = (following_phase == PASS_B) & following_b_valid &
                   ~(still_pending & pending_b.sweep2 & ~pending_b.first);
  assign final_a = issue_a & next_tag.sweep2 & next_tag.last &
                   ({1'b0, following_root_slot} + 5'd1 == root_count);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      phase <= PASS_A;
      pending_b_valid <= 1'b0;
      pending_c_valid <= 1'b0;
      next_sweep2 <= 1'b0;
      next_root_slot <= '0;
      next_index <= '0;
      issue_done <= 1'b0;
    end else if (boundary) begin
      case (following_phase)
        PASS_A: phase <= PASS_C;
        PASS_C: phase <= PASS_B;
        default: phase <= PASS_A;
      endcase

      next_sweep2 <= following_sweep2;
      next_root_slot <= following_root_slot;
      next_index <= following_index;
      issue_done <= following_done;
      pending_b_valid <= following_b_valid;
      pending_c_valid <= following_c_valid;

      if (issue_a) begin
        pending_b <= next_tag;
        pending_b_valid <= 1'b1;
        if (following_index != LAST_INDEX) begin
          next_index <= following_index + 5'd1;
        end else if (!following_sweep2) begin
          next_sweep2 <= 1'b1;
          next_index <= '0;
        end else begin
          next_sweep2 <= 1'b0;
          next_index <= '0;
          next_root_slot <= following_root_slot + 4'd1;
          issue_done <= final_a;
        end
      end

      if (issue_c)
        pending_c_valid <= 1'b0;

      if (issue_b) begin
        pending_c <= pending_b;
        pending_c_valid <= 1'b1;
        pending_b_valid <= 1'b0;
      end
    end
  end

  // decision
  logic [4:0] roots_with_peaks;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      decision_pending <= 1'b0;
      peaks_known <= 1'b0;
      roots_with_peaks <= '0;
    end else begin
      if (peaks_ready)
        peaks_known <= 1'b1;
      else if (boundary && decide)
        peaks_known <= 1'b0;

      if (boundary && issue_a && next_tag.last && !next_tag.sweep2)
        decision_pending <= 1'b1;
      else if (boundary && decide)
        decision_pending <= 1'b0;

      if (boundary && keep)
        roots_with_peaks <= roots_with_peaks + 5'd1;
    end
  end

  // slot outputs
  tag_t issue_tag;

  always_comb begin
    if (issue_a)
      issue_tag = next_tag;
    else if (issue_c)
      issue_tag = pending_c;
    else
      issue_tag = pending_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_pass <= PASS_IDLE;
      sweep_cancel <= 1'b0;
    end else begin
      slot_start <= boundary;
      sweep_cancel <= boundary & drop;
      if (boundary) begin
        if (issue_a)
          slot_pass <= PASS_A;
        else if (issue_c)
          slot_pass <= PASS_C;
        else if (issue_b)
          slot_pass <= PASS_B;
        else
          slot_pass <= PASS_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary)
      slot_tag <= issue_tag;
  end

  assign slot_port = slot_tag[1:0];
  assign slot_block = slot_tag[4:2];
  assign slot_root = slot_tag[12:5];

  // RAM release
  // The release pulses one cycle after the boundary that ends the last pass A
  // slot. The transform issues the last ingest read of a pass A (word 31 of
  // the block) one cycle before that, in the last cycle of its slot, so the
  // release can move at most one cycle earlier.
  logic release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      release_pending <= 1'b0;
      ram_release <= 1'b0;
    end else begin
      ram_release <= boundary & (release_pending | (drop & following_done));
      if (boundary)
        release_pending <= final_a;
    end
  end

  // drain
  // Two idle slots after the last pass C its lags are out, and from then on
  // the busy flags cover whatever the detector and the Doppler estimator
  // still hold.
  logic [1:0] drain_slots;
  logic       drained;
  logic       all_issued;

  assign all_issued = following_done & ~still_pending & ~following_b_valid &
                      (~following_c_valid | issue_c);

  assign drained = (drain_slots == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      drain_slots <= '0;
    else if (boundary && all_issued && !drained)
      drain_slots <= drain_slots + 2'd1;
  end

  // end record
  logic [7:0] occasion_number;
  logic       overrun_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      occasion_number <= '0;
      event_ingest_error <= 1'b0;
    end else begin
      event_ingest_error <= end_queued & format_error;
      if (end_queued) begin
        end_valid <= 1'b0;
        occasion_number <= occasion_number + 8'd1;
      end else if (active && drained && !doppler_busy && !detector_busy) begin
        end_valid <= 1'b1;
      end
    end
  end

  // an ignored strobe in the queueing cycle goes into the next end record
  always_ff @(posedge clk) begin
    if (!rst_n)
      overrun_seen <= 1'b0;
    else if (end_queued)
      overrun_seen <= strobe_overrun_event;
    else if (strobe_overrun_event)
      overrun_seen <= 1'b1;
  end

  assign end_data = {1'b1, occasion_number, root_count, roots_with_peaks,
                     ~configured, format_error, overrun_seen, 42'd0};

  // occasions accepted and not yet reported
  logic [1:0] in_process;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_process <= '0;
    else
      in_process <= in_process + 2'(occasion_accept) - 2'(end_queued);
  end

  assign cfg_load_allowed = ~active;

  // engine clock
  // The engine runs from acceptance to the end record and for a while after
  // it and after a reset, so that its synchronous reset and its pipelines
  // settle before the clock stops.
  logic [5:0] engine_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_hold <= '1;
      engine_clock_enable <= 1'b1;
    end else begin
      if (in_process != 2'd0)
        engine_hold <= '1;
      else if (engine_hold != '0)
        engine_hold <= engine_hold - 6'd1;
      engine_clock_enable <= (in_process != 2'd0) | (engine_hold != '0);
    end
  end

endmodule

`default_nettype wire
