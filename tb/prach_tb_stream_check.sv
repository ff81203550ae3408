// AXI4-Stream rules on one stream of the prach testbench
module prach_tb_stream_check #(
  parameter string NAME = "stream",
  parameter int WIDTH = 64,
  parameter bit DUT_IS_MASTER = 1'b1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             exempt,
  input  logic             idle_required,
  input  logic             valid,
  input  logic             ready,
  input  logic             last,
  input  logic [WIDTH-1:0] data,
  output int               violations
);
  timeunit 1ns;
  timeprecision 1ps;

  logic             waiting = 1'b0;
  logic [WIDTH:0]   offered = '0;

  initial violations = 0;

  // While the domain is in reset its own output must stay low, and the
  // source may drop a beat that was never taken, so the hold rule pauses.
  always @(posedge clk) begin
    if (enable && idle_required && (DUT_IS_MASTER ? valid : ready)) begin
      $display("ERROR %t %s: %s high while its domain is in reset", $realtime, NAME,
               DUT_IS_MASTER ? "tvalid" : "tready");
      violations <= violations + 1;
    end

    if (!enable || exempt || idle_required) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !valid) begin
        $display("ERROR %t %s: tvalid fell before the transfer of %h", $realtime, NAME, offered);
        violations <= violations + 1;
      end else if (waiting && {last, data} != offered) begin
        $display("ERROR %t %s: beat changed while stalled, %h became %h", $realtime, NAME,
                 offered, {last, data});
        violations <= violations + 1;
      end
      waiting <= valid && !ready;
      offered <= {last, data};
    end
  end
endmodule
