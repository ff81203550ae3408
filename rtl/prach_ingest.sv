// Occasion ingest into the four port RAMs

`default_nettype none

// After an accepted occasion strobe we take the 834 beats of the occasion,
// pack four consecutive subcarriers of each port into a 128-bit word and
// write it to that port's RAM at address 35 b + m. The RAMs then stay full
// until the sequencer releases them after the occasion's last pass A read,
// and the transform reads them meanwhile through a port with two cycles of
// latency. Every pin is registered, and tready is computed one transfer
// ahead so that it still falls in the cycle after the 834th transfer.
module prach_ingest (
  input  wire          clk,
  input  wire          rst_n,
  // clears the tready pin register one edge ahead of rst_n (prach.sv)
  input  wire          port_rst_n,

  input  wire  [127:0] s_axis_ing_tdata,
  input  wire          s_axis_ing_tvalid,
  input  wire          s_axis_ing_tlast,
  output logic         s_axis_ing_tready,
  input  wire          occ_strobe,

  output logic         occasion_ready,
  output logic         occasion_accept,
  output logic         ingest_error,
  output logic         strobe_overrun_event,
  input  wire          ram_release,

  input  wire          ing_read_enable,
  input  wire  [1:0]   ing_read_port,
  input  wire  [7:0]   ing_read_address,
  output logic [127:0] ing_read_data
);

  localparam int LAST_SUBCARRIER = 138;
  localparam int LAST_BLOCK = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_FINISH,
    STATE_FULL
  } state_t;

  state_t state;

  // pin registers
  logic [127:0] tdata_q;
  logic         tlast_q;
  logic         tvalid_q;
  logic         strobe_q;
  logic         tready_q;
  logic         tready_seen;

  always_ff @(posedge clk) begin
    tdata_q <= s_axis_ing_tdata;
    tlast_q <= s_axis_ing_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      strobe_q <= 1'b0;
      tready_seen <= 1'b0;
    end else begin
      tvalid_q <= s_axis_ing_tvalid;
      strobe_q <= occ_strobe;
      tready_seen <= tready_q;
    end
  end

  // a registered beat was a transfer when tready was high in its cycle
  logic beat_valid;

  assign beat_valid = tvalid_q & tready_seen;

  // strobe acceptance
  // A strobe that finds the block busy is remembered, one deep, and taken as
  // soon as the block is ready. A new strobe in that cycle is remembered in
  // its place, and one that finds the memory full is dropped as an overrun.
  logic ready;
  logic strobe_held;
  logic accept;

  assign ready = (state == STATE_IDLE);
  assign accept = ready & (strobe_held | strobe_q);
  assign occasion_accept = accept;
  assign strobe_overrun_event = strobe_q & strobe_held & ~ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe_held <= 1'b0;
    else if (ready)
      strobe_held <= strobe_held & strobe_q;
    else if (strobe_q)
      strobe_held <= 1'b1;
  end

  // beat position
  logic [7:0] subcarrier;
  logic [2:0] block;
  logic       last_subcarrier;
  logic       final_beat;

  assign last_subcarrier = (subcarrier == 8'(LAST_SUBCARRIER));
  assign final_beat = beat_valid & last_subcarrier & (block == 3'(LAST_BLOCK));

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      subcarrier <= '0;
      block <= '0;
    end else if (beat_valid) begin
      if (last_subcarrier) begin
        subcarrier <= '0;
        block <= block + 3'd1;
      end else begin
        subcarrier <= subcarrier + 8'd1;
      end
    end
  end

  // ready look-ahead
  // The position counts beats up to two cycles back, so together with
  // beat_valid it tells whether 833 transfers are done before this cycle.
  // The 834th transfer is then this cycle's pin tvalid, which reaches the
  // tready flop through one gate.
  logic final_transfer_next;
  logic tready_next;

  assign final_transfer_next = (block == 3'(LAST_BLOCK)) &
                               ((last_subcarrier & ~beat_valid) |
                                ((subcarrier == 8'(LAST_SUBCARRIER - 1)) & beat_valid));
  assign tready_next = accept | (tready_q & ~(s_axis_ing_tvalid & final_transfer_next));

  // The pin register clears on the edge before the unit resets, so no
  // transfer completes on the edge at which the unit's registers reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= tready_next;
  end

  assign s_axis_ing_tready = tready_q;

  // occasion state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE:
          if (accept)
            state <= STATE_COLLECT;
        STATE_COLLECT:
          if (final_beat)
            state <= STATE_FINISH;
        STATE_FINISH:
          state <= STATE_FULL;
        default:
          if (ram_release)
            state <= STATE_IDLE;
      endcase
    end
  end

  assign occasion_ready = (state == STATE_FULL);

  // format check
  always_ff @(posedge clk) begin
    if (!rst_n || accept)
      ingest_error <= 1'b0;
    else if (beat_valid && (tlast_q != last_subcarrier))
      ingest_error <= 1'b1;
  end

  // word packing
  logic [127:0] word_data [4];
  logic [1:0]   lane;
  logic         word_complete;

  assign lane = subcarrier[1:0];
  assign word_complete = beat_valid & ((lane == 2'd3) | last_subcarrier);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) begin
        if (beat_valid && lane == 2'(j))
          word_data[p][32*j +: 32] <= tdata_q[32*p +: 32];
      end
      // word 34 holds subcarriers 136 to 138 only
      if (beat_valid && last_subcarrier)
        word_data[p][96 +: 32] <= '0;
    end
  end

  // RAM pins
  logic [7:0] write_address;
  logic [3:0] ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;

  always_ff @(posedge clk) begin
    if (!rst_n || accept)
      write_address <= '0;
    else if (word_complete)
      write_address <= write_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end else begin
      ram_write <= word_complete;
      for (int p = 0; p < 4; p++)
        ram_enable[p] <= word_complete | (ing_read_enable & (ing_read_port == 2'(p)));
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= word_complete ? write_address : ing_read_address;
  end

  // read port
  logic [127:0] ram_read_data [4];
  logic [1:0]   read_port_q;
  logic [1:0]   read_port_qq;

  always_ff @(posedge clk) begin
    read_port_q <= ing_read_port;
    read_port_qq <= read_port_q;
  end

  assign ing_read_data = ram_read_data[read_port_qq];

  prach_sp_ram_256x128 u_ing_ram0 (
    .clk         (clk),
    .enable      (ram_enable[0]),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (word_data[0]),
    .read_data   (ram_read_data[0])
  );

  prach_sp_ram_256x128 u_ing_ram1 (
    .clk         (clk),
    .enable      (ram_enable[1]),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (word_data[1]),
    .read_data   (ram_read_data[1])
  );

  prach_sp_ram_256x128 u_ing_ram2 (
    .clk         (clk),
    .enable      (ram_enable[2]),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (word_data[2]),
    .read_data   (ram_read_data[2])
  );

  prach_sp_ram_256x128 u_ing_ram3 (
    .clk         (clk),
    .enable      (ram_enable[3]),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (word_data[3]),
    .read_data   (ram_read_data[3])
  );

  // checks
  // Registers start at random, and until the synchronizer has passed the pin,
  // rst_n can pulse high over a random state. The checks therefore wait for a
  // reset of the minimum length, four cycles. Only the assertions read these
  // flags, so synthesis drops them.
  logic [2:0] reset_history = '0;
  logic       reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    reset_done    <= reset_done | (&reset_history & !rst_n);
  end

  // the RAMs are read only while they hold a whole occasion
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !ing_read_enable || occasion_ready)
    else $error("ingest RAM read outside a held occasion");

endmodule

`default_nettype wire
