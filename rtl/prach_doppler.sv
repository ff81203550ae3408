`default_nettype none

// Doppler estimate of every peak of a root, from the root's sweep 2.
// Each pass C value at a peak lag is captured into that peak's register, and after the pass one
// shared multiplier forms v * conj(v of the previous block on the same port) and sums it over
// the ports. Every block-pair sum goes through a CORDIC that iterates on two sums at a time
// into a store of five phases a peak, whose phases then issue back to back through the
// recursive update before the peak records are pushed in rank order.
module prach_doppler
  import prach_tables_pkg::*;
(
  input  wire logic         clk,
  input  wire logic         rst_n,

  input  wire logic         lag_valid,
  input  wire logic [6:0]   lag_index,
  input  wire logic [63:0]  lag_data,
  input  wire logic [19:0]  lag_tag,
  input  wire logic         lag_first,
  input  wire logic         lag_last,

  input  wire logic         peaks_ready,
  input  wire logic [3:0]   peak_count,
  input  wire logic [63:0]  peak_lag,
  input  wire logic [191:0] peak_sum,
  input  wire logic [3:0]   peak_slot,
  input  wire logic [7:0]   peak_root,

  input  wire logic         sweep_cancel,

  output logic              record_valid,
  output logic [63:0]       record_data,
  input  wire logic         record_ready,

  output logic              doppler_busy
);

  localparam int PEAKS  = 8;
  localparam int PORTS  = 4;
  localparam int PHASES = 5;
  localparam int STEPS  = 15;

  // peak list, taken at the first pass C of the sweep
  logic             sweep_start;
  logic             start_capture;
  logic             capturing;
  logic [3:0]       list_count;
  logic [7:0]       list_lag [PEAKS];
  logic [23:0]      list_sum [PEAKS];
  logic [3:0]       list_slot;
  logic [7:0]       list_root;
  logic [PEAKS-1:0] list_enable;

  assign sweep_start   = lag_valid & lag_first & lag_tag[19] & lag_tag[18];
  assign start_capture = sweep_start & ~doppler_busy & (peak_count != 4'd0);

  always_ff @(posedge clk) begin
    if (sweep_start && !doppler_busy) begin
      list_count <= peak_count;
      list_slot  <= peak_slot;
      list_root  <= peak_root;
      for (int i = 0; i < PEAKS; i++) begin
        list_lag[i]    <= peak_lag[8*i +: 8];
        list_sum[i]    <= peak_sum[24*i +: 24];
        list_enable[i] <= i < peak_count;
      end
    end
  end

  // input register
  logic        take;
  logic        in_valid;
  logic [6:0]  in_index;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_last_corr;
  logic [2:0]  in_block;
  logic [1:0]  in_port;

  assign take = lag_valid & lag_tag[19] & (capturing | start_capture);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_index     <= lag_index;
      in_data      <= lag_data;
      in_last      <= lag_last;
      in_last_corr <= lag_tag[17];
      in_block     <= lag_tag[4:2];
      in_port      <= lag_tag[1:0];
    end
  end

  // Up to two peaks can hit in one cycle, one per lane.
  logic [31:0] value [PEAKS];
  logic        step;

  for (genvar i = 0; i < PEAKS; i++) begin : g_capture
    logic        hit;
    logic [31:0] at_lag;

    assign hit    = in_valid & list_enable[i] & (in_index == list_lag[i][6:0]);
    assign at_lag = in_data[32*list_lag[i][7] +: 32];

    always_ff @(posedge clk) begin
      if (hit) begin
        value[i] <= at_lag;
      end else if (step && i < PEAKS - 1) begin
        value[i] <= value[(i + 1) % PEAKS];
      end
    end
  end

  // After each pass, four multiplier cycles a peak. The values leave the capture registers
  // in peak order and enter a queue of 32, so the head of the queue is always the value
  // of the same peak and port one block earlier.
  logic        product_run;
  logic [2:0]  product_peak;
  logic [1:0]  product_phase;
  logic [2:0]  pass_block;
  logic [1:0]  pass_port;
  logic [31:0] earlier [PEAKS*PORTS];

  assign step = product_run & (product_phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_run <= 1'b0;
    end else if (in_valid && in_last) begin
      product_run <= 1'b1;
    end else if (step && product_peak == 3'd7) begin
      product_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      product_peak  <= 3'd0;
      product_phase <= 2'd0;
      pass_block    <= in_block;
      pass_port     <= in_port;
    end else if (product_run) begin
      product_phase <= product_phase + 2'd1;
      if (step) begin
        product_peak <= product_peak + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int k = 0; k < PEAKS*PORTS - 1; k++) begin
        earlier[k] <= earlier[k + 1];
      end
      earlier[PEAKS*PORTS - 1] <= value[0];
    end
  end

  // multiplier operands: phases 0 to 3 give vI wI, vQ wQ, vQ wI and vI wQ
  logic               m0_valid, m1_valid, m2_valid, m3_valid;
  logic [1:0]         m0_phase, m1_phase, m2_phase, m3_phase;
  logic               m0_first_port, m1_first_port, m2_first_port, m3_first_port;
  logic               m0_convert, m1_convert, m2_convert, m3_convert;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m0_valid <= product_run & (pass_block != 3'd0);
      m1_valid <= m0_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_run) begin
      factor_a      <= product_phase[0] ^ product_phase[1] ? value[0][31:16] : value[0][15:0];
      factor_b      <= product_phase[0] ? earlier[0][31:16] : earlier[0][15:0];
      m0_phase      <= product_phase;
      m0_first_port <= pass_port == 2'd0;
      m0_convert    <= pass_port == 2'd3 && product_peak == 3'd7;
    end
    if (m0_valid) begin
      m1_phase      <= m0_phase;
      m1_first_port <= m0_first_port;
      m1_convert    <= m0_convert;
    end
    if (m1_valid) begin
      m2_phase      <= m1_phase;
      m2_first_port <= m1_first_port;
      m2_convert    <= m1_convert;
    end
    if (m2_valid) begin
      m3_phase      <= m2_phase;
      m3_first_port <= m2_first_port;
      m3_convert    <= m2_convert;
    end
  end

  // 16 x 16 product from four byte products. The outer two do not overlap, so they join
  // as a concatenation and the product needs one two-input add.
  logic signed [15:0] high_high;
  logic signed [16:0] high_low;
  logic signed [16:0] low_high;
  logic [15:0]        low_low;
  logic [31:0]        outer;
  logic signed [17:0] middle;
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    if (m0_valid) begin
      high_high <= $signed(factor_a[15:8]) * $signed(factor_b[15:8]);
      high_low  <= $signed(factor_a[15:8]) * $signed({1'b0, factor_b[7:0]});
      low_high  <= $signed({1'b0, factor_a[7:0]}) * $signed(factor_b[15:8]);
      low_low   <= factor_a[7:0] * factor_b[7:0];
    end
    if (m1_valid) begin
      outer  <= {high_high, low_low};
      middle <= high_low + low_high;
    end
    if (m2_valid) begin
      product <= outer + {{6{middle[17]}}, middle, 8'h00};
    end
  end

  // Block-pair sums, rotated one place a peak so that the head is always the peak being
  // summed. The conversion turns them the same way, one place a load.
  logic signed [35:0] pair_re [PEAKS];
  logic signed [35:0] pair_im [PEAKS];
  logic signed [35:0] partial_re;
  logic signed [35:0] partial_im;
  logic               negate;
  logic signed [35:0] operand;
  logic signed [35:0] result;
  logic               convert_start;
  logic               convert_load;

  assign negate = m3_phase == 2'd3;

  always_comb begin
    case (m3_phase)
      2'd0:    operand = m3_first_port ? 36'sd0 : pair_re[0];
      2'd1:    operand = partial_re;
      2'd2:    operand = m3_first_port ? 36'sd0 : pair_im[0];
      default: operand = partial_im;
    endcase
  end

  // Subtraction by inverted operand and a carry-in below the LSB, so the stage has one adder.
  logic [36:0] result_wide;

  assign result_wide = {operand, 1'b1} + {{{4{product[31]}}, product} ^ {36{negate}}, negate};
  assign result      = result_wide[36:1];

  always_ff @(posedge clk) begin
    if (m3_valid) begin
      case (m3_phase)
        2'd0, 2'd1: partial_re <= result;
        2'd2:       partial_im <= result;
        default: begin
          for (int i = 0; i < PEAKS - 1; i++) begin
            pair_re[i] <= pair_re[i + 1];
            pair_im[i] <= pair_im[i + 1];
          end
          pair_re[PEAKS-1] <= partial_re;
          pair_im[PEAKS-1] <= result;
        end
      endcase
    end else if (convert_load) begin
      for (int i = 0; i < PEAKS - 1; i++) begin
        pair_re[i] <= pair_re[i + 1];
        pair_im[i] <= pair_im[i + 1];
      end
      pair_re[PEAKS-1] <= pair_re[0];
      pair_im[PEAKS-1] <= pair_im[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_start <= 1'b0;
    end else begin
      convert_start <= m3_valid & (m3_phase == 2'd3) & m3_convert;
    end
  end

  // CORDIC with two conversions in flight. A conversion alternates between a shift stage,
  // which forms the operands of its next iteration, and an add stage, so that the barrel
  // shifter and the carry chain sit in different cycles. A block needs eight conversions in
  // about 124 cycles, which end before the next pass C rotates the sums again.
  logic               convert_run;
  logic [3:0]         convert_loaded;
  logic               convert_more;
  logic               shift_valid;
  logic [3:0]         shift_step;
  logic signed [35:0] shift_x;
  logic signed [35:0] shift_y;
  logic [15:0]        shift_z;
  logic [35:0]        operand_x;
  logic [35:0]        operand_y;
  logic               shift_below;
  logic               add_valid;
  logic [3:0]         add_step;
  logic signed [35:0] add_x;
  logic signed [35:0] add_y;
  logic [15:0]        add_z;
  logic               add_done;

  assign add_done     = add_valid & (add_step == 4'(STEPS - 1));
  assign convert_more = add_valid & ~add_done;
  assign convert_load = convert_run & ~convert_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_run <= 1'b0;
    end else if (convert_start) begin
      convert_run <= 1'b1;
    end else if (convert_load && convert_loaded == 4'(PEAKS - 1)) begin
      convert_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_start) begin
      convert_loaded <= 4'd0;
    end else if (convert_load) begin
      convert_loaded <= convert_loaded + 4'd1;
    end
  end

  // Shift stage. A load takes the head of the sums, where the left half plane is negated and
  // starts from half a turn, and needs no shift.
  logic               left;
  logic signed [35:0] start_x;
  logic signed [35:0] start_y;
  logic               start_below;
  logic signed [35:0] scaled_x;
  logic signed [35:0] scaled_y;
  logic               add_below;
  logic [3:0]         add_next;

  assign left      = pair_re[0][35];
  assign start_x   = (pair_re[0] ^ {36{left}}) + 36'(left);
  assign start_y   = (pair_im[0] ^ {36{left}}) + 36'(left);
  // sign of start_y without waiting for the negation
  assign start_below = left ? pair_im[0] != 36'sd0 && !pair_im[0][35] : pair_im[0][35];
  assign scaled_x  = add_x >>> add_next;
  assign scaled_y  = add_y >>> add_next;
  assign add_below = add_y[35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= convert_more | convert_load;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_more) begin
      shift_step  <= add_next;
      shift_x     <= add_x;
      shift_y     <= add_y;
      shift_z     <= add_z;
      shift_below <= add_below;
      operand_x   <= scaled_y ^ {36{add_below}};
      operand_y   <= scaled_x ^ {36{!add_below}};
    end else if (convert_load) begin
      shift_step  <= 4'd0;
      shift_x     <= start_x;
      shift_y     <= start_y;
      shift_z     <= {left, 15'd0};
      shift_below <= start_below;
      operand_x   <= start_y ^ {36{start_below}};
      operand_y   <= start_x ^ {36{!start_below}};
    end
  end

  // Add stage. A negative y adds the shifted y to x and the shifted x to y, and subtracts
  // the angle, each by inverted operand and a carry-in below the LSB.
  logic [15:0] angle;
  logic [36:0] next_x;
  logic [36:0] next_y;
  logic [16:0] next_z;

  assign angle  = cordic_angle(shift_step);
  assign next_x = {shift_x, 1'b1} + {operand_x, shift_below};
  assign next_y = {shift_y, 1'b1} + {operand_y, !shift_below};
  assign next_z = {shift_z, 1'b1} + {angle ^ {16{shift_below}}, shift_below};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      add_step <= shift_step;
      add_next <= shift_step + 4'd1;
      add_x    <= next_x[36:1];
      add_y    <= next_y[36:1];
      add_z    <= next_z[16:1];
    end
  end

  // phase store, one row of five a peak, filled block by block
  logic        theta_valid;
  logic [15:0] theta;
  logic [2:0]  theta_row;
  logic [5:0]  theta_count;
  logic [15:0] phase_row [PEAKS][PHASES];
  logic        issue;
  logic [2:0]  issue_peak;

  assign theta_valid = add_done;
  assign theta       = add_z;

  always_ff @(posedge clk) begin
    if (start_capture) begin
      theta_row   <= 3'd0;
      theta_count <= 6'd0;
    end else if (theta_valid) begin
      theta_row   <= theta_row + 3'd1;
      theta_count <= theta_count + 6'd1;
    end
  end

  for (genvar i = 0; i < PEAKS; i++) begin : g_row
    always_ff @(posedge clk) begin
      if ((theta_valid && theta_row == 3'(i)) || (issue && issue_peak == 3'(i))) begin
        for (int k = 0; k < PHASES - 1; k++) begin
          phase_row[i][k] <= phase_row[i][k + 1];
        end
        phase_row[i][PHASES-1] <= theta;
      end
    end
  end

  // tail: update every peak, then push its records
  typedef enum logic [1:0] {TAIL_IDLE, TAIL_UPDATE, TAIL_RECORD, TAIL_FLUSH} tail_state_t;

  tail_state_t tail_state;
  logic [2:0]  issue_block;
  logic [2:0]  last_peak;
  logic        update_valid;
  logic        update_first;
  logic [2:0]  context_peak;
  logic [7:0]  context_hot;
  logic [15:0] phase_operand;
  logic        load;

  assign issue     = tail_state == TAIL_UPDATE;
  assign last_peak = list_count[2:0] - 3'd1;
  assign load      = tail_state == TAIL_RECORD && !update_valid && (!record_valid || record_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_state <= TAIL_IDLE;
    end else begin
      case (tail_state)
        TAIL_IDLE: begin
          if (theta_valid && theta_count == 6'(PHASES*PEAKS - 1)) begin
            tail_state <= TAIL_UPDATE;
          end
        end
        TAIL_UPDATE: begin
          if (issue_peak == last_peak && issue_block == 3'(PHASES - 1)) begin
            tail_state <= TAIL_RECORD;
          end
        end
        TAIL_RECORD: begin
          if (load && context_peak == last_peak) begin
            tail_state <= TAIL_FLUSH;
          end
        end
        TAIL_FLUSH: begin
          if (record_ready) begin
            tail_state <= TAIL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tail_state == TAIL_IDLE) begin
      issue_peak  <= 3'd0;
      issue_block <= 3'd0;
    end else if (issue) begin
      if (issue_block == 3'(PHASES - 1)) begin
        issue_block <= 3'd0;
        issue_peak  <= issue_peak + 3'd1;
      end else begin
        issue_block <= issue_block + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue;
    end
  end

  // The context register names the peak in update, and the record in the record phase. A
  // one-hot copy drives the context select and the estimate enables.
  always_ff @(posedge clk) begin
    if (issue) begin
      phase_operand <= phase_row[issue_peak][0];
      update_first  <= issue_block == 3'd0;
      context_peak  <= issue_peak;
      context_hot   <= 8'd1 << issue_peak;
    end else if (tail_state == TAIL_RECORD && update_valid) begin
      context_peak <= 3'd0;
      context_hot  <= 8'd1;
    end else if (load) begin
      context_peak <= context_peak + 3'd1;
      context_hot  <= {context_hot[6:0], context_hot[7]};
    end
  end

  // Recursive update, one phase a cycle: context select, three-input add and hold. We form
  // est + ((theta - est) >>> 2) as (3 est + theta) >> 2 and move bits 15:14 by a quarter turn
  // where theta - est leaves the signed 16-bit range. The correction enters the sum as a fourth
  // operand at bits 17:16, so the loop has one carry chain and the subtraction runs beside it.
  logic [15:0] estimate [PEAKS];
  logic [15:0] estimate_selected;
  logic [16:0] spread;
  logic [1:0]  wrap;
  logic [17:0] total;
  logic [15:0] estimate_next;

  always_comb begin
    estimate_selected = 16'd0;
    for (int i = 0; i < PEAKS; i++) begin
      estimate_selected = estimate_selected | (estimate[i] & {16{context_hot[i]}});
    end
  end

  assign spread        = {1'b0, phase_operand} - {1'b0, estimate_selected};
  assign wrap          = spread[16] == spread[15] ? 2'b00 : spread[16] ? 2'b01 : 2'b11;
  assign total         = {1'b0, estimate_selected, 1'b0} + {2'b00, estimate_selected}
                       + {2'b00, phase_operand} + {wrap, 16'd0};
  assign estimate_next = update_first ? phase_operand : total[17:2];

  for (genvar i = 0; i < PEAKS; i++) begin : g_estimate
    always_ff @(posedge clk) begin
      if (update_valid && context_hot[i]) begin
        estimate[i] <= estimate_next;
      end
    end
  end

  // peak records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (load) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      record_data <= {1'b0, list_slot, context_peak, list_root, list_lag[context_peak],
                      list_sum[context_peak], estimate_selected};
    end
  end

  // busy from the first capture to the last record taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      doppler_busy <= 1'b0;
    end else begin
      if (start_capture) begin
        capturing <= 1'b1;
      end else if (sweep_cancel || (in_valid && in_last && in_last_corr)) begin
        capturing <= 1'b0;
      end
      if (start_capture) begin
        doppler_busy <= 1'b1;
      end else if ((sweep_cancel && capturing) || (tail_state == TAIL_FLUSH && record_ready)) begin
        doppler_busy <= 1'b0;
      end
    end
  end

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

  // The list must stay put while a sweep 2 captures, and passes C must leave the product and
  // conversion steps their cycles.
  list_stable: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(peaks_ready && capturing))
    else $error("peak list changed during sweep 2");
  sweep_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(sweep_start && doppler_busy))
    else $error("sweep 2 started while the previous root was busy");
  pass_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(in_valid && product_run))
    else $error("pass C arrived during the product phase");
  convert_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(m3_valid && convert_run))
    else $error("block-pair sums rotated while converting");

endmodule

`default_nettype wire
