// Simulation model of the fakeregfile_64x64 macro, from its Liberty view

`default_nettype none

// The macro defines no read data after a disabled read or after a read of the
// word written on the same edge, so we return X there to expose any use.
module fakeregfile_64x64 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire  [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire  [5:0]  waddr_in,
  input  wire  [63:0] wdata_in,
  input  wire  [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (!ren_in || (wen_in && waddr_in == raddr_in))
      rdata_out <= 'x;
    else
      rdata_out <= memory[raddr_in];
  end

endmodule

`default_nettype wire
