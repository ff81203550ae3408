// Self-checking top-level testbench of prach
module prach_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OCCASION_BEATS = 834;
  localparam int BLOCK_BEATS = 139;
  localparam int CASES_MAX = 4;
  localparam int OCCASIONS_MAX = 4;
  localparam int BEATS_MAX = OCCASIONS_MAX * OCCASION_BEATS;
  localparam int RECORDS_MAX = 1024;
  localparam int WRITES_MAX = 64;
  localparam int ROOTS_MAX = 8;
  localparam int CORRELATION_CYCLES = 384;
  localparam int ROOT_CYCLES = 60 * CORRELATION_CYCLES;
  localparam int FILL_CYCLES = 1000;
  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 7.313;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ROOT_COUNT = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD_MIN = 8'h04;
  localparam logic [7:0] ADDR_ROOT = 8'h10;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  localparam logic [15:0] STATUS_LOCKED = 16'h0001;
  localparam logic [15:0] STATUS_CONFIGURED = 16'h0002;
  localparam logic [15:0] STATUS_REFUSED = 16'h0004;
  localparam logic [15:0] STATUS_INGEST_ERROR = 16'h0008;
  localparam logic [15:0] STATUS_OVERRUN = 16'h0010;

  typedef enum int {REFUSE_NO, REFUSE_YES, REFUSE_ANY} refusal_t;
  typedef enum int {STROBE_ACCEPT, STROBE_REMEMBER, STROBE_DROP} strobe_t;

  // clocks
  real  clk_period = 0.941;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin : core_clock
    real low_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    low_time = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(low_time) clk = 1'b1;
      #(clk_period - low_time) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase, and 20 ns is no multiple of the
  // core period, so its edges walk across the whole clk cycle.
  initial begin : ring_clock
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_ing_tdata = '0;
  logic         s_axis_ing_tvalid = 1'b0;
  logic         s_axis_ing_tlast = 1'b0;
  wire          s_axis_ing_tready;
  logic         occ_strobe = 1'b0;
  wire  [63:0]  m_axis_rpt_tdata;
  wire          m_axis_rpt_tvalid;
  wire          m_axis_rpt_tlast;
  logic         m_axis_rpt_tready = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [16:0]  scan_out;
  logic         scan_mode = 1'b0;

  prach dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_ing_tdata  (s_axis_ing_tdata),
    .s_axis_ing_tvalid (s_axis_ing_tvalid),
    .s_axis_ing_tlast  (s_axis_ing_tlast),
    .s_axis_ing_tready (s_axis_ing_tready),
    .occ_strobe        (occ_strobe),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tlast  (m_axis_rpt_tlast),
    .m_axis_rpt_tready (m_axis_rpt_tready),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .scan_mode         (scan_mode),
    .scan_in           (17'd0),
    .scan_out          (scan_out)
  );

  // failures
  string test_name = "workload";
  int    errors = 0;
  int    max_errors = 1;

  string error_q[$];
  int    errors_posted = 0;

  // Checks only post their message. Every call of a function or task is
  // expanded in place by the simulator, so the printing sits in one process.
  function automatic void error(input string message);
    error_q.push_back($sformatf("ERROR %t [%s]: %s", $realtime, test_name, message));
    errors_posted++;
  endfunction

  always @(errors_posted) begin
    while (error_q.size() != 0) begin
      $display("%s", error_q.pop_front());
      errors++;
    end
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void note(input string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // Reset timing as the design sees it. Each reset pin passes two flops,
  // which reset every ring register. In the core they clear the ingest and
  // report pin registers, and a third flop resets the rest one edge later.
  // Both leave reset together. At an edge the registers are reset when live
  // is low (core_pins_live for the core's pin registers), and the pins
  // sampled at an edge come from a reset when held is high. scan_mode keeps
  // both domains live whatever the pins do.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_sync3 = 1'b0;
  logic core_held = 1'b1;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  logic ring_held = 1'b1;
  wire  core_live = core_sync3 | scan_mode;
  wire  core_pins_live = (core_sync2 & core_sync3) | scan_mode;
  wire  ring_live = ring_sync2 | scan_mode;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
    core_held <= !core_pins_live;
  end

  always @(posedge ring_clk) begin
    ring_sync1 <= ring_rst_n;
    ring_sync2 <= ring_sync1;
    ring_held <= !ring_live;
  end

  logic   checks_on = 1'b0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // stream rules
  int ingest_violations;
  int report_violations;

  prach_tb_stream_check #(.NAME("ingest"), .WIDTH(128), .DUT_IS_MASTER(1'b0)) ingest_check (
    .clk           (clk),
    .enable        (checks_on),
    .exempt        (!rst_n || !core_live),
    .idle_required (core_held),
    .valid         (s_axis_ing_tvalid),
    .ready         (s_axis_ing_tready),
    .last          (s_axis_ing_tlast),
    .data          (s_axis_ing_tdata),
    .violations    (ingest_violations)
  );

  prach_tb_stream_check #(.NAME("report"), .WIDTH(64), .DUT_IS_MASTER(1'b1)) report_check (
    .clk           (clk),
    .enable        (checks_on),
    .exempt        (!core_live),
    .idle_required (core_held),
    .valid         (m_axis_rpt_tvalid),
    .ready         (m_axis_rpt_tready),
    .last          (m_axis_rpt_tlast),
    .data          (m_axis_rpt_tdata),
    .violations    (report_violations)
  );

  always @(ingest_violations, report_violations) begin
    if (ingest_violations != 0 || report_violations != 0) error("AXI4-Stream rule broken");
  end

  // no handshake while the core's registers reset
  always @(posedge clk) begin
    if (checks_on && !core_live) begin
      if (s_axis_ing_tvalid && s_axis_ing_tready) error("ingest transfer on an edge at which the core's registers reset");
      if (m_axis_rpt_tvalid && m_axis_rpt_tready) error("report record taken on an edge at which the core's registers reset");
    end
  end

  // ingest monitor
  strobe_t strobe_kind = STROBE_ACCEPT;
  int      strobes_waiting = 0;
  logic    ingest_open = 1'b0;
  logic    ingest_closing = 1'b0;
  int      ingest_count = 0;
  int      occasions_opened = 0;
  longint  last_beat_cycle = 0;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!core_live) begin
        strobes_waiting = 0;
        ingest_open = 1'b0;
        ingest_closing = 1'b0;
        ingest_count = 0;
      end else begin
        if (ingest_closing && s_axis_ing_tready) error("tready still high in the cycle after the 834th transfer");
        ingest_closing = 1'b0;

        if (occ_strobe && strobe_kind != STROBE_DROP) strobes_waiting++;

        if (s_axis_ing_tready && !ingest_open && !core_held) begin
          if (strobes_waiting == 0) error("tready rose with no strobe to open an occasion");
          else strobes_waiting--;
          ingest_open = 1'b1;
          ingest_count = 0;
          occasions_opened++;
        end

        if (ingest_open) begin
          if (!s_axis_ing_tready) begin
            error($sformatf("tready fell after %0d transfers of an occasion", ingest_count));
            ingest_open = 1'b0;
          end else if (s_axis_ing_tvalid) begin
            ingest_count++;
            if (ingest_count == OCCASION_BEATS) begin
              ingest_open = 1'b0;
              ingest_closing = 1'b1;
              last_beat_cycle = cycle;
            end
          end
        end
      end
    end
  end

  // report monitor
  logic [64:0] expect_q[$];
  int          bound_q[$];
  bit          timing_on = 1'b1;
  int          records_taken = 0;
  int          end_records = 0;
  longint      occasion_cycles = 0;
  logic        core_held_seen = 1'b1;

  // With collect_on set, records go to collect_q unchecked, for an
  // occasion that may run on either of two settings.
  bit          collect_on = 1'b0;
  logic [64:0] collect_q[$];

  function automatic void take_record(input logic [64:0] record);
    logic [64:0] wanted;
    records_taken++;
    if (collect_on) begin
      collect_q.push_back(record);
      if (record[64]) end_records++;
      return;
    end
    if (expect_q.size() == 0) begin
      error($sformatf("unexpected report record %h_%h", record[64], record[63:0]));
      return;
    end
    wanted = expect_q.pop_front();
    if (record != wanted)
      error($sformatf("report record %0d: expected %h_%h, seen %h_%h", records_taken, wanted[64], wanted[63:0],
                      record[64], record[63:0]));
    if (record[64]) begin
      end_records++;
      occasion_cycles = cycle - last_beat_cycle;
      note($sformatf("end record %0d, %0d cycles after the last beat", end_records, occasion_cycles));
      if (bound_q.size() != 0 && timing_on && occasion_cycles > bound_q[0])
        error($sformatf("the occasion took %0d cycles, more than %0d", occasion_cycles, bound_q[0]));
      if (bound_q.size() != 0) void'(bound_q.pop_front());
    end
  endfunction

  // A core reset clears the records not yet sent, so the rest of the
  // expected occasion goes when the outputs first show the reset.
  always @(posedge clk) begin
    if (checks_on) begin
      if (core_held && !core_held_seen) begin
        expect_q.delete();
        bound_q.delete();
      end
      core_held_seen = core_held;
      if (!core_held && m_axis_rpt_tvalid && m_axis_rpt_tready) take_record({m_axis_rpt_tlast, m_axis_rpt_tdata});
    end
  end

  // With steady set, every cycle with tready high must take a record until
  // the end record of the occasion leaves.
  bit steady = 1'b0;

  always @(posedge clk) begin
    if (checks_on && steady && !core_held && m_axis_rpt_tready) begin
      if (!m_axis_rpt_tvalid) begin
        error("the report stream ran dry before the end record");
        steady = 1'b0;
      end else if (m_axis_rpt_tlast) begin
        steady = 1'b0;
      end
    end
  end

  // report sink
  // With ready_spacing set, tready is high for one cycle in every
  // ready_spacing cycles.
  int ready_percent = 100;
  int stall_cycles = 0;
  int ready_spacing = 0;
  int ready_phase = 0;

  always @(negedge clk) begin
    if (stall_cycles > 0) begin
      stall_cycles--;
      m_axis_rpt_tready = 1'b0;
    end else if (ready_spacing > 0) begin
      ready_phase = (ready_phase + 1) % ready_spacing;
      m_axis_rpt_tready = ready_phase == 0;
    end else begin
      m_axis_rpt_tready = $urandom_range(99, 0) < ready_percent;
    end
  end

  // ring monitor
  logic [15:0] ring_out_q[$];
  int          ring_latency = 0;
  logic        ring_latency_not_one = 1'b0;
  logic [1:0]  ring_taken = 2'b00;
  logic        ring_reset_last = 1'b0;
  logic        ring_held_seen = 1'b1;
  logic        ring_expected_valid;

  // The forwarding delay is taken from the first word and must then hold.
  always @(posedge ring_clk) begin
    if (checks_on) begin
      if (ring_held && !ring_held_seen) ring_out_q.delete();
      ring_held_seen = ring_held;
      if (ring_held) begin
        if (ring_out_valid) error("ring_out_valid high while the ring is in reset");
      end else begin
        if (ring_latency == 0) begin
          if (ring_out_valid) begin
            if (ring_taken[0] && !ring_latency_not_one) ring_latency = 1;
            else if (ring_taken[1]) ring_latency = 2;
            else error("ring word forwarded with none taken");
            if (ring_latency != 0) note($sformatf("ring words leave %0d ring_clk edges after they are taken", ring_latency));
          end else if (ring_taken[0]) begin
            ring_latency_not_one = 1'b1;
          end
        end else begin
          ring_expected_valid = ring_latency == 1 ? ring_taken[0] : ring_taken[1] && !ring_reset_last;
          if (ring_out_valid != ring_expected_valid)
            error($sformatf("ring_out_valid is %0d, the word taken %0d cycles before says %0d",
                            ring_out_valid, ring_latency, ring_expected_valid));
        end
        if (ring_out_valid) ring_out_q.push_back(ring_out_data);
      end
    end
    ring_taken = {ring_taken[0], ring_in_valid && ring_live};
    ring_reset_last = !ring_live;
  end

  // clk cycle in which the node takes the data word of a commit for it,
  // which is when the commit is served
  longint      commit_taken_cycle = 0;
  bit          ring_word_is_data = 1'b0;
  logic [15:0] ring_header_taken = '0;

  // Whether the node must forward the data word of the frame in flight. A
  // word taken at an edge leaves at the second edge after it, unless the
  // ring is in reset at the edge between, so a ring reset that starts
  // during a frame loses it or not by this rule alone. The ring driver
  // clears ring_answer_due when it starts a frame.
  bit          ring_data_staged = 1'b0;
  bit          ring_answer_due = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_data_staged && ring_live) ring_answer_due = 1'b1;
    ring_data_staged = 1'b0;
    if (!ring_live) begin
      ring_word_is_data = 1'b0;
    end else if (ring_in_valid) begin
      if (ring_word_is_data && ring_header_taken[15:8] == {OP_COMMIT, 2'b00, 4'd0}) commit_taken_cycle = cycle;
      if (ring_word_is_data) ring_data_staged = 1'b1;
      ring_header_taken = ring_in_data;
      ring_word_is_data = !ring_word_is_data;
    end
  end

  // watchdog
  longint watchdog_cycles = 400000;

  initial begin : watchdog
    wait (checks_on);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < watchdog_cycles) @(posedge clk);
    $display("ERROR %t [%s]: watchdog, the run passed %0d clk cycles", $realtime, test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // test vectors
  string        case_name [CASES_MAX];
  int           case_writes [CASES_MAX];
  int           case_occasions [CASES_MAX];
  int           case_first_record [CASES_MAX][OCCASIONS_MAX + 1];
  logic [128:0] beat_store [CASES_MAX * BEATS_MAX];
  logic [64:0]  record_store [CASES_MAX * RECORDS_MAX];
  logic [23:0]  write_store [CASES_MAX * WRITES_MAX];

  logic [131:0] beat_file [BEATS_MAX];
  logic [67:0]  record_file [RECORDS_MAX];
  logic [27:0]  write_file [WRITES_MAX];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // The bench runs from the project's root.
  string cases_folder = "tests/cases";

  // Every array is filled with ones first, so the first entry whose flag
  // digit stays F marks the end of the file.
  task automatic load_case(input int slot, input string name);
    string directory;
    int    beats;
    int    records;
    int    writes;
    int    occasion;
    directory = {cases_folder, "/", name, "/"};
    case_name[slot] = name;
    foreach (case_first_record[slot][i]) case_first_record[slot][i] = 0;
    if (!file_exists({directory, "beats.hex"}) || !file_exists({directory, "expected.hex"}) ||
        !file_exists({directory, "config.hex"})) begin
      error($sformatf("test case %s is missing a file", name));
      return;
    end

    foreach (beat_file[i]) beat_file[i] = '1;
    foreach (record_file[i]) record_file[i] = '1;
    foreach (write_file[i]) write_file[i] = '1;
    $readmemh({directory, "beats.hex"}, beat_file);
    $readmemh({directory, "expected.hex"}, record_file);
    $readmemh({directory, "config.hex"}, write_file);

    beats = 0;
    while (beats < BEATS_MAX && beat_file[beats][131:128] != 4'hf) begin
      if (beat_file[beats][131:129] != 3'd0) error($sformatf("case %s: beat %0d has unknown flags", name, beats));
      beat_store[slot * BEATS_MAX + beats] = beat_file[beats][128:0];
      beats++;
    end
    records = 0;
    occasion = 0;
    while (records < RECORDS_MAX && record_file[records][67:64] != 4'hf) begin
      if (record_file[records][67:65] != 3'd0 || record_file[records][64] != record_file[records][63])
        error($sformatf("case %s: record %0d has a bad type or tlast", name, records));
      record_store[slot * RECORDS_MAX + records] = record_file[records][64:0];
      records++;
      if (record_file[records - 1][64] && occasion < OCCASIONS_MAX) begin
        occasion++;
        case_first_record[slot][occasion] = records;
      end
    end
    writes = 0;
    while (writes < WRITES_MAX && write_file[writes][27:24] != 4'hf) begin
      write_store[slot * WRITES_MAX + writes] = write_file[writes][23:0];
      writes++;
    end

    case_writes[slot] = writes;
    case_occasions[slot] = occasion;
    if (beats == 0 || beats % OCCASION_BEATS != 0 || beats / OCCASION_BEATS != occasion ||
        case_first_record[slot][occasion] != records)
      error($sformatf("case %s: %0d beats and %0d records (%0d end records) do not match", name, beats,
                      records, occasion));
  endtask

  // bench state
  int occasion_number = 0;
  bit configured = 1'b0;

  function automatic int record_roots(input logic [64:0] record);
    return int'(record[54:50]);
  endfunction

  // Queues the records of one occasion of a case. The fields that depend on
  // the run (occasion number, default settings, strobe overrun and, where
  // asked, the ingest error) are set from the bench's own count. It returns
  // the cycle budget for the occasion.
  //
  // With the reports taken at once, an occasion must end within
  // CORRELATION_CYCLES a correlation, 48 correlations for a root with a peak
  // and 26 for one whose sweep 2 is dropped, plus FILL_CYCLES for fill and
  // drain.
  function automatic int expect_occasion(input int slot, input int index, input bit overrun,
                                         input int ingest_error = -1);
    logic [64:0] record;
    int          roots;
    roots = 1;
    for (int i = case_first_record[slot][index]; i < case_first_record[slot][index + 1]; i++) begin
      record = record_store[slot * RECORDS_MAX + i];
      if (record[64]) begin
        record[62:55] = 8'(occasion_number);
        record[44] = !configured;
        record[42] = overrun;
        if (ingest_error >= 0) record[43] = ingest_error[0];
        roots = record_roots(record);
        bound_q.push_back((int'(record[49:45]) * 48 + (roots - int'(record[49:45])) * 26) * CORRELATION_CYCLES +
                       FILL_CYCLES);
      end
      expect_q.push_back(record);
    end
    occasion_number = (occasion_number + 1) % 256;
    return roots * ROOT_CYCLES + 20000;
  endfunction

  task automatic wait_reports(input int timeout, input string what);
    int waited;
    waited = 0;
    while (expect_q.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        error($sformatf("%s: %0d records still missing after %0d cycles", what, expect_q.size(), timeout));
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ingest driver
  logic ingest_stop = 1'b0;
  int   beats_running = 0;
  int   beat_requests = 0;
  int   beat_first = 0;
  bit   beat_fix_tlast = 1'b0;
  int   beat_gap_percent = 0;
  // The last beat of an occasion is not offered before this clk cycle.
  longint last_beat_release = 0;

  task automatic pulse_strobe(input strobe_t kind);
    int opened;
    @(negedge clk);
    occ_strobe = 1'b1;
    strobe_kind = kind;
    opened = occasions_opened;
    @(negedge clk);
    occ_strobe = 1'b0;
    if (kind == STROBE_ACCEPT) begin
      repeat (5) @(posedge clk);
      @(negedge clk);
      if (occasions_opened == opened && !ingest_stop)
        error("an occasion strobe on a ready block did not raise tready within four cycles");
    end
  endtask

  // One process drives every occasion and the tests post requests to it,
  // which keeps the inlined test code small.
  initial begin : ingest_driver
    logic [128:0] beat;
    int           served;
    int           sent;
    bit           offered;
    bit           taken;
    served = 0;
    forever begin
      wait (beat_requests != served);
      served++;
      sent = 0;
      offered = 1'b0;
      taken = 1'b0;
      while (sent < OCCASION_BEATS) begin
        @(negedge clk);

        // On a core reset the beat on offer stays up until the first edge at
        // which the core's registers reset, so a transfer there would show.
        if (ingest_stop) begin
          while (ingest_stop && core_live) @(posedge clk);
          @(negedge clk);
          break;
        end
        if (taken) begin
          sent++;
          offered = 1'b0;
        end
        if (sent == OCCASION_BEATS) break;
        if (!offered && !(sent == OCCASION_BEATS - 1 && cycle < last_beat_release) &&
            $urandom_range(99, 0) >= beat_gap_percent) begin
          beat = beat_store[beat_first + sent];
          s_axis_ing_tdata = beat[127:0];
          s_axis_ing_tlast = beat_fix_tlast ? sent % BLOCK_BEATS == BLOCK_BEATS - 1 : beat[128];
          offered = 1'b1;
        end else if (!offered) begin
          s_axis_ing_tdata = {$urandom, $urandom, $urandom, $urandom};
          s_axis_ing_tlast = 1'($urandom);
        end
        s_axis_ing_tvalid = offered;
        taken = offered && s_axis_ing_tready;
      end
      s_axis_ing_tvalid = 1'b0;
      beats_running = 0;
    end
  end

  task automatic drive_beats(input int slot, input int index, input bit fix_tlast, input int gap_percent);
    wait (beats_running == 0);
    beat_first = slot * BEATS_MAX + index * OCCASION_BEATS;
    beat_fix_tlast = fix_tlast;
    beat_gap_percent = gap_percent;
    beats_running = 1;
    beat_requests++;
    wait (beats_running == 0);
  endtask

  // The strobe and the first beat go out in the same cycle.
  task automatic run_beats(input int slot, input int index, input strobe_t kind, input bit fix_tlast = 1'b0,
                           input int gap_percent = 0);
    fork
      pulse_strobe(kind);
      drive_beats(slot, index, fix_tlast, gap_percent);
    join
  endtask

  task automatic run_occasion(input int slot, input int index, input int gap_percent = 0);
    int budget;
    budget = expect_occasion(slot, index, 1'b0);
    run_beats(slot, index, STROBE_ACCEPT, 1'b0, gap_percent);
    wait_reports(budget, $sformatf("occasion %0d of %s", index, case_name[slot]));
  endtask

  // ring driver
  logic ring_abort = 1'b0;
  int   ring_gap_max = 0;


  typedef enum logic [1:0] {CHECK_NONE, CHECK_SERVED, CHECK_READ, CHECK_EXACT} frame_check_t;

  typedef struct packed {
    logic [15:0]  header;
    logic [15:0]  data;
    frame_check_t check;
    refusal_t     refusal;
    logic [15:0]  mask;
    logic [15:0]  expected;
    logic [15:0]  expected_header;
  } frame_t;

  frame_t      frame_q[$];
  string       frame_what_q[$];
  logic [15:0] frame_header_out = '0;
  logic [15:0] frame_data_out = '0;
  bit          frame_ok = 1'b0;
  int          frame_requests = 0;
  int          frame_replies = 0;
  bit          poll_active = 1'b0;
  logic [15:0] poll_mask = '0;
  logic [15:0] poll_value = '0;
  string       poll_what = "";

  function automatic logic [15:0] ring_header(input logic [1:0] op, input logic done, input logic refused,
                                              input logic [3:0] hop, input logic [7:0] address);
    return {op, done, refused, hop, address};
  endfunction

  // A frame for this node must leave with done set, the refused bit as
  // expected, and the data word kept unless it is a read.
  function automatic void check_frame(input frame_t frame, input string what, input logic [15:0] header_out,
                                      input logic [15:0] data_out);
    logic [1:0] op;
    logic [7:0] address;
    op = frame.header[15:14];
    address = frame.header[7:0];
    if (frame.check == CHECK_EXACT) begin
      if (header_out != frame.expected_header || data_out != frame.expected)
        error($sformatf("frame %h %h left as %h %h, expected %h %h %s", frame.header, frame.data, header_out,
                        data_out, frame.expected_header, frame.expected, what));
    end else if (frame.check != CHECK_NONE) begin
      if (header_out[15:13] != {op, 1'b1} || header_out[11:0] != {4'd0, address})
        error($sformatf("ring frame for address %h, operation %0d: header left as %h", address, op, header_out));
      if (frame.refusal == REFUSE_NO && header_out[12])
        error($sformatf("ring operation %0d on address %h was refused", op, address));
      if (frame.refusal == REFUSE_YES && !header_out[12])
        error($sformatf("ring operation %0d on address %h was not refused", op, address));
      if (op != OP_READ && data_out != frame.data)
        error($sformatf("data word %h of operation %0d on address %h left as %h", frame.data, op, address,
                        data_out));
      if (frame.check == CHECK_READ && (data_out & frame.mask) != frame.expected)
        error($sformatf("register %h reads %h, expected %h under mask %h %s", address, data_out, frame.expected,
                        frame.mask, what));
    end
  endfunction

  function automatic void post_frame(input logic [15:0] header, input logic [15:0] data,
                                     input frame_check_t check = CHECK_SERVED, input refusal_t refusal = REFUSE_NO,
                                     input logic [15:0] expected = '0, input logic [15:0] mask = 16'hffff,
                                     input string what = "", input logic [15:0] expected_header = '0);
    frame_t frame;
    frame.header = header;
    frame.data = data;
    frame.check = check;
    frame.refusal = refusal;
    frame.mask = mask;
    frame.expected = expected;
    frame.expected_header = expected_header;
    frame_q.push_back(frame);
    frame_what_q.push_back(what);
  endfunction

  function automatic void post_write(input logic [7:0] address, input logic [15:0] value,
                                     input refusal_t refusal = REFUSE_NO);
    post_frame(ring_header(OP_WRITE, 1'b0, 1'b0, 4'd0, address), value, CHECK_SERVED, refusal);
  endfunction

  function automatic void post_read(input logic [7:0] address, input logic [15:0] expected, input string what = "",
                                    input logic [15:0] mask = 16'hffff);
    post_frame(ring_header(OP_READ, 1'b0, 1'b0, 4'd0, address), 16'($urandom), CHECK_READ, REFUSE_NO,
               expected, mask, what);
  endfunction

  function automatic void post_commit(input refusal_t refusal = REFUSE_NO);
    post_frame(ring_header(OP_COMMIT, 1'b0, 1'b0, 4'd0, 8'h00), 16'($urandom), CHECK_SERVED, refusal);
  endfunction

  // The ring driver sends the posted frames in order, one at a time, and
  // checks the two words that the node forwards for each. While a poll is
  // active it repeats a STATUS read until the value shows.
  initial begin : ring_driver
    frame_t frame;
    string  what;
    int     waited;
    int     polls;
    bit     header_sent;
    forever begin
      wait (frame_requests != frame_replies);
      polls = 0;
      while (frame_q.size() != 0) begin
        frame = frame_q.pop_front();
        what = frame_what_q.pop_front();
        frame_ok = 1'b0;
        frame_header_out = '0;
        frame_data_out = '0;
        if (ring_out_q.size() != 0) begin
          error($sformatf("ring word %h forwarded outside any frame", ring_out_q[0]));
          ring_out_q.delete();
        end
        @(negedge ring_clk);
        ring_answer_due = 1'b0;
        header_sent = 1'b0;
        if (!ring_abort) begin
          header_sent = 1'b1;
          ring_in_valid = 1'b1;
          ring_in_data = frame.header;
          repeat ($urandom_range(ring_gap_max, 0)) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 16'($urandom);
          end
          @(negedge ring_clk);
        end

        // Once the header is out, the data word follows even when a ring
        // reset has started, and the frame is judged by the node's own reset
        // timing. No word of the frame can leave once the ring shows reset.
        if (header_sent) begin
          ring_in_valid = 1'b1;
          ring_in_data = frame.data;
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = 16'($urandom);
          waited = 0;
          while (ring_out_q.size() < 2 && !ring_held && waited <= 4) begin
            @(negedge ring_clk);
            waited++;
          end
          if (ring_out_q.size() >= 2) begin
            frame_header_out = ring_out_q.pop_front();
            frame_data_out = ring_out_q.pop_front();
            frame_ok = 1'b1;
            if (!ring_answer_due)
              error($sformatf("ring frame %h %h answered, though the ring reset took effect before its data word could leave %s",
                              frame.header, frame.data, what));
            check_frame(frame, what, frame_header_out, frame_data_out);
          end else begin
            ring_out_q.delete();
            if (ring_answer_due)
              error($sformatf("ring frame %h %h was not forwarded %s", frame.header, frame.data, what));
          end
        end
        ring_in_valid = 1'b0;

        if (poll_active) begin
          polls++;
          if ((frame_data_out & poll_mask) == poll_value && frame_ok) begin
            poll_active = 1'b0;
          end else if (polls >= 60 || ring_abort) begin
            error($sformatf("STATUS %h never showed %h under mask %h: %s", frame_data_out, poll_value, poll_mask,
                            poll_what));
            poll_active = 1'b0;
          end else begin
            repeat (2) @(negedge ring_clk);
            post_frame(ring_header(OP_READ, 1'b0, 1'b0, 4'd0, ADDR_STATUS), 16'($urandom));
          end
        end
      end
      frame_replies++;
    end
  end

  task automatic ring_run();
    frame_requests++;
    wait (frame_replies == frame_requests);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, input refusal_t refusal = REFUSE_NO);
    post_write(address, value, refusal);
    ring_run();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    post_frame(ring_header(OP_READ, 1'b0, 1'b0, 4'd0, address), 16'($urandom));
    ring_run();
    value = frame_data_out;
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input string what = "");
    post_read(address, expected, what);
    ring_run();
  endtask

  task automatic ring_commit(input refusal_t refusal = REFUSE_NO);
    post_commit(refusal);
    ring_run();
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input string what);
    poll_mask = mask;
    poll_value = value;
    poll_what = what;
    poll_active = 1'b1;
    post_frame(ring_header(OP_READ, 1'b0, 1'b0, 4'd0, ADDR_STATUS), 16'($urandom));
    ring_run();
  endtask

  function automatic logic [15:0] register_mask(input logic [7:0] address);
    if (address == ADDR_ROOT_COUNT) return 16'h001f;
    if (address == ADDR_THRESHOLD || address == ADDR_THRESHOLD_MIN || address[7:4] == 4'h1) return 16'h00ff;
    if (address == ADDR_ID) return 16'hffff;
    return 16'h0000;
  endfunction

  function automatic void post_reset_values(input bit every_root);
    post_read(ADDR_ID, 16'h5052, "(ID)");
    post_read(ADDR_ROOT_COUNT, 16'(ROOTS_MAX), "(reset value)");
    post_read(ADDR_THRESHOLD, 16'd80, "(reset value)");
    post_read(ADDR_THRESHOLD_MIN, 16'd0, "(reset value)");
    post_read(ADDR_STATUS, 16'h0000, "(reset value, bit 1 follows the core)", ~STATUS_CONFIGURED);
    for (int s = 0; s < ROOTS_MAX; s++) begin
      if (every_root || s == 0 || s == ROOTS_MAX - 1) post_read(ADDR_ROOT + 8'(s), 16'(s + 1), "(reset value)");
    end
  endfunction

  task automatic check_reset_values(input bit every_root = 1'b1);
    post_reset_values(every_root);
    ring_run();
  endtask

  // The ROOT_COUNT of a case can be replaced, to check that 0 counts as 1
  // and values above ROOTS_MAX as ROOTS_MAX.
  function automatic void post_config(input int slot, input int root_count);
    logic [7:0]  address;
    logic [15:0] value;
    bit          root_count_written;
    root_count_written = 1'b0;
    for (int i = 0; i < case_writes[slot]; i++) begin
      {address, value} = write_store[slot * WRITES_MAX + i];
      if (address == ADDR_ROOT_COUNT && root_count >= 0) begin
        value = 16'(root_count);
        root_count_written = 1'b1;
      end
      post_write(address, value);
    end
    if (root_count >= 0 && !root_count_written) post_write(ADDR_ROOT_COUNT, 16'(root_count));
  endfunction

  task automatic write_config(input int slot, input int root_count = -1);
    post_config(slot, root_count);
    ring_run();
  endtask

  task automatic check_config(input int slot);
    logic [7:0]  address;
    logic [15:0] value;
    for (int i = 0; i < case_writes[slot]; i++) begin
      {address, value} = write_store[slot * WRITES_MAX + i];
      if (address != ADDR_STATUS) post_read(address, value & register_mask(address), "(as written)");
    end
    ring_run();
  endtask

  task automatic configure(input int slot, input int root_count = -1);
    if (case_writes[slot] == 0) return;
    post_config(slot, root_count);
    post_commit();
    ring_run();
    wait_status(STATUS_LOCKED | STATUS_CONFIGURED, STATUS_CONFIGURED, "commit on an idle core");
    configured = 1'b1;
  endtask

  // The root count of the case's end record picks the clamp to try.
  function automatic int clamped_root_count(input int slot);
    int roots;
    roots = record_roots(record_store[slot * RECORDS_MAX + case_first_record[slot][1] - 1]);
    if (roots == ROOTS_MAX) return 31;
    if (roots == 1) return 0;
    return -1;
  endfunction

  // resets
  // The ingest driver drops its beat itself, once the core has reset.
  task automatic core_reset_start();
    @(negedge clk);
    rst_n = 1'b0;
    ingest_stop = 1'b1;
    occ_strobe = 1'b0;
  endtask

  // The release returns two cycles after the pin rises, before the last edge
  // at which the core is still in reset. Whatever the caller drives at its
  // next falling edge then lands on the first edge that takes an input.
  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    ingest_stop = 1'b0;
    occasion_number = 0;
    configured = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic core_reset(input int cycles);
    core_reset_start();
    repeat (cycles - 1) @(negedge clk);
    core_reset_end();
  endtask

  // The ring driver finishes a frame whose header is out, so a reset does
  // not touch ring_in_valid here.
  task automatic ring_reset_start();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_abort = 1'b1;
  endtask

  task automatic ring_reset_end();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_abort = 1'b0;
  endtask

  task automatic ring_reset(input int cycles);
    ring_reset_start();
    repeat (cycles - 1) @(negedge ring_clk);
    ring_reset_end();
    @(negedge ring_clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    checks_on = 1'b1;
    ring_expect(ADDR_ID, 16'h5052, "(ID)");
  endtask

  // tests

  task automatic test_case(input string name, input int gap_percent = 0);
    int override;
    load_case(0, name);
    power_up();
    override = clamped_root_count(0);
    configure(0, override);
    if (override >= 0) ring_expect(ADDR_ROOT_COUNT, 16'(override), "(read back as written)");
    for (int i = 0; i < case_occasions[0]; i++) run_occasion(0, i, gap_percent);
  endtask

  // The ranking case, then a list filled by its seven largest sums first,
  // then sums of 256 M and 256 M + 1 with T below and above 256 M, and with
  // THRESHOLD_MIN 0
  task automatic test_ranking();
    test_case("ranking", 20);
    load_case(1, "list_fill");
    configure(1);
    run_occasion(1, 0);

    load_case(2, "straddle_low_threshold");
    load_case(3, "straddle_high_threshold");
    configure(2);
    run_occasion(2, 0);
    configure(3);
    run_occasion(3, 0);
    load_case(1, "straddle_no_minimum");
    configure(1);
    run_occasion(1, 0);
  endtask

  task automatic test_workload();
    test_case("workload");
    $display("FIGURE occasion_cycles %0d", occasion_cycles);
  endtask

  // The second strobe comes while the first occasion is processed, so the
  // block keeps it and opens the occasion once ready, also when the last
  // root of the first occasion had no peak.
  task automatic test_two_occasions();
    int budget;
    load_case(0, "two_occasions");
    power_up();
    configure(0);
    budget = expect_occasion(0, 0, 1'b0);
    run_beats(0, 0, STROBE_ACCEPT);
    wait_cycles(200);
    budget += expect_occasion(0, 1, 1'b0);
    run_beats(0, 1, STROBE_REMEMBER);
    wait_reports(budget, "two occasions");
    if (end_records != 2) error($sformatf("%0d end records for two occasions", end_records));
  endtask

  task automatic test_nodetect();
    int budget;
    load_case(0, "nodetect");
    power_up();
    configure(0, clamped_root_count(0));
    run_occasion(0, 0);
    budget = expect_occasion(0, 0, 1'b0);
    run_beats(0, 0, STROBE_ACCEPT, 1'b0, 30);
    wait_reports(budget, "second occasion");

    // quiet beam, F = 0
    note("quiet occasion with THRESHOLD_MIN at 0 and at 1");
    load_case(1, "quiet");
    load_case(2, "quiet_minimum");
    configure(1);
    run_occasion(1, 0);
    configure(2);
    run_occasion(2, 0);
  endtask

  // Two occasions of one case, the second strobe kept while the first is
  // processed. Stalls longer than a root's time then hold more records than
  // the report FIFO takes, so the engine must wait at a slot boundary
  // without losing any. Then a case of eight records a root runs against a
  // report sink that takes nothing until all three roots are through, so
  // the last root's records meet a full FIFO, and then one record every
  // few cycles, which must see every record up to the end record without a
  // gap. Last, two roots of eight records fill the FIFO while a third is
  // still pushing, so the engine stalls before the sweep 2 of the fourth
  // root until the sink takes again.
  task automatic test_backpressure();
    string name;
    int    budget;
    int    taken;
    name = "ranking";
    void'($value$plusargs("case=%s", name));
    load_case(0, name);
    load_case(1, "backlog");
    load_case(2, "stall");
    power_up();
    configure(0);
    timing_on = 1'b0;
    ready_percent = 60;
    budget = expect_occasion(0, 0, 1'b0);
    budget += expect_occasion(0, 0, 1'b0) + 3 * ROOT_CYCLES;
    fork
      begin
        run_beats(0, 0, STROBE_ACCEPT, 1'b0, 30);
        wait_cycles(100);
        run_beats(0, 0, STROBE_REMEMBER, 1'b0, 30);
      end
      begin
        while (!m_axis_rpt_tvalid) @(negedge clk);
        stall_cycles = ROOT_CYCLES + $urandom_range(2000, 0);
        while (stall_cycles != 0) @(negedge clk);
        taken = records_taken;
        while (records_taken < taken + 4 && expect_q.size() > 1) @(negedge clk);
        stall_cycles = ROOT_CYCLES + $urandom_range(3000, 0);
      end
    join
    wait_reports(budget, "occasions under backpressure");

    // full FIFO at the end of a root
    note("report FIFO full while the last root pushes its records");
    configure(1);
    ready_percent = 0;
    taken = records_taken;
    budget = expect_occasion(1, 0, 1'b0);
    run_beats(1, 0, STROBE_ACCEPT);
    wait_cycles(3 * ROOT_CYCLES);
    if (records_taken != taken) error("a record was taken while tready was low");
    steady = 1'b1;
    ready_spacing = 4;
    wait_reports(budget, "eight records a root against a full FIFO");
    if (steady) error("the end record never left");
    ready_spacing = 0;
    ready_percent = 100;

    // engine stall in mid-occasion
    note("engine stalled before a sweep 2 by a full report FIFO");
    configure(2);
    ready_percent = 0;
    taken = records_taken;
    budget = expect_occasion(2, 0, 1'b0);
    run_beats(2, 0, STROBE_ACCEPT);
    wait_cycles(3 * ROOT_CYCLES);
    if (records_taken != taken) error("a record was taken while tready was low");
    ready_percent = 100;
    wait_reports(budget, "four roots of eight records after an engine stall");
  endtask

  // The block starts unconfigured and the commit comes while the occasion
  // is collected, so it applies to that occasion and its configured level
  // goes to the ring. A strobe during collection is kept, and a second one
  // is dropped while that level is on its way, which marks the end record
  // and STATUS. The kept strobe opens an occasion with the same beats and
  // correct tlast, which must report the same peaks without either flag.
  task automatic test_ingest_error();
    int budget;
    load_case(0, "ingest_error");
    power_up();
    write_config(0);
    configured = 1'b1;
    budget = expect_occasion(0, 0, 1'b1);
    budget += expect_occasion(0, 0, 1'b0, 0);
    fork
      run_beats(0, 0, STROBE_ACCEPT);
      begin
        while (ingest_count < 100) @(negedge clk);
        pulse_strobe(STROBE_REMEMBER);
        fork
          ring_commit();
          begin
            repeat (2) @(negedge ring_clk);
            @(posedge ring_clk);
            wait_cycles(40);
            pulse_strobe(STROBE_DROP);
          end
        join
        if (ingest_count >= OCCASION_BEATS) error("the commit came after the occasion was collected");
      end
    join
    drive_beats(0, 0, 1'b1, 10);
    wait_reports(budget, "ingest error occasions");

    wait_status(STATUS_INGEST_ERROR | STATUS_OVERRUN, STATUS_INGEST_ERROR | STATUS_OVERRUN, "events of the core");
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED | STATUS_INGEST_ERROR | STATUS_OVERRUN);
    ring_write(ADDR_STATUS, STATUS_INGEST_ERROR);
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED | STATUS_OVERRUN, "(bit 3 cleared alone)");
    ring_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_LOCKED | STATUS_CONFIGURED);
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED, "(bit 4 cleared, bits 1:0 kept)");
    repeat (40) @(negedge ring_clk);
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED, "(no event since)");
  endtask

  // Frames that this node must pass, each with the header it must forward
  function automatic void post_passed(input logic [15:0] header, input logic [15:0] data,
                                      input logic [15:0] header_out, input string what);
    post_frame(header, data, CHECK_EXACT, REFUSE_NO, data, 16'hffff, what, header_out);
  endfunction

  // The records of one occasion of a case, with the fields of the run set
  // as expect_occasion sets them, against the records collected
  function automatic bit collected_match(input int slot, input int index);
    logic [64:0] record;
    int          first;
    first = case_first_record[slot][index];
    if (collect_q.size() != case_first_record[slot][index + 1] - first) return 1'b0;
    foreach (collect_q[i]) begin
      record = record_store[slot * RECORDS_MAX + first + i];
      if (record[64]) begin
        record[62:55] = 8'(occasion_number);
        record[44] = !configured;
        record[42] = 1'b0;
      end
      if (collect_q[i] != record) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A commit changes the whole set, between boundary_one_root (slot 2) and
  // boundary_two_roots (slot 3), which differ in ROOT_COUNT, THRESHOLD,
  // THRESHOLD_MIN, ROOT[0] and ROOT[1]. Its data word is taken lead clk
  // cycles before the last beat of an occasion (after it for a negative
  // lead). The occasion must report as the new set when the commit applies
  // at its start, or as the old set when it waits for the next boundary, and
  // the next occasion then reports as the new set.
  //
  // Every set mixed from the two reports unlike both, except THRESHOLD of
  // boundary_two_roots with the rest of boundary_one_root, whose
  // THRESHOLD_MIN floor lies above T at either THRESHOLD. The commits
  // alternate in direction, so a core that applies THRESHOLD at another
  // point than the rest shows in the other direction.
  int boundary_commits = 0;

  task automatic commit_near_boundary(input int lead, output bit applied_now);
    int     old_slot;
    int     new_slot;
    int     waited;
    int     opened;
    bit     as_new;
    bit     as_old;
    longint measured;
    string  outcome;
    old_slot = boundary_commits % 2 == 0 ? 2 : 3;
    new_slot = 5 - old_slot;
    boundary_commits++;
    write_config(old_slot);
    ring_commit();
    wait_status(STATUS_LOCKED, 16'h0000, "old set loaded on an idle core");
    write_config(new_slot);
    collect_q.delete();
    collect_on = 1'b1;
    last_beat_release = 64'h7fff_ffff_ffff_ffff;
    opened = occasions_opened;

    // With no idle cycles between header and data, the ring driver puts the
    // commit's data word on the ring two ring cycles after the post, and the
    // node takes it half a cycle later.
    fork
      run_beats(old_slot, 0, STROBE_ACCEPT);
      begin
        while (occasions_opened == opened || ingest_count < OCCASION_BEATS - 1) @(negedge clk);
        @(negedge ring_clk);
        last_beat_release = cycle + longint'(2.5 * RING_PERIOD / clk_period) + lead;
        ring_commit();
      end
    join
    last_beat_release = 0;

    waited = 0;
    while ((collect_q.size() == 0 || !collect_q[collect_q.size() - 1][64]) && waited < 2 * ROOT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    collect_on = 1'b0;
    measured = last_beat_cycle - commit_taken_cycle;
    as_new = collected_match(new_slot, 0);
    as_old = collected_match(old_slot, 0);
    occasion_number = (occasion_number + 1) % 256;
    outcome = as_new ? "applied to this occasion" : as_old ? "applied to the next occasion" : "neither";
    note($sformatf("commit to %s taken %0d cycles before the last beat (%0d asked): %s", case_name[new_slot],
                   measured, lead, outcome));
    if (!as_new && !as_old)
      error($sformatf("commit from %s to %s %0d cycles before the last beat: %0d records ending in %h, as neither set",
                      case_name[old_slot], case_name[new_slot], measured, collect_q.size(),
                      collect_q.size() != 0 ? collect_q[collect_q.size() - 1] : 65'd0));
    applied_now = as_new;
    wait_status(STATUS_LOCKED, 16'h0000, "commit near the boundary loaded");
    if (as_old) run_occasion(new_slot, 0);
  endtask

  task automatic test_ring();
    int          budget;
    int          end_records_before;
    int          lead;
    int          lead_applied;
    int          lead_waited;
    bit          applied_now;
    logic [7:0]  unused [8] = '{8'h05, 8'h0f, 8'h10 + 8'(ROOTS_MAX), 8'h1f, 8'h20, 8'h7f, 8'h80, 8'hff};

    load_case(0, "nodetect");
    load_case(1, "ring_config");
    load_case(2, "quiet");
    load_case(3, "quiet_minimum");
    power_up();
    ring_gap_max = 2;

    // reset values and unused addresses
    post_reset_values(1'b1);
    foreach (unused[i]) begin
      post_write(unused[i], 16'hffff);
      post_read(unused[i], 16'h0000, "(unused address)");
    end
    post_write(ADDR_ID, 16'h1234, REFUSE_ANY);
    post_read(ADDR_ID, 16'h5052, "(read only)");
    ring_run();

    // unused bits and readback
    post_write(ADDR_ROOT_COUNT, 16'hffff);
    post_read(ADDR_ROOT_COUNT, 16'h001f);
    post_write(ADDR_THRESHOLD, 16'hffff);
    post_read(ADDR_THRESHOLD, 16'h00ff);
    post_write(ADDR_THRESHOLD_MIN, 16'hffff);
    post_read(ADDR_THRESHOLD_MIN, 16'h00ff);
    post_write(ADDR_STATUS, 16'hffff);
    post_read(ADDR_STATUS, 16'h0000, "(nothing to clear)");
    for (int s = 0; s < ROOTS_MAX; s++) post_write(ADDR_ROOT + 8'(s), 16'hff00 | 16'((s * 37 + 5) % 256));
    for (int s = 0; s < ROOTS_MAX; s++) post_read(ADDR_ROOT + 8'(s), 16'((s * 37 + 5) % 256));
    post_write(ADDR_ROOT_COUNT, 16'd5);
    post_write(ADDR_THRESHOLD, 16'h00a5);
    post_write(ADDR_THRESHOLD_MIN, 16'h005a);
    post_read(ADDR_ROOT_COUNT, 16'd5);
    post_read(ADDR_THRESHOLD, 16'h00a5);
    post_read(ADDR_THRESHOLD_MIN, 16'h005a);
    ring_run();

    // frames for other nodes, served frames and empty frames
    for (int hop = 1; hop < 16; hop++)
      post_passed(ring_header(OP_WRITE, 1'b0, 1'b0, 4'(hop), ADDR_THRESHOLD), 16'h0011,
                  ring_header(OP_WRITE, 1'b0, 1'b0, 4'(hop - 1), ADDR_THRESHOLD), "(write for another node)");
    post_passed(ring_header(OP_WRITE, 1'b0, 1'b0, 4'd1, ADDR_THRESHOLD_MIN), 16'h0011,
                ring_header(OP_WRITE, 1'b0, 1'b0, 4'd0, ADDR_THRESHOLD_MIN), "(write for another node)");
    post_passed(ring_header(OP_READ, 1'b0, 1'b0, 4'd3, ADDR_ID), 16'hbeef,
                ring_header(OP_READ, 1'b0, 1'b0, 4'd2, ADDR_ID), "(read for another node)");
    post_passed(ring_header(OP_COMMIT, 1'b0, 1'b0, 4'd1, 8'h00), 16'h0000,
                ring_header(OP_COMMIT, 1'b0, 1'b0, 4'd0, 8'h00), "(commit for another node)");
    post_passed(ring_header(OP_WRITE, 1'b1, 1'b0, 4'd0, ADDR_THRESHOLD), 16'h0022,
                ring_header(OP_WRITE, 1'b1, 1'b0, 4'd0, ADDR_THRESHOLD), "(done write)");
    post_passed(ring_header(OP_READ, 1'b1, 1'b0, 4'd0, ADDR_ID), 16'h1357,
                ring_header(OP_READ, 1'b1, 1'b0, 4'd0, ADDR_ID), "(done read)");
    post_passed(ring_header(OP_COMMIT, 1'b1, 1'b0, 4'd0, 8'h00), 16'h0000,
                ring_header(OP_COMMIT, 1'b1, 1'b0, 4'd0, 8'h00), "(done commit)");
    post_passed(ring_header(OP_NONE, 1'b0, 1'b0, 4'd0, ADDR_THRESHOLD), 16'h0033,
                ring_header(OP_NONE, 1'b0, 1'b0, 4'd0, ADDR_THRESHOLD), "(empty frame)");
    post_passed(ring_header(OP_NONE, 1'b0, 1'b0, 4'd4, ADDR_THRESHOLD), 16'h0044,
                ring_header(OP_NONE, 1'b0, 1'b0, 4'd4, ADDR_THRESHOLD), "(empty frame with a hop count)");
    post_read(ADDR_THRESHOLD, 16'h00a5, "(frames for other nodes changed it)");
    post_read(ADDR_THRESHOLD_MIN, 16'h005a, "(frames for other nodes changed it)");
    post_read(ADDR_STATUS, 16'h0000, "(a commit for another node locked the set)");
    ring_run();

    // commit on an idle core
    note("commits");
    configure(0);
    check_config(0);

    // A commit during processing stays pending, and the set is locked.
    budget = expect_occasion(0, 0, 1'b0);
    run_beats(0, 0, STROBE_ACCEPT);
    wait_cycles(200);
    ring_gap_max = 0;

    // The records of ring_config hold for THRESHOLD_MIN 0.
    ring_write(ADDR_THRESHOLD_MIN, 16'd0);
    write_config(1);
    ring_commit();
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED, "(commit pending)");
    ring_write(ADDR_ROOT_COUNT, 16'd1, REFUSE_YES);
    ring_write(ADDR_THRESHOLD, 16'd3, REFUSE_YES);
    ring_write(ADDR_ROOT, 16'd77, REFUSE_YES);
    ring_write(ADDR_ROOT + 8'd2, 16'd99, REFUSE_YES);
    ring_commit(REFUSE_YES);
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED | STATUS_REFUSED, "(refusals)");
    ring_write(ADDR_STATUS, STATUS_REFUSED);
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED, "(bit 2 cleared while locked)");
    ring_write(ADDR_THRESHOLD, 16'd1, REFUSE_YES);
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED | STATUS_REFUSED, "(refused again)");
    ring_write(ADDR_STATUS, STATUS_REFUSED);
    ring_write(ADDR_THRESHOLD_MIN, 16'd5, REFUSE_YES);
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED | STATUS_REFUSED, "(THRESHOLD_MIN write refused)");
    ring_expect(ADDR_THRESHOLD_MIN, 16'd0, "(refused write)");
    check_config(1);
    if (end_records != 0) error("the occasion ended before the refusals were done, so the commit was not pending");
    wait_reports(budget, "occasion during a pending commit");

    // The core loads the first committed set, not the refused writes.
    wait_status(STATUS_LOCKED, 16'h0000, "pending commit loaded after the occasion");
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED | STATUS_REFUSED, "(sticky refusal)");
    ring_write(ADDR_STATUS, 16'h001f);
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED);
    run_occasion(1, 0);

    // THRESHOLD_MIN committed during collection applies to that occasion,
    // and committed during processing only to the next one.
    note("THRESHOLD_MIN at the occasion boundary");
    configure(2);
    ring_write(ADDR_THRESHOLD_MIN, 16'd1);
    budget = expect_occasion(3, 0, 1'b0);
    fork
      run_beats(3, 0, STROBE_ACCEPT);
      begin
        while (ingest_count < 100) @(negedge clk);
        ring_commit();
        if (ingest_count >= OCCASION_BEATS) error("the commit came after the occasion was collected");
      end
    join
    wait_status(STATUS_LOCKED, 16'h0000, "commit during collection loaded");
    wait_cycles(200);
    end_records_before = end_records;
    ring_write(ADDR_THRESHOLD_MIN, 16'd0);
    ring_commit();
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED, "(commit pending during processing)");
    if (end_records != end_records_before) error("the occasion ended before the commit, so the commit was not pending");
    wait_reports(budget, "occasion with THRESHOLD_MIN 1 committed during its collection");
    wait_status(STATUS_LOCKED, 16'h0000, "commit loaded after the occasion");
    run_occasion(2, 0);

    // Commits well before and well after the last beat must apply to the
    // occasion and to the next one. Between them we halve the interval
    // down to one clk cycle, so that the last two commits land at the
    // boundary itself, one on each side.
    note("whole register sets committed onto the occasion boundary");
    load_case(2, "boundary_one_root");
    load_case(3, "boundary_two_roots");
    lead_applied = 96;
    lead_waited = -32;
    commit_near_boundary(lead_applied, applied_now);
    if (!applied_now) error($sformatf("a commit %0d cycles before the last beat waited for the next occasion", lead_applied));
    commit_near_boundary(lead_waited, applied_now);
    if (applied_now) error($sformatf("a commit %0d cycles after the last beat applied inside the occasion", -lead_waited));
    while (lead_applied - lead_waited > 1) begin
      lead = (lead_applied + lead_waited) >>> 1;
      commit_near_boundary(lead, applied_now);
      if (applied_now) lead_applied = lead;
      else lead_waited = lead;
    end
    note($sformatf("commits asked for %0d cycles before the last beat apply to the occasion, for %0d to the next",
                   lead_applied, lead_waited));

    note("ring reset with THRESHOLD_MIN set");
    ring_write(ADDR_THRESHOLD_MIN, 16'h00c3);
    ring_reset(4);
    ring_expect(ADDR_THRESHOLD_MIN, 16'h0000, "(first frame after a ring reset)");
    check_reset_values(1'b0);
  endtask

  // Phase 1 resets during ingest after one commit and opens the unconfigured
  // occasion in the first cycle after the reset. Phase 2 resets during
  // processing after two commits, with the second pending. Phase 3 resets
  // during report output after three commits.
  task automatic test_core_reset();
    int budget;
    int taken;
    load_case(0, "nodetect");
    load_case(1, "defaults");
    load_case(2, "ring_config");
    power_up();

    // Phase 1 commits THRESHOLD_MIN 64, which would remove both peaks of
    // the defaults case, so its records show the applied value back at 0.
    note("core reset during ingest after one commit");
    ring_write(ADDR_THRESHOLD_MIN, 16'h0040);
    configure(0);
    fork
      run_beats(0, 0, STROBE_ACCEPT);
    join_none
    while (ingest_count < 400) @(negedge clk);
    core_reset_start();
    fork
      ring_expect(ADDR_ID, 16'h5052, "(read during a core reset)");
      begin
        repeat (3) @(negedge clk);
        occ_strobe = 1'b1;
        @(negedge clk);
        occ_strobe = 1'b0;
      end
    join
    core_reset_end();
    budget = expect_occasion(1, 0, 1'b0);
    run_beats(1, 0, STROBE_ACCEPT);
    wait_status(STATUS_LOCKED | STATUS_CONFIGURED, 16'h0000, "not configured after a core reset");
    ring_expect(ADDR_THRESHOLD_MIN, 16'h0040, "(kept through a core reset)");
    wait_reports(budget, "unconfigured occasion after a core reset");
    ring_write(ADDR_THRESHOLD_MIN, 16'h0000);

    // phase 2
    note("core reset during processing with the second commit pending");
    budget = expect_occasion(1, 0, 1'b0);
    run_beats(1, 0, STROBE_ACCEPT);
    wait_cycles(300);
    write_config(0);
    ring_commit();
    ring_expect(ADDR_STATUS, STATUS_LOCKED, "(commit pending on an unconfigured core)");
    while (cycle < last_beat_cycle + 3000) @(negedge clk);
    core_reset(6);
    wait_status(STATUS_LOCKED | STATUS_CONFIGURED, STATUS_CONFIGURED, "pending commit served after the core reset");
    configured = 1'b1;
    run_occasion(0, 0);

    // phase 3
    note("core reset during report output after three commits");
    configure(2);
    ready_percent = 0;
    budget = expect_occasion(2, 0, 1'b0);
    run_beats(2, 0, STROBE_ACCEPT);
    while (!m_axis_rpt_tvalid) @(negedge clk);
    ready_percent = 50;
    taken = records_taken;
    while (records_taken < taken + 3 && expect_q.size() > 1) @(negedge clk);
    ready_percent = 0;
    @(negedge clk);
    taken = records_taken;
    while (!m_axis_rpt_tvalid) @(negedge clk);

    // The sink stays stalled until the pins must be idle and is ready from
    // then on, so a record left on the pins at the first edge at which the
    // core resets would be taken. A strobe at the last edge of the reset
    // must be ignored.
    fork
      core_reset(4);
      begin
        wait (core_held);
        ready_percent = 100;
      end
    join
    occ_strobe = 1'b1;
    @(negedge clk);
    occ_strobe = 1'b0;
    wait_status(STATUS_LOCKED | STATUS_CONFIGURED, 16'h0000, "not configured after a core reset");
    wait_cycles(100);
    if (records_taken != taken) error("records came out after the core reset");
    configure(2);
    run_occasion(2, 0);
  endtask

  // The commit words go out at ring cycles 0 and 1, and the ring reset pin
  // falls at cycle 2 + offset for its minimum length.
  task automatic commit_with_ring_reset(input int offset);
    int fall;
    fall = 2 + offset;
    for (int t = fall < 0 ? fall : 0; t <= (fall + 4 > 1 ? fall + 4 : 1); t++) begin
      @(negedge ring_clk);
      ring_in_valid = t == 0 || t == 1;
      ring_in_data = t == 0 ? ring_header(OP_COMMIT, 1'b0, 1'b0, 4'd0, 8'h00) : 16'($urandom);
      if (t == fall) begin
        ring_rst_n = 1'b0;
        ring_abort = 1'b1;
      end
      if (t == fall + 4) begin
        ring_rst_n = 1'b1;
        ring_abort = 1'b0;
      end
    end
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic test_ring_reset();
    int         budget;
    int         answered;
    int         lost;
    int         first_answered;
    logic [7:0] value;
    load_case(0, "nodetect");
    load_case(1, "ring_config");
    load_case(2, "quiet_minimum");
    power_up();

    // The ring resets below must clear this value before ring_config is
    // committed, since that case holds for THRESHOLD_MIN 0.
    ring_write(ADDR_THRESHOLD_MIN, 16'h003c);
    configure(0);

    // reset during a frame, after one commit
    note("ring reset during a frame");
    budget = expect_occasion(0, 0, 1'b0);
    run_beats(0, 0, STROBE_ACCEPT);
    wait_cycles(200);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = ring_header(OP_WRITE, 1'b0, 1'b0, 4'd0, ADDR_THRESHOLD);
    ring_reset_start();
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0009;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = ring_header(OP_WRITE, 1'b0, 1'b0, 4'd0, ADDR_THRESHOLD);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_reset_end();
    @(negedge ring_clk);
    ring_expect(ADDR_ID, 16'h5052, "(frame in the first cycle after the ring reset)");
    check_reset_values(1'b0);
    wait_status(STATUS_CONFIGURED, STATUS_CONFIGURED, "STATUS bit 1 follows the core after a ring reset");

    note("ring reset during a pending commit");
    // A pending commit dropped by a ring reset, after two commits, leaves
    // the core with the set it has.
    write_config(1);
    ring_commit();
    ring_expect(ADDR_STATUS, STATUS_LOCKED | STATUS_CONFIGURED, "(commit pending)");
    if (end_records != 0) error("the occasion ended before the ring reset, so the commit was not pending");
    ring_reset(5);
    check_reset_values();
    wait_reports(budget, "occasion across ring resets");
    run_occasion(0, 0);

    // A ring reset after the core has taken the set, during the handshake
    note("ring reset during the handshake of a commit already taken");
    write_config(1);
    commit_with_ring_reset(0);
    check_reset_values(1'b0);
    wait_status(STATUS_LOCKED | STATUS_CONFIGURED, STATUS_CONFIGURED, "commit taken before the ring reset");
    run_occasion(1, 0);

    // A ring reset alone during ingest clears THRESHOLD_MIN in the ring,
    // while the core keeps the value it applied.
    note("ring reset during ingest with THRESHOLD_MIN 1 applied");
    configure(2);
    budget = expect_occasion(2, 0, 1'b0);
    fork
      run_beats(2, 0, STROBE_ACCEPT);
      begin
        while (ingest_count < 300) @(negedge clk);
        ring_reset(4);
        ring_expect(ADDR_THRESHOLD_MIN, 16'h0000, "(first frame after a ring reset)");
      end
    join
    wait_reports(budget, "occasion across a ring reset with THRESHOLD_MIN applied");
    wait_status(STATUS_CONFIGURED, STATUS_CONFIGURED, "STATUS bit 1 follows the core after a ring reset");

    // scan_mode holds both synchronized resets inactive, so neither domain
    // resets and the ring keeps serving frames while its pin is low.
    note("ring and core resets with scan_mode high");
    ring_write(ADDR_THRESHOLD, 16'h0033);
    ring_write(ADDR_ROOT + 8'd3, 16'd123);
    @(negedge ring_clk);
    scan_mode = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      ring_expect(ADDR_THRESHOLD, 16'h0033, "(ring reset pin low with scan_mode high)");
      begin
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(8);
        rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    scan_mode = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_expect(ADDR_ROOT + 8'd3, 16'd123, "(kept through a ring reset with scan_mode high)");
    ring_expect(ADDR_THRESHOLD, 16'h0033, "(kept through a ring reset with scan_mode high)");
    ring_expect(ADDR_STATUS, STATUS_CONFIGURED, "(core kept its set through a core reset with scan_mode high)");

    // the same resets with scan_mode low
    ring_reset(4);
    core_reset(4);
    check_reset_values(1'b0);
    wait_status(STATUS_CONFIGURED, 16'h0000, "not configured after a core reset");

    // A read of THRESHOLD_MIN in the first ring cycle after a core reset,
    // with a ring reset whose pin falls 0 to 120 clk cycles after the core
    // reset pin. The ring driver holds each read to the reset timing, and
    // the outcome may change only once, from lost to answered.
    note("read of THRESHOLD_MIN after a core reset, a ring reset swept over it");
    answered = 0;
    lost = 0;
    first_answered = -1;
    for (int delay = 0; delay <= 120; delay += 4) begin
      value = 8'(delay + 7);
      ring_write(ADDR_THRESHOLD_MIN, {8'h00, value});
      @(negedge ring_clk);
      post_read(ADDR_THRESHOLD_MIN, {8'h00, value}, "(first frame after a core reset, a ring reset following)");
      fork
        core_reset_under_frame();
        begin
          wait (!rst_n);
          wait_cycles(delay);
          ring_reset(4);
        end
      join
      if (frame_ok) begin
        answered++;
        if (first_answered < 0) first_answered = delay;
      end else begin
        lost++;
        if (first_answered >= 0)
          error($sformatf("read lost with the ring reset %0d clk cycles after the core reset, answered at %0d",
                          delay, first_answered));
      end
      ring_expect(ADDR_THRESHOLD_MIN, 16'h0000, "(ring reset after a read between the resets)");
    end
    if (answered == 0 || lost == 0)
      error($sformatf("the sweep of the ring reset gave %0d answered and %0d lost reads, both kinds are needed",
                      answered, lost));
    note($sformatf("%0d reads lost and %0d answered, answered from a ring reset %0d clk cycles after the core reset",
                   lost, answered, first_answered));
  endtask

  // random traffic for the reset runs
  bit traffic_run = 1'b0;
  bit traffic_busy = 1'b0;

  // What the traffic knows of the ring's register set. Only a served
  // commit locks the set, so after a ring reset, a STATUS read with bit 0
  // low or a served write of the set it is unlocked until the next served
  // commit, and writes and commits must then be served. THRESHOLD_MIN
  // changes only by a served write.
  bit         set_unlocked = 1'b1;
  string      unlocked_by = "";
  logic [7:0] threshold_min_ring = 8'd0;

  // With core_reset_asked set, the traffic resets the core at its minimum
  // length between two frames and reads THRESHOLD_MIN in the first ring
  // cycle after the reset ends.
  bit core_reset_asked = 1'b0;
  bit core_reset_done = 1'b0;

  // The node takes the header of a frame posted at a falling ring_clk edge
  // 1.5 ring cycles after the post. A core reset of four cycles ends seven
  // to eight clk cycles after it starts, so we start it seven clk cycles
  // short of one ring cycle after the post to end it in the ring cycle before
  // the header is taken.
  task automatic core_reset_under_frame();
    fork
      ring_run();
      begin
        #(RING_PERIOD - 7.0 * clk_period);
        core_reset(4);
      end
    join
  endtask

  task automatic ring_reset_then_read();
    ring_reset(4);
    threshold_min_ring = 8'd0;
    set_unlocked = 1'b1;
    unlocked_by = "a ring reset";
    ring_expect(ADDR_THRESHOLD_MIN, 16'h0000, "(first frame after a ring reset in traffic)");
  endtask

  task automatic ring_traffic(input int slot);
    logic [15:0] value;
    logic [7:0]  address;
    logic [1:0]  op;
    int          pick;
    string       what;
    traffic_busy = 1'b1;
    while (traffic_run) begin
      pick = $urandom_range(7, 0);
      if (core_reset_asked) begin
        op = OP_READ;
        address = ADDR_THRESHOLD_MIN;
      end else if (pick == 0) begin
        op = OP_READ;
        address = ADDR_ID;
      end else if (pick <= 2 && case_writes[slot] > 0) begin
        op = OP_WRITE;
        {address, value} = write_store[slot * WRITES_MAX + $urandom_range(case_writes[slot] - 1, 0)];
      end else if (pick == 3) begin
        op = OP_COMMIT;
      end else if (pick == 4) begin
        op = OP_WRITE;
        address = ADDR_THRESHOLD_MIN;
        value = 16'($urandom);
      end else begin
        op = OP_READ;
        address = pick == 5 ? ADDR_THRESHOLD_MIN : ADDR_STATUS;
      end

      what = core_reset_asked ? "(first frame after a core reset in traffic)" : "(during traffic)";
      if (op == OP_WRITE) post_write(address, value, REFUSE_ANY);
      else if (op == OP_COMMIT) post_commit(REFUSE_ANY);
      else if (address == ADDR_ID) post_read(ADDR_ID, 16'h5052, "(ID during traffic)");
      else if (address == ADDR_THRESHOLD_MIN) post_read(ADDR_THRESHOLD_MIN, {8'h00, threshold_min_ring}, what);
      else post_read(ADDR_STATUS, 16'h0000, "", 16'h0000);

      if (core_reset_asked) begin
        core_reset_under_frame();
        core_reset_asked = 1'b0;
        core_reset_done = 1'b1;
        note($sformatf("THRESHOLD_MIN read after the core reset: %s",
                       frame_ok ? $sformatf("%h", frame_data_out) : "lost, the ring reset took effect before it left"));
      end else begin
        ring_run();
      end

      if (frame_ok && set_unlocked && op != OP_READ && frame_header_out[12])
        error($sformatf("ring operation %0d on address %h was refused after %s, with no commit served since", op,
                        address, unlocked_by));
      if (frame_ok && set_unlocked && address == ADDR_STATUS && op == OP_READ && frame_data_out[0])
        error($sformatf("STATUS %h shows the set locked after %s, with no commit served since", frame_data_out,
                        unlocked_by));

      if (frame_ok && (op == OP_COMMIT || (op == OP_WRITE && frame_header_out[12]))) begin
        set_unlocked = 1'b0;
      end else if (frame_ok && op == OP_WRITE) begin
        set_unlocked = 1'b1;
        unlocked_by = $sformatf("a served write of %h", address);
        if (address == ADDR_THRESHOLD_MIN) threshold_min_ring = value[7:0];
      end else if (frame_ok && address == ADDR_STATUS && !frame_data_out[0]) begin
        set_unlocked = 1'b1;
        unlocked_by = "a STATUS read with bit 0 low";
      end else if (frame_ok && address == ADDR_STATUS) begin
        set_unlocked = 1'b0;
      end
      repeat ($urandom_range(6, 0)) @(negedge ring_clk);
    end
    traffic_busy = 1'b0;
  endtask

  task automatic settle_status(output logic [15:0] status);
    logic [15:0] again;
    wait_status(STATUS_LOCKED, 16'h0000, "lock released after a reset");
    repeat (30) @(negedge ring_clk);
    ring_read(ADDR_STATUS, status);
    repeat (15) @(negedge ring_clk);
    ring_read(ADDR_STATUS, again);
    if (again[1] != status[1]) error($sformatf("STATUS bit 1 still moving (%h then %h)", status, again));
  endtask

  task automatic make_configured(input int slot);
    wait_status(STATUS_LOCKED, 16'h0000, "lock released");
    write_config(slot);
    ring_commit();
    wait_status(STATUS_LOCKED | STATUS_CONFIGURED, STATUS_CONFIGURED, "commit on an idle core");
    configured = 1'b1;
  endtask

  task automatic test_resets_min();
    int          budget;
    int          kind;
    int          delay;
    bit          core_first;
    string       what;
    bit          core_hit;
    bit          ring_hit;
    logic [15:0] status;
    int          step;
    longint      sweep_end;

    load_case(0, "nodetect");
    power_up();

    // Resets at their minimum length from random points of random traffic:
    // the core alone, the ring alone, both within 120 clk cycles in either
    // order, and both with the read after the first reset between them,
    // first the core reset and then the ring reset first.
    for (int iteration = 0; iteration < 8; iteration++) begin
      kind = iteration % 4;
      make_configured(0);
      set_unlocked = 1'b1;
      unlocked_by = "the lock was released";
      budget = expect_occasion(0, 0, 1'b0);
      traffic_run = 1'b1;
      fork
        ring_traffic(0);
        run_beats(0, 0, STROBE_ACCEPT, 1'b0, 20);
      join_none
      delay = $urandom_range(OCCASION_BEATS + 30 * CORRELATION_CYCLES, 10);
      wait_cycles(delay);
      core_hit = kind != 1;
      ring_hit = kind != 0;
      core_first = 1'($urandom_range(1, 0));
      if (kind == 3) core_first = iteration < 4;
      what = kind == 0 ? "core reset" : kind == 1 ? "ring reset" :
             core_first ? "core then ring reset" : "ring then core reset";
      if (kind == 3) what = {what, "s with a read between,"};
      note($sformatf("%s %0d cycles after the strobe", what, delay));

      // A core reset that comes first is followed by the traffic's read of
      // THRESHOLD_MIN, which must give the ring's own value unless a ring
      // reset within 120 clk cycles takes effect before its data word
      // leaves (the ring driver holds the node to that rule). When the ring
      // reset comes first and the core reset within 120 clk cycles, the core
      // reset ends before the ring leaves its reset, so the read after the
      // ring reset is also the first after the core reset.
      if (kind == 3 && core_first) begin
        core_reset_done = 1'b0;
        core_reset_asked = 1'b1;
        wait (core_reset_done);
        traffic_run = 1'b0;
        wait_cycles($urandom_range(120, 0));
        ring_reset_then_read();
      end else if (kind == 3) begin
        traffic_run = 1'b0;
        ring_reset_then_read();
        wait (!traffic_busy);
        wait_cycles($urandom_range(120, 0));
        @(negedge ring_clk);
        post_read(ADDR_THRESHOLD_MIN, 16'h0000, "(first frame after a core reset that follows a ring reset)");
        core_reset_under_frame();
        note($sformatf("THRESHOLD_MIN read after the core reset: %h", frame_data_out));
      end else begin
        fork
          if (kind == 0 || (kind == 2 && core_first)) begin
            core_reset_done = 1'b0;
            core_reset_asked = 1'b1;
            wait (core_reset_done);
            traffic_run = 1'b0;
          end else if (core_hit) begin
            wait_cycles($urandom_range(120, 0));
            traffic_run = 1'b0;
            core_reset(4);
          end
          if (ring_hit) begin
            if (kind == 2 && core_first) begin
              wait (!rst_n);
              wait_cycles($urandom_range(120, 0));
            end
            traffic_run = 1'b0;
            ring_reset_then_read();
          end
        join
      end
      traffic_run = 1'b0;
      while (traffic_busy || beats_running != 0) @(negedge ring_clk);
      ring_out_q.delete();
      if (ring_hit) check_reset_values(1'b0);
      if (!core_hit) wait_reports(budget, $sformatf("occasion across a ring reset %0d cycles after the strobe", delay));
      wait_status(STATUS_LOCKED, 16'h0000, "lock released after a reset");
    end
    make_configured(0);
    run_occasion(0, 0);

    note("ring reset swept over a commit");
    // Ring reset swept over the commit handshake, from an unconfigured core.
    // The commit is served when its data word is taken before the reset.
    for (int offset = -6; offset <= 8; offset++) begin
      core_reset(4);
      wait_status(STATUS_CONFIGURED, 16'h0000, "not configured after a core reset");
      write_config(0);
      commit_with_ring_reset(offset);
      ring_expect(ADDR_ROOT_COUNT, 16'(ROOTS_MAX), "(reset value)");
      settle_status(status);
      if (offset >= -1 && !status[1]) error($sformatf("ring reset at offset %0d lost a commit already taken", offset));
      if (offset <= -4 && status[1]) error($sformatf("ring reset at offset %0d let a dropped commit through", offset));
      configured = status[1];
      if (offset % 4 == 0 || offset == 8) begin
        if (!configured) make_configured(0);
        run_occasion(0, 0);
      end
    end

    // Core reset swept over the commit handshake, one clk cycle at a time.
    // Before the ring can have seen the acknowledge the request stays up
    // and is served after the reset, and long after the handshake the core
    // is left on defaults.
    note("core reset swept over a commit");
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    make_configured(0);
    for (int offset = 0; offset <= 200; offset += step) begin
      realtime     header_time;
      realtime     reset_time;
      wait_status(STATUS_LOCKED, 16'h0000, "lock released");
      fork
        ring_commit();
        begin
          @(negedge ring_clk);
          header_time = $realtime;
          repeat (offset) @(negedge clk);
          reset_time = $realtime;
          core_reset(4);
        end
      join
      settle_status(status);
      if (reset_time - header_time < 25.0 && !status[1])
        error($sformatf("core reset %0d cycles after the commit lost a commit still requested", offset));
      if (offset == 200 && status[1])
        error("core reset after the whole handshake left the core configured");
      configured = status[1];
      if (offset % 50 == 0) begin
        if (!configured) make_configured(0);
        run_occasion(0, 0);
      end
    end
    make_configured(0);
    run_occasion(0, 0);
  endtask

  // run
  initial begin : main
    int seed;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "resets_min") watchdog_cycles = 1500000;
    if (test_name == "ring") watchdog_cycles = 800000;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cases=%s", cases_folder));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    note($sformatf("test %s", test_name));

    case (test_name)
      "workload":      test_workload();
      "two_occasions": test_two_occasions();
      "nodetect":      test_nodetect();
      "backpressure":  test_backpressure();
      "ingest_error":  test_ingest_error();
      "ring":          test_ring();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "resets_min":    test_resets_min();
      "fullscale":     test_case("fullscale");
      "ranking":       test_ranking();
      default:         error($sformatf("no test named %s", test_name));
    endcase

    wait_cycles(500);
    if (expect_q.size() != 0) error($sformatf("%0d expected records never came", expect_q.size()));
    if (errors_posted != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end
endmodule
