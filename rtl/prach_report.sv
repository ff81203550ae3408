// Report FIFO and AXI4-Stream master

`default_nettype none

// Peak records from the Doppler estimator and end records from the sequencer
// enter a 16-entry FIFO, and the head moves into the output registers that
// drive the report pins. m_axis_rpt_tready is the one pin used in the same
// cycle: it reaches only the load enable of the output registers and the read
// side of the FIFO, so a record stays on the pins until it is taken.
module prach_report (
  input  wire         clk,
  input  wire         rst_n,
  // clears the tvalid and tlast pin registers one edge ahead of rst_n (prach.sv)
  input  wire         port_rst_n,

  input  wire         record_valid,
  input  wire  [63:0] record_data,
  output logic        record_ready,

  input  wire         end_valid,
  input  wire  [63:0] end_data,
  output logic        end_ready,

  output logic [63:0] m_axis_rpt_tdata,
  output logic        m_axis_rpt_tvalid,
  output logic        m_axis_rpt_tlast,
  input  wire         m_axis_rpt_tready
);

  localparam int DEPTH = 16;

  logic [64:0] entries [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        full;
  logic        empty;

  assign full = (count == 5'(DEPTH));
  assign empty = (count == '0);

  // push
  // The sequencer raises end_valid only once the Doppler estimator is idle,
  // so a peak record never waits behind an end record.
  logic        push;
  logic [64:0] push_entry;

  assign record_ready = ~full;
  assign end_ready = ~full & ~record_valid;
  assign push = (record_valid | end_valid) & ~full;
  assign push_entry = record_valid ? {1'b0, record_data} : {1'b1, end_data};

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_entry;
  end

  // pop into the output registers
  logic load;
  logic tvalid_q;

  assign load = ~empty & (~tvalid_q | m_axis_rpt_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (load)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(load);
    end
  end

  // output registers
  // tvalid and tlast clear on the edge before the unit resets, so no record
  // is taken on the edge at which the FIFO resets.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      tvalid_q <= 1'b0;
    else if (~tvalid_q | m_axis_rpt_tready)
      tvalid_q <= ~empty;
  end

  assign m_axis_rpt_tvalid = tvalid_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      m_axis_rpt_tlast <= 1'b0;
    else if (load)
      m_axis_rpt_tlast <= entries[read_pointer][64];
  end

  always_ff @(posedge clk) begin
    if (load)
      m_axis_rpt_tdata <= entries[read_pointer][63:0];
  end

endmodule

`default_nettype wire
