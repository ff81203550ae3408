// Scan shift through every chain of a prach gate-level netlist

`timescale 1ns/1ps
`default_nettype none

module prach_scan_tb;

  localparam int CHAINS = 17;
  localparam int MAX_SHIFTS = 4096;
  localparam int PATTERN_TAIL = 64;
  localparam int REPORTED_MISMATCHES = 4;

  // shift at 100 MHz on both clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               s_axis_ing_tready;
  wire  [63:0]       m_axis_rpt_tdata;
  wire               m_axis_rpt_tvalid;
  wire               m_axis_rpt_tlast;
  wire  [15:0]       ring_out_data;
  wire               ring_out_valid;

  prach dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .s_axis_ing_tdata (128'b0),
    .s_axis_ing_tvalid(1'b0),
    .s_axis_ing_tlast (1'b0),
    .s_axis_ing_tready(s_axis_ing_tready),
    .occ_strobe       (1'b0),
    .m_axis_rpt_tdata (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tlast (m_axis_rpt_tlast),
    .m_axis_rpt_tready(1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .ring_in_data     (16'b0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  logic pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int longest;
  int pattern_bits;
  int shifts;
  int failed;

  // expected chains, written by scan_trace.py
  task automatic read_chains();
    string file_name;
    string line;
    int file;
    int chain;
    int flops;
    int inversion;
    int seen;

    if (!$value$plusargs("chains=%s", file_name))
      $fatal(1, "no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", file_name);
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    seen = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, flops, inversion) != 3 || chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "unreadable line in %s: %s", file_name, line);
      length[chain] = flops;
      inverted[chain] = inversion;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS)
      $fatal(1, "%s lists %0d chains, the netlist has %0d scan outputs", file_name, seen, CHAINS);
  endtask

  // A walking one and a walking zero, at a place that differs between
  // neighbouring chains, then a 16-bit LFSR sequence of its own per chain
  task automatic make_patterns();
    logic [15:0] lfsr;

    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hace1 ^ 16'(c * 16'h1357);
      for (int t = 0; t < MAX_SHIFTS; t++) begin
        if (t >= pattern_bits)
          pattern[c][t] = 1'b0;
        else if (t < 8)
          pattern[c][t] = t == c % 8;
        else if (t < 16)
          pattern[c][t] = t - 8 != c % 8;
        else begin
          pattern[c][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // On a failing chain, the delay and polarity at which the output would match
  task automatic diagnose(int c);
    for (int delay = 1; delay < shifts - PATTERN_TAIL; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit match = 1'b1;
        for (int k = delay; k < shifts && match; k++)
          if (observed[c][k] !== (pattern[c][k - delay] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          automatic string sense = polarity ? "inverted" : "not inverted";
          $display("  chain %0d returns the pattern after %0d shifts, %s", c, delay, sense);
          return;
        end
      end
    $display("  chain %0d never returns the pattern", c);
  endtask

  initial begin
    read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] > longest)
        longest = length[c];
    pattern_bits = longest + PATTERN_TAIL;
    shifts = longest + pattern_bits;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "chains of %0d flops need %0d shifts, above %0d", longest, shifts, MAX_SHIFTS);
    make_patterns();
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shifts at 100 MHz",
             CHAINS, longest, pattern_bits, shifts);

    // Bit t enters on rising edge t + 1, so after rising edge k the output
    // of a chain of L flops carries bit k - L.
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        if (k >= length[c]) begin
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
            unknowns[c]++;
          else if (scan_out[c] !== (pattern[c][k - length[c]] ^ inverted[c][0])) begin
            if (mismatches[c] < REPORTED_MISMATCHES)
              $display("  chain %0d shift %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       pattern[c][k - length[c]] ^ inverted[c][0]);
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %4d flops  %-13s  %4d bits compared  %4d mismatches  %4d X  %s", c, length[c],
               inverted[c] ? "inverting" : "non-inverting", shifts - length[c], mismatches[c], unknowns[c],
               mismatches[c] || unknowns[c] ? "FAIL" : "pass");
      if (mismatches[c] || unknowns[c]) begin
        failed++;
        diagnose(c);
      end
    end
    if (failed)
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SIM PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule

`default_nettype wire
