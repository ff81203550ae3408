// Four-state reset check of the prach RTL: no control output is unknown once reset has acted

`timescale 1ns/1ps
`default_nettype none

module prach_xsim_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_LATENCY = 3;
  localparam int CORE_CHECKED_CYCLES = 4000;
  localparam int REPORTED_UNKNOWNS = 4;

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
  wire          s_axis_ing_tready;
  wire  [63:0]  m_axis_rpt_tdata;
  wire          m_axis_rpt_tvalid;
  wire          m_axis_rpt_tlast;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [16:0]  scan_out;

  // Idle mission mode. Data inputs are X while their valid is low, so that
  // no control can depend on them unqualified.
  prach dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_ing_tdata ({128{1'bx}}),
    .s_axis_ing_tvalid(1'b0),
    .s_axis_ing_tlast (1'bx),
    .s_axis_ing_tready(s_axis_ing_tready),
    .occ_strobe       (1'b0),
    .m_axis_rpt_tdata (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tlast (m_axis_rpt_tlast),
    .m_axis_rpt_tready(1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     ({16{1'bx}}),
    .ring_in_valid    (1'b0),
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

  // A reset acts two cycles after the pin falls, so the outputs are checked
  // from the third rising edge of their clock on, before and after release.
  logic core_done = 1'b0;

  initial begin
    repeat (RESET_LATENCY) @(posedge clk);
    for (int k = 0; k < CORE_CHECKED_CYCLES; k++) begin
      @(negedge clk);
      check(0, s_axis_ing_tready, 1);
      check(1, m_axis_rpt_tvalid, 1);
      check(2, m_axis_rpt_tlast, 1);
      if (m_axis_rpt_tvalid === 1'b1)
        check(3, m_axis_rpt_tdata, 64);
      check(6, scan_out, 17);
    end
    core_done = 1'b1;
  end

  initial begin
    repeat (RESET_LATENCY) @(posedge ring_clk);
    while (!core_done) begin
      @(negedge ring_clk);
      check(4, ring_out_valid, 1);
      if (ring_out_valid === 1'b1)
        check(5, ring_out_data, 16);
    end
  end

  initial begin
    int failed;

    $timeformat(-12, 0, " ps", 0);
    $display("xsim: every register starts X; rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles",
             CORE_RESET_CYCLES, RING_RESET_CYCLES);
    $display("xsim: outputs checked from the third edge of their clock after the reset pin fell, for %0d clk cycles",
             CORE_CHECKED_CYCLES);
    $display("xsim: m_axis_rpt_tdata and ring_out_data may be X while their valid is low, and are checked only while it is high");
    wait (core_done);
    @(negedge ring_clk);

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-30s  %5d samples  %5d unknown  %s", output_name[i], samples[i], unknowns[i],
               unknowns[i] ? "FAIL" : "pass");
      if (unknowns[i])
        failed++;
    end
    if (samples[0] == 0 || samples[4] == 0) begin
      $display("xsim: no samples taken");
      failed++;
    end
    if (failed)
      $display("XSIM FAIL: outputs unknown after reset: %0d", failed);
    else
      $display("XSIM PASS: no control output unknown after reset");
    $finish;
  end

endmodule

`default_nettype wire
