`default_nettype none

// Two-flop synchronizer
module prach_sync #(
  parameter int WIDTH = 1
) (
  input  wire logic             clk,
  input  wire logic [WIDTH-1:0] data_in,
  output logic      [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule

`default_nettype wire
