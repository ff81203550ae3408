// Four-state reset check of the prach RTL: no control output is unknown once reset has acted

`timescale 1ns/1ps
`default_nettype none

module prach_xsim_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_LATENCY = 3;
  localparam int IDLE_CYCLES = 4000;
  localparam int OCCASION_BEATS = 834;
  localparam int FIRST_RECORD_CYCLES_MAX = 30000;
  localparam int REPORTED_UNKNOWNS = 4;
  localparam logic [7:0] ADDRESS_THRESHOLD_MIN = 8'h04;
  localparam logic [15:0] THRESHOLD_MIN_WRITTEN = 16'h005a;

  // clocks: 941 ps core, 20 ns ring
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end
  always #10 ring_clk = ~ring_clk;

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_ing_tdata = 'x;
  logic         s_axis_ing_tvalid = 1'b0;
  logic         s_axis_ing_tlast = 1'bx;
  wire          s_axis_ing_tready;
  logic         occ_strobe = 1'b0;
  wire  [63:0]  m_axis_rpt_tdata;
  wire          m_axis_rpt_tvalid;
  wire          m_axis_rpt_tlast;
  logic [15:0]  ring_in_data = 'x;
  logic         ring_in_valid = 1'b0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [16:0]  scan_out;

  // Mission mode. Data inputs are X while their valid is low, so that no
  // control can depend on them unqualified.
  prach dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_ing_tdata (s_axis_ing_tdata),
    .s_axis_ing_tvalid(s_axis_ing_tvalid),
    .s_axis_ing_tlast (s_axis_ing_tlast),
    .s_axis_ing_tready(s_axis_ing_tready),
    .occ_strobe       (occ_strobe),
    .m_axis_rpt_tdata (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tlast (m_axis_rpt_tlast),
    .m_axis_rpt_tready(1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (17'b0),
    .scan_out         (scan_out)
  );

  // checked outputs
  localparam int OUTPUTS = 7;
  string output_name [OUTPUTS] = '{"s_axis_ing_tready", "m_axis_rpt_tvalid", "m_axis_rpt_tlast",
                                   "m_axis_rpt_tdata while tvalid", "ring_out_valid",
                                   "ring_out_data while valid", "scan_out"};
  int unknowns [OUTPUTS];
  int samples [OUTPUTS];

  function automatic bit is_known(logic [127:0] value, int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check(int index, logic [127:0] value, int width);
    samples[index]++;
    if (!is_known(value, width)) begin
      if (unknowns[index] < REPORTED_UNKNOWNS)
        $display("  %0t: %s is %0h", $realtime, output_name[index], value);
      unknowns[index]++;
    end
  endtask

  // resets at the specification's minimum length, both from the start
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  // The core's pin registers and every ring register reset at the third
  // rising edge of their clock, the rest of the core one edge later, so the
  // outputs are checked from the third edge on, before and after release.
  logic        done = 1'b0;
  int          core_cycles = 0;
  logic [64:0] records [$];
  logic [15:0] ring_words [$];

  initial begin
    repeat (RESET_LATENCY) @(posedge clk);
    while (!done) begin
      @(negedge clk);
      core_cycles++;
      check(0, s_axis_ing_tready, 1);
      check(1, m_axis_rpt_tvalid, 1);
      check(2, m_axis_rpt_tlast, 1);
      if (m_axis_rpt_tvalid === 1'b1) begin
        check(3, m_axis_rpt_tdata, 64);
        records.push_back({m_axis_rpt_tlast, m_axis_rpt_tdata});
      end
      check(6, scan_out, 17);
    end
  end

  initial begin
    repeat (RESET_LATENCY) @(posedge ring_clk);
    while (!done) begin
      @(negedge ring_clk);
      check(4, ring_out_valid, 1);
      if (ring_out_valid === 1'b1) begin
        check(5, ring_out_data, 16);
        ring_words.push_back(ring_out_data);
      end
    end
  end

  // ring frames
  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data, output logic [15:0] value);
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (4) @(negedge ring_clk);
    value = ring_words.size() == 2 ? ring_words[1] : 'x;
  endtask

  // Occasion on the defaults, from the vectors of the defaults case. Its
  // first record is the peak of root 0, which leaves after sweep 2 of that
  // root, so we stop there rather than run all eight roots.
  logic [131:0] beat_file [OCCASION_BEATS];
  logic [67:0]  first_record = 'x;

  task automatic run_occasion();
    int waited;
    int file;
    $readmemh("tests/cases/defaults/beats.hex", beat_file);
    file = $fopen("tests/cases/defaults/expected.hex", "r");
    if (file != 0) begin
      void'($fscanf(file, "%h", first_record));
      $fclose(file);
    end

    @(negedge clk);
    occ_strobe = 1'b1;
    @(negedge clk);
    occ_strobe = 1'b0;
    for (int beat = 0; beat < OCCASION_BEATS; beat++) begin
      s_axis_ing_tvalid = 1'b1;
      s_axis_ing_tdata = beat_file[beat][127:0];
      s_axis_ing_tlast = beat_file[beat][128];
      @(posedge clk);
      while (s_axis_ing_tready !== 1'b1) @(posedge clk);
      @(negedge clk);
    end
    s_axis_ing_tvalid = 1'b0;
    s_axis_ing_tdata = 'x;
    s_axis_ing_tlast = 1'bx;

    waited = 0;
    while (records.size() == 0 && waited < FIRST_RECORD_CYCLES_MAX) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // sequence and results
  initial begin
    int          failed;
    logic [15:0] reset_value;
    logic [15:0] read_back;
    bit          matched;

    $timeformat(-12, 0, " ps", 0);
    $display("xsim: every register starts X; rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles",
             CORE_RESET_CYCLES, RING_RESET_CYCLES);
    $display("xsim: outputs checked from the third edge of their clock after the reset pin fell, idle for %0d clk cycles,",
             IDLE_CYCLES);
    $display("xsim: then THRESHOLD_MIN read, written and read back, then the defaults case up to its first record");
    $display("xsim: m_axis_rpt_tdata and ring_out_data may be X while their valid is low, and are checked only while it is high");
    wait (core_cycles >= IDLE_CYCLES);

    ring_frame({2'd2, 2'b00, 4'd0, ADDRESS_THRESHOLD_MIN}, 16'h0000, reset_value);
    ring_frame({2'd1, 2'b00, 4'd0, ADDRESS_THRESHOLD_MIN}, THRESHOLD_MIN_WRITTEN, read_back);
    ring_frame({2'd2, 2'b00, 4'd0, ADDRESS_THRESHOLD_MIN}, 16'h0000, read_back);
    run_occasion();
    done = 1'b1;
    @(negedge ring_clk);

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-30s  %6d samples  %5d unknown  %s", output_name[i], samples[i], unknowns[i],
               unknowns[i] ? "FAIL" : "pass");
      if (unknowns[i])
        failed++;
    end
    if (samples[0] == 0 || samples[4] == 0) begin
      $display("xsim: no samples taken");
      failed++;
    end

    $display("%-30s  %4h, expected 0000  %s", "THRESHOLD_MIN after reset", reset_value,
             reset_value === 16'h0000 ? "pass" : "FAIL");
    $display("%-30s  %4h, expected %4h  %s", "THRESHOLD_MIN read back", read_back, THRESHOLD_MIN_WRITTEN,
             read_back === THRESHOLD_MIN_WRITTEN ? "pass" : "FAIL");
    if (reset_value !== 16'h0000)
      failed++;
    if (read_back !== THRESHOLD_MIN_WRITTEN)
      failed++;

    // The defaults case reports as the reset values of the applied set
    // give it, THRESHOLD_MIN 0 among them.
    matched = records.size() == 1 && first_record[67:65] === 3'd0 && records[0] === first_record[64:0];
    $display("%-30s  %h, expected %h  %s", "first record on the defaults", records.size() != 0 ? records[0] : 65'bx,
             first_record[64:0], matched ? "pass" : "FAIL");
    if (!matched)
      failed++;

    if (failed)
      $display("XSIM FAIL: %0d checks failed", failed);
    else
      $display("XSIM PASS: no control output unknown after reset, THRESHOLD_MIN known, read back and applied");
    $finish;
  end

endmodule

`default_nettype wire
