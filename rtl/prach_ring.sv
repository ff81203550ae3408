`default_nettype none

// The ring node forwards every word one cycle after its input register, marks
// the frames it serves and puts the register value into the data word of a
// read. A commit locks the register set and raises a request into the clk
// domain, where prach_config takes the set at the next occasion boundary, and
// the set stays locked until the four-phase handshake has completed. Status
// from the core arrives by a second four-phase handshake.
module prach_ring #(
  parameter int ROOTS_MAX = 8
) (
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         ring_clk,
  input  wire logic         ring_rst_n,
  input  wire logic [15:0]  ring_in_data,
  input  wire logic         ring_in_valid,
  output logic      [15:0]  ring_out_data,
  output logic              ring_out_valid,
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

  localparam logic [1:0] OPERATION_NONE = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [1:0] OPERATION_COMMIT = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ROOT_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD_MIN = 8'h04;
  localparam logic [3:0] ADDRESS_ROOT_PAGE = 4'h1;

  localparam logic [15:0] ID_VALUE = 16'h5052;

  // ROOT[s] exists only for the configured number of root slots
  function automatic logic root_address(input logic [7:0] address);
    return address[7:4] == ADDRESS_ROOT_PAGE && 32'(address[3:0]) < ROOTS_MAX;
  endfunction

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_REQUEST,
    COMMIT_RELEASE
  } commit_state_t;

  // Pin registers
  logic [15:0] in_data;
  logic        in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
    end
  end

  // Header decode
  logic       data_phase;
  logic       header_word;
  logic       data_word;
  logic [1:0] header_operation;
  logic       header_done;
  logic [3:0] header_hops;
  logic [7:0] header_address;
  logic       header_open;
  logic       serve_header;
  logic       pass_header;
  logic       header_set_address;
  logic       refuse_header;
  logic       accept_commit;
  logic       locked;

  assign header_word = in_valid && !data_phase;
  assign data_word = in_valid && data_phase;

  assign header_operation = in_data[15:14];
  assign header_done = in_data[13];
  assign header_hops = in_data[11:8];
  assign header_address = in_data[7:0];

  assign header_open = header_operation != OPERATION_NONE && !header_done;
  assign serve_header = header_word && header_open && header_hops == 4'd0;
  assign pass_header = header_word && header_open && header_hops != 4'd0;

  assign header_set_address = header_address == ADDRESS_ROOT_COUNT
                           || header_address == ADDRESS_THRESHOLD
                           || header_address == ADDRESS_THRESHOLD_MIN
                           || root_address(header_address);

  assign refuse_header = serve_header && locked
                      && (header_operation == OPERATION_COMMIT
                          || (header_operation == OPERATION_WRITE && header_set_address));

  assign accept_commit = serve_header && !locked && header_operation == OPERATION_COMMIT;

  // Frame in progress
  logic       frame_served;
  logic       frame_refused;
  logic [1:0] frame_operation;
  logic [7:0] frame_address;
  logic       write_word;
  logic       read_word;
  logic       status_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
      frame_served <= 1'b0;
      frame_refused <= 1'b0;
    end else if (header_word) begin
      data_phase <= 1'b1;
      frame_served <= serve_header;
      frame_refused <= refuse_header;
    end else if (data_word) begin
      data_phase <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_word) begin
      frame_operation <= header_operation;
      frame_address <= header_address;
    end
  end

  assign write_word = data_word && frame_served && !frame_refused
                   && frame_operation == OPERATION_WRITE;
  assign read_word = data_word && frame_served && frame_operation == OPERATION_READ;
  assign status_write = write_word && frame_address == ADDRESS_STATUS;

  // Register set
  logic [4:0]       root_count;
  logic [7:0]       threshold;
  logic [7:0]       threshold_min;
  logic [ROOTS_MAX-1:0][7:0] roots;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      root_count <= 5'(ROOTS_MAX);
      threshold <= 8'd80;
      threshold_min <= 8'd0;
      for (int s = 0; s < ROOTS_MAX; s++) begin
        roots[s] <= 8'(s + 1);
      end
    end else if (write_word) begin
      if (frame_address == ADDRESS_ROOT_COUNT) begin
        root_count <= in_data[4:0];
      end
      if (frame_address == ADDRESS_THRESHOLD) begin
        threshold <= in_data[7:0];
      end
      if (frame_address == ADDRESS_THRESHOLD_MIN) begin
        threshold_min <= in_data[7:0];
      end
      if (root_address(frame_address)) begin
        roots[frame_address[$clog2(ROOTS_MAX)-1:0]] <= in_data[7:0];
      end
    end
  end

  // Commit handshake, ring side
  commit_state_t commit_state;
  logic          commit_request;
  logic          commit_acknowledge;
  logic          commit_acknowledge_sync;

  prach_sync u_commit_acknowledge_sync (
    .clk     (ring_clk),
    .data_in (commit_acknowledge),
    .data_out(commit_acknowledge_sync)
  );

  // A new request never meets the acknowledge of a request dropped by a ring
  // reset. The reset lasts at least four ring cycles, and the core lowers its
  // acknowledge within three clk cycles of seeing the request fall.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_request <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (accept_commit) begin
            commit_request <= 1'b1;
            commit_state <= COMMIT_REQUEST;
          end
        end
        COMMIT_REQUEST: begin
          if (commit_acknowledge_sync) begin
            commit_request <= 1'b0;
            commit_state <= COMMIT_RELEASE;
          end
        end
        default: begin
          if (!commit_acknowledge_sync) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  assign locked = commit_state != COMMIT_IDLE;

  // Status handshake, ring side
  logic       status_request;
  logic       status_request_sync;
  logic [2:0] status_word;
  logic       status_acknowledge;
  logic       status_refresh;
  logic       status_take;

  prach_sync u_status_request_sync (
    .clk     (ring_clk),
    .data_in (status_request),
    .data_out(status_request_sync)
  );

  assign status_take = status_request_sync && !status_acknowledge;

  // status_refresh asks the core to send its configured level again, since a
  // ring reset clears STATUS bit 1 while the core keeps its configuration.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_refresh <= 1'b1;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
      status_refresh <= 1'b0;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  // STATUS
  logic status_configured;
  logic status_refused;
  logic status_ingest_error;
  logic status_strobe_overrun;

  // A set and a write-1-to-clear in one cycle leave the bit set, so that no
  // event is lost.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_configured <= 1'b0;
      status_refused <= 1'b0;
      status_ingest_error <= 1'b0;
      status_strobe_overrun <= 1'b0;
    end else begin
      if (status_write && in_data[2]) begin
        status_refused <= 1'b0;
      end
      if (status_write && in_data[3]) begin
        status_ingest_error <= 1'b0;
      end
      if (status_write && in_data[4]) begin
        status_strobe_overrun <= 1'b0;
      end

      if (refuse_header) begin
        status_refused <= 1'b1;
      end
      if (status_take) begin
        status_configured <= status_word[2];
      end
      if (status_take && status_word[1]) begin
        status_ingest_error <= 1'b1;
      end
      if (status_take && status_word[0]) begin
        status_strobe_overrun <= 1'b1;
      end
    end
  end

  // Read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (frame_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_ROOT_COUNT: read_value[4:0] = root_count;
      ADDRESS_THRESHOLD: read_value[7:0] = threshold;
      ADDRESS_THRESHOLD_MIN: read_value[7:0] = threshold_min;
      ADDRESS_STATUS: read_value[4:0] = {status_strobe_overrun,
                                         status_ingest_error,
                                         status_refused,
                                         status_configured,
                                         locked};
      default: begin
        if (root_address(frame_address)) begin
          read_value[7:0] = roots[frame_address[$clog2(ROOTS_MAX)-1:0]];
        end
      end
    endcase
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
      if (serve_header) begin
        ring_out_data <= {in_data[15:14], 1'b1, in_data[12] | refuse_header, in_data[11:0]};
      end else if (pass_header) begin
        ring_out_data <= {in_data[15:12], header_hops - 4'd1, in_data[7:0]};
      end else if (read_word) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // Core side
  prach_config #(
    .ROOTS_MAX(ROOTS_MAX)
  ) u_config (
    .clk                 (clk),
    .rst_n               (rst_n),
    .commit_request      (commit_request),
    .ring_root_count     (root_count),
    .ring_threshold      (threshold),
    .ring_threshold_min  (threshold_min),
    .ring_roots          (roots),
    .commit_acknowledge  (commit_acknowledge),
    .status_refresh      (status_refresh),
    .status_acknowledge  (status_acknowledge),
    .status_request      (status_request),
    .status_word         (status_word),
    .cfg_load_allowed    (cfg_load_allowed),
    .event_ingest_error  (event_ingest_error),
    .event_strobe_overrun(event_strobe_overrun),
    .cfg_root_count      (cfg_root_count),
    .cfg_threshold       (cfg_threshold),
    .cfg_threshold_min   (cfg_threshold_min),
    .cfg_roots           (cfg_roots),
    .cfg_configured      (cfg_configured),
    .cfg_load_pending    (cfg_load_pending)
  );

endmodule

`default_nettype wire
