// Simulation model of the fakeram_256x128 macro for Icarus

`default_nettype none

// The kit's own model has a specify path that Icarus cannot parse, and it ORs
// write data into the word. Here a write replaces the word and the read data
// is the old word, as in the kit's model. A write that may happen at an
// unknown address, or that may or may not happen, corrupts the whole array,
// and a disabled or unknown read gives X, so any use of such an access shows.
module fakeram_256x128 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire  [7:0]   addr_in,
  input  wire  [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
        memory[addr_in] <= wd_in;
      else
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
    end

    if (ce_in === 1'b1 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule

`default_nettype wire
