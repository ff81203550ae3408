// Integrated clock gate, mapped to the kit ICG at synthesis

`default_nettype none

module prach_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  logic enable_latched;

  // latch open while clk is low, so the enable cannot glitch the high phase
  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule

`default_nettype wire
