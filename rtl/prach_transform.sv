// Three-pass 256-point inverse transform engine

`default_nettype none

// A correlation runs through three 128-cycle passes at two samples a cycle.
// Pass A rotates each ingest word by the reference, half a word a cycle, and
// turns the corner into radix-4 groups. Passes B and C rotate the lanes by the
// twiddles in the same two rotators and run radix-8 groups. Each radix-2
// level takes one pair a cycle, and a delay commutator between two levels
// forms the pairs of the next one. All passes share the pipeline, so every
// pass writes its banks, or pass C its lags, from 16 cycles after its slot
// start.
module prach_transform #(
  // Only LANES = 2 is built. The pair orders, commutators and bank
  // functions below are those of two lanes.
  parameter int LANES = 2
) (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          slot_start,
  input  wire  [1:0]   slot_pass,
  input  wire  [1:0]   slot_port,
  input  wire  [2:0]   slot_block,
  input  wire  [7:0]   slot_root,
  input  wire  [19:0]  slot_tag,

  output logic         ing_read_enable,
  output logic [1:0]   ing_read_port,
  output logic [7:0]   ing_read_address,
  input  wire  [127:0] ing_read_data,

  output logic         lag_valid,
  output logic [6:0]   lag_index,
  output logic [63:0]  lag_data,
  output logic [19:0]  lag_tag,
  output logic         lag_first,
  output logic         lag_last
);

  import prach_tables_pkg::twiddle_coefficient;

  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_A = 2'd1;
  localparam logic [1:0] PASS_B = 2'd2;
  localparam logic [1:0] PASS_C = 2'd3;

  // W8 rotations, angles pi/4 and 3 pi/4
  localparam logic [27:0] W1 = twiddle_coefficient(8'd32);
  localparam logic [27:0] W3 = twiddle_coefficient(8'd96);
  localparam logic signed [13:0] W8_SCALE = W1[27:14];

  // slot position of each pipeline step
  localparam int STEP_REQUEST = 1;
  localparam int STEP_SELECT = 2;
  localparam int STEP_LANE = 3;
  localparam int STEP_ROTATE = 4;
  localparam int STEP_ROTATED = 8;
  localparam int STEP_W8_SUM = 9;
  localparam int STEP_W8_PRODUCT = 10;
  localparam int STEP_CORNER = 11;
  localparam int STEP_SECOND = 12;
  localparam int STEP_THIRD_SELECT = 13;
  localparam int STEP_THIRD = 14;

  // arithmetic
  function automatic logic [16:0] widen(input logic [15:0] value);
    return {value[15], value};
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (signed'(value) > 17'sd32767)
      return 16'sd32767;
    else if (signed'(value) < -17'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

  // sat(rhe(v, 1)) of a 17-bit sum
  function automatic logic [15:0] halve(input logic [16:0] total);
    logic [15:0] quotient;
    quotient = total[16:1];
    return saturate(widen(quotient) + 17'(total[0] & quotient[0]));
  endfunction

  function automatic logic [31:0] half_sum(input logic [31:0] a, input logic [31:0] b);
    return {halve(widen(a[31:16]) + widen(b[31:16])), halve(widen(a[15:0]) + widen(b[15:0]))};
  endfunction

  // hdif(a, b), or j hdif(a, b) = (hdif(b.Q, a.Q), hdif(a.I, b.I)) when turned.
  // Round half to even and the saturation are symmetric, so the turn costs
  // an operand swap and no negation.
  function automatic logic [31:0] half_difference(input logic [31:0] a, input logic [31:0] b, input logic turn);
    logic [15:0] minuend_i;
    logic [15:0] subtrahend_i;
    logic [15:0] minuend_q;
    logic [15:0] subtrahend_q;
    minuend_i = turn ? b[31:16] : a[15:0];
    subtrahend_i = turn ? a[31:16] : b[15:0];
    minuend_q = turn ? a[15:0] : a[31:16];
    subtrahend_q = turn ? b[15:0] : b[31:16];
    return {halve(widen(minuend_q) - widen(subtrahend_q)), halve(widen(minuend_i) - widen(subtrahend_i))};
  endfunction

  // s v + 2^12 as {carry, sum}, one carry-save add per bit of s
  function automatic logic [59:0] w8_scaled(input logic [16:0] value);
    logic [29:0] row;
    logic [29:0] sum;
    logic [29:0] carry;
    logic [29:0] next_carry;
    sum = 30'd4096;
    carry = '0;
    for (int position = 0; position < 13; position++) begin
      if (W8_SCALE[position]) begin
        row = 30'(signed'(value)) << position;
        next_carry = ((sum & carry) | (sum & row) | (carry & row)) << 1;
        sum = sum ^ carry ^ row;
        carry = next_carry;
      end
    end
    return {carry, sum};
  endfunction

  // rhe(s v, 13) as {quotient of s v + 2^12, tie}
  function automatic logic [17:0] w8_quotient(input logic [59:0] rows);
    logic [29:0] total;
    total = rows[59:30] + rows[29:0];
    return {total[29:13], total[12:0] == '0};
  endfunction

  // A value v passes as the rows (0, 2^13 v + 1), whose quotient is v and never a tie.
  function automatic logic [59:0] w8_unscaled(input logic [15:0] value);
    return {30'd0, widen(value), 13'd1};
  endfunction

  // A tie came out one too high in the quotient, so clearing bit 0 rounds it to even.
  function automatic logic [15:0] w8_round(input logic [17:0] quotient);
    logic [16:0] value;
    value = quotient[17:1];
    if (quotient[0])
      value[0] = 1'b0;
    return saturate(value);
  endfunction

  // pass A reads word m in cycle 0, word m + 32 (m <= 2) in cycle 2 and word m + 16 in cycle 4 of group m
  function automatic logic pass_a_reads(input logic [6:0] index);
    return index[2:0] == 3'd0 || index[2:0] == 3'd4 || (index[2:0] == 3'd2 && index[6:3] <= 4'd2);
  endfunction

  // bank of lane 0 in a read cycle, lane 1 reads the next one
  function automatic logic [1:0] read_bank(input logic [1:0] pass, input logic [6:0] index);
    if (pass == PASS_B)
      return index[6:5] + index[1:0] + index[3:2] + 2'(index[4]);
    else
      return index[3:2] + index[1:0] + index[5:4] + 2'(index[6]);
  endfunction

  // slot token
  // Each step of the pipeline sees the pass and the position (0 to 127) of
  // the item that it handles, delayed from the slot counter.
  typedef struct packed {
    logic [1:0] pass;
    logic [6:0] index;
  } token_t;

  token_t [STEP_THIRD:0] token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token[0].pass <= PASS_IDLE;
      token[0].index <= '0;
    end else if (slot_start) begin
      token[0].pass <= slot_pass;
      token[0].index <= '0;
    end else begin
      token[0].index <= token[0].index + 7'd1;
      if (token[0].index == 7'd127)
        token[0].pass <= PASS_IDLE;
    end
  end

  for (genvar step = 1; step <= STEP_THIRD; step++) begin : g_token
    always_ff @(posedge clk) begin
      if (!rst_n)
        token[step].pass <= PASS_IDLE;
      else
        token[step].pass <= token[step-1].pass;
      token[step].index <= token[step-1].index;
    end
  end

  // slot parameters
  logic [1:0]  port;
  logic [7:0]  block_base;
  logic [19:0] tag;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      port <= slot_port;
      block_base <= 8'(35 * int'(slot_block));
      tag <= slot_tag;
    end
  end

  // ingest reads
  token_t request;
  logic [5:0] request_word;

  assign request = token[STEP_REQUEST];

  always_comb begin
    case (request.index[2:1])
      2'd0:    request_word = {2'b00, request.index[6:3]};
      2'd1:    request_word = {2'b10, request.index[6:3]};
      default: request_word = {2'b01, request.index[6:3]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ing_read_enable <= 1'b0;
    else
      ing_read_enable <= request.pass == PASS_A && pass_a_reads(request.index);
    ing_read_port <= port;
    ing_read_address <= block_base + 8'(request_word);
  end

  // bank read addresses
  // Pass B cycle i of group (n1, c) reads b = i and i + 4, pass C cycle i of
  // group (n1, n2) reads c = i and i + 4, and the second sample always sits
  // in the bank after the first.
  logic       request_reads;
  logic [1:0] request_bank;
  logic [3:0] bank_read_enable;
  logic [5:0] bank_read_address [4];

  assign request_reads = request.pass == PASS_B || request.pass == PASS_C;
  assign request_bank = read_bank(request.pass, request.index);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic second;
      second = 2'(bank) != request_bank;
      if (!rst_n)
        bank_read_enable[bank] <= 1'b0;
      else
        bank_read_enable[bank] <= request_reads && (2'(bank) == request_bank || 2'(bank) == request_bank + 2'd1);
      if (request.pass == PASS_B)
        bank_read_address[bank] <= {second, request.index[1:0], request.index[4:2]};
      else
        bank_read_address[bank] <= {request.index[6:4], second, request.index[1:0]};
    end
  end

  // frame and lane selects, one register per bank and per lane
  // Each frame select also carries its own bank's read, so that synthesis
  // cannot merge the four into one register of fanout 128.
  token_t select_step;
  logic [1:0] select_bank;
  logic [3:0] frame_select;
  logic [1:0] lane_bank [2];

  assign select_step = token[STEP_SELECT];
  assign select_bank = read_bank(select_step.pass, select_step.index);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++)
      frame_select[bank] <= select_step.pass == PASS_C && (2'(bank) == select_bank || 2'(bank) == select_bank + 2'd1);
    lane_bank[0] <= select_bank;
    lane_bank[1] <= select_bank + 2'd1;
  end

  // banks
  logic [63:0] bank_read_data [4];
  logic [31:0] bank_sample [4];
  logic [3:0]  bank_write_enable;
  logic [5:0]  bank_write_address [4];
  logic [3:0]  bank_write_lane;
  logic [1:0]  bank_write_frame [4];
  logic [31:0] butterfly_out [2];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_write_mask [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_sample[bank] = frame_select[bank] ? bank_read_data[bank][63:32] : bank_read_data[bank][31:0];
    assign bank_write_data[bank] = {2{butterfly_out[bank_write_lane[bank]]}};
    assign bank_write_mask[bank] = {{32{bank_write_frame[bank][1]}}, {32{bank_write_frame[bank][0]}}};
  end

  prach_tp_ram_64x64 u_bank0 (
    .clk          (clk),
    .read_enable  (bank_read_enable[0]),
    .read_address (bank_read_address[0]),
    .read_data    (bank_read_data[0]),
    .write_enable (bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data   (bank_write_data[0]),
    .write_mask   (bank_write_mask[0])
  );

  prach_tp_ram_64x64 u_bank1 (
    .clk          (clk),
    .read_enable  (bank_read_enable[1]),
    .read_address (bank_read_address[1]),
    .read_data    (bank_read_data[1]),
    .write_enable (bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data   (bank_write_data[1]),
    .write_mask   (bank_write_mask[1])
  );

  prach_tp_ram_64x64 u_bank2 (
    .clk          (clk),
    .read_enable  (bank_read_enable[2]),
    .read_address (bank_read_address[2]),
    .read_data    (bank_read_data[2]),
    .write_enable (bank_write_enable[2]),
    .write_address(bank_write_address[2]),
    .write_data   (bank_write_data[2]),
    .write_mask   (bank_write_mask[2])
  );

  prach_tp_ram_64x64 u_bank3 (
    .clk          (clk),
    .read_enable  (bank_read_enable[3]),
    .read_address (bank_read_address[3]),
    .read_data    (bank_read_data[3]),
    .write_enable (bank_write_enable[3]),
    .write_address(bank_write_address[3]),
    .write_data   (bank_write_data[3]),
    .write_mask   (bank_write_mask[3])
  );

  // lane registers
  // Bank data reach them through the frame select and one 4:1 mux only.
  token_t lane_step;
  logic [31:0] lane_sample [2];

  assign lane_step = token[STEP_LANE];

  always_ff @(posedge clk) begin
    if (lane_step.pass == PASS_B || lane_step.pass == PASS_C) begin
      for (int lane = 0; lane < 2; lane++)
        lane_sample[lane] <= bank_sample[lane_bank[lane]];
    end
  end

  // ingest word halves
  // The rotators take subcarriers 0 and 1 of a word straight from the read
  // port and subcarriers 2 and 3 from a register in the next cycle.
  token_t rotate_step;
  logic [31:0] ingest_upper [2];
  logic        rotate_valid;
  logic [31:0] rotate_sample [2];

  assign rotate_step = token[STEP_ROTATE];
  assign rotate_valid = rotate_step.pass == PASS_B || rotate_step.pass == PASS_C ||
                        (rotate_step.pass == PASS_A && pass_a_reads({rotate_step.index[6:1], 1'b0}));

  always_ff @(posedge clk) begin
    if (rotate_step.pass == PASS_A && pass_a_reads(rotate_step.index)) begin
      ingest_upper[0] <= ing_read_data[95:64];
      ingest_upper[1] <= ing_read_data[127:96];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotate_input
    always_comb begin
      if (rotate_step.pass != PASS_A)
        rotate_sample[lane] = lane_sample[lane];
      else if (rotate_step.index[0])
        rotate_sample[lane] = ingest_upper[lane];
      else
        rotate_sample[lane] = ing_read_data[32*lane +: 32];
    end
  end

  // reference and twiddles
  logic [55:0] coefficient;

  prach_reference u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (slot_start && slot_pass == PASS_A),
    .root       (slot_root),
    .next_pass  (lane_step.pass),
    .next_index (lane_step.index),
    .coefficient(coefficient)
  );

  // rotators
  logic [1:0]  rotated_valid;
  logic [31:0] rotated [2];

  prach_rotator u_rotator0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (rotate_valid),
    .in_sample     (rotate_sample[0]),
    .in_coefficient(coefficient[27:0]),
    .out_valid     (rotated_valid[0]),
    .out_sample    (rotated[0])
  );

  prach_rotator u_rotator1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (rotate_valid),
    .in_sample     (rotate_sample[1]),
    .in_coefficient(coefficient[55:28]),
    .out_valid     (rotated_valid[1]),
    .out_sample    (rotated[1])
  );

  // corner turn
  // Group m hands on X[d] and X[d + 128] in cycle 2 j and X[d + 64] in cycle
  // 2 j + 1, d = 4 m + j. The rotators deliver the halves of word m three
  // and two cycles before cycle 0 of the group, those of word m + 32 one
  // cycle before and in cycle 0, and those of word m + 16 in cycles 1 and 2.
  // Each register is rewritten only after its last use, and X[4 m + 64] is
  // taken from the rotator output itself in cycle 1.
  token_t rotated_step;
  logic [31:0] corner_v0 [4];
  logic [31:0] corner_v1 [1:3];
  logic [31:0] corner_v2 [4];

  assign rotated_step = token[STEP_ROTATED];

  always_ff @(posedge clk) begin
    if (rotated_step.pass == PASS_A) begin
      case (rotated_step.index[2:0])
        3'd0: begin
          corner_v0[0] <= rotated[0];
          corner_v0[1] <= rotated[1];
        end
        3'd1: begin
          corner_v0[2] <= rotated[0];
          corner_v0[3] <= rotated[1];
        end
        3'd2: begin
          if (rotated_step.index[6:3] <= 4'd2) begin
            corner_v2[0] <= rotated[0];
            corner_v2[1] <= rotated[1];
          end
        end
        3'd3: begin
          if (rotated_step.index[6:3] <= 4'd2) begin
            corner_v2[2] <= rotated[0];
            corner_v2[3] <= rotated[1];
          end
        end
        3'd4: begin
          corner_v1[1] <= rotated[1];
        end
        3'd5: begin
          corner_v1[2] <= rotated[0];
          corner_v1[3] <= rotated[1];
        end
        default: ;
      endcase
    end
  end

  // v[1] and v[3] of every group and the subcarriers from 139 on are zero.
  token_t corner_step;
  logic [1:0]  corner_lane;
  logic [31:0] corner_out [2];

  assign corner_step = token[STEP_CORNER];
  assign corner_lane = corner_step.index[2:1];

  always_comb begin
    if (!corner_step.index[0])
      corner_out[0] = corner_v0[corner_lane];
    else if (corner_lane == 2'd0)
      corner_out[0] = rotated[0];
    else
      corner_out[0] = corner_v1[corner_lane];
    if (!corner_step.index[0] && {corner_step.index[6:3], corner_lane} <= 6'd10)
      corner_out[1] = corner_v2[corner_lane];
    else
      corner_out[1] = '0;
  end

  // radix-8 first level
  // Cycle i of a group holds v[i] and v[i + 4]. The difference of cycles 2
  // and 3 is turned by j here, so that the W8 rotation of cycle 3 is by w1:
  // rot(x, w3) = rot(j x, w1).
  logic [31:0] first_sum;
  logic [31:0] first_sum_delayed;
  logic [31:0] first_difference;

  always_ff @(posedge clk) begin
    if (rotated_step.pass == PASS_B || rotated_step.pass == PASS_C) begin
      first_sum <= half_sum(rotated[0], rotated[1]);
      first_difference <= half_difference(rotated[0], rotated[1], rotated_step.index[1]);
    end
  end

  // W8 rotations
  // With w1 = (s, s), rot(x, w1) = (s (I - Q), s (I + Q)). The first rank
  // forms both sums and their carry-save products, the second adds the rows
  // and the third rounds. The product carries an extra 2^12, so that a round
  // half to even only has to clear bit 0 on a tie. Differences of even
  // cycles pass through the same ranks unchanged, and in pass A the last
  // rank takes lane 1 of the corner turn.
  token_t w8_sum_step;
  token_t w8_product_step;
  logic [16:0] w8_sum_i;
  logic [16:0] w8_sum_q;
  logic [119:0] w8_rows;
  logic [35:0] w8_product;
  logic [31:0] w8_out;

  assign w8_sum_i = widen(first_difference[15:0]) - widen(first_difference[31:16]);
  assign w8_sum_q = widen(first_difference[15:0]) + widen(first_difference[31:16]);

  assign w8_sum_step = token[STEP_W8_SUM];
  assign w8_product_step = token[STEP_W8_PRODUCT];

  always_ff @(posedge clk) begin
    if (w8_sum_step.pass == PASS_B || w8_sum_step.pass == PASS_C) begin
      first_sum_delayed <= first_sum;
      if (w8_sum_step.index[0])
        w8_rows <= {w8_scaled(w8_sum_q), w8_scaled(w8_sum_i)};
      else
        w8_rows <= {w8_unscaled(first_difference[31:16]), w8_unscaled(first_difference[15:0])};
    end
  end

  always_ff @(posedge clk) begin
    if (w8_product_step.pass == PASS_B || w8_product_step.pass == PASS_C)
      w8_product <= {w8_quotient(w8_rows[119:60]), w8_quotient(w8_rows[59:0])};
  end

  always_ff @(posedge clk) begin
    if (corner_step.pass == PASS_A)
      w8_out <= corner_out[1];
    else if (corner_step.pass != PASS_IDLE)
      w8_out <= {w8_round(w8_product[35:18]), w8_round(w8_product[17:0])};
  end

  // first commutator
  // The level 1 pairs (e[i], g[i]) become (e0, e2), (e1, e3), (g0, g2),
  // (g1, g3). The odd lane runs two cycles behind through the W8 ranks,
  // cycles 2 and 3 of a group swap the lanes, and the even lane then waits
  // two cycles. The second level takes pair p of a group in cycle p + 2 of
  // the read order.
  logic [31:0] second_hold [2];
  logic [31:0] second_in [2];
  token_t second_step;

  assign second_step = token[STEP_SECOND];

  always_ff @(posedge clk) begin
    if (w8_product_step.pass == PASS_B || w8_product_step.pass == PASS_C)
      second_hold[0] <= w8_product_step.index[1] ? w8_out : first_sum_delayed;
    if (corner_step.pass == PASS_A)
      second_hold[1] <= corner_out[0];
    else if (corner_step.pass != PASS_IDLE)
      second_hold[1] <= second_hold[0];
  end

  assign second_in[0] = second_hold[1];
  assign second_in[1] = (second_step.pass == PASS_A || second_step.index[1]) ? w8_out : first_sum_delayed;

  // second level
  logic [31:0] second_sum;
  logic [31:0] second_difference;
  logic [31:0] second_difference_delayed;
  logic [31:0] third_hold;
  logic [31:0] third_in [2];
  token_t third_select_step;
  token_t third_step;

  assign third_select_step = token[STEP_THIRD_SELECT];
  assign third_step = token[STEP_THIRD];

  always_ff @(posedge clk) begin
    if (second_step.pass != PASS_IDLE) begin
      second_sum <= half_sum(second_in[0], second_in[1]);
      second_difference <= half_difference(second_in[0], second_in[1], second_step.index[0]);
    end
  end

  // second commutator
  // Pairs (s0, t0), (s1, t1) become (s0, s1), (t0, t1), with the difference
  // lane one cycle behind and a swap on odd pairs.
  always_ff @(posedge clk) begin
    if (third_select_step.pass != PASS_IDLE) begin
      second_difference_delayed <= second_difference;
      third_hold <= third_select_step.index[0] ? second_difference_delayed : second_sum;
    end
  end

  assign third_in[0] = third_hold;
  assign third_in[1] = third_step.index[0] ? second_difference_delayed : second_sum;

  // third level
  always_ff @(posedge clk) begin
    if (third_step.pass != PASS_IDLE) begin
      butterfly_out[0] <= half_sum(third_in[0], third_in[1]);
      butterfly_out[1] <= half_difference(third_in[0], third_in[1], 1'b0);
    end
  end

  // bank writes
  // Pass A pair h of group d writes A[h][d] and A[h + 2][d] at address d.
  // Pass B pair p of group (n1, c) writes n2 = (0, 4), (2, 6), (1, 5),
  // (3, 7) at addresses 8 n2 + c. Each half of the write mask has its own
  // register, which also carries its bank's write, to keep its fanout at 32.
  logic [1:0] write_bank [2];
  logic [5:0] write_address [2];

  always_comb begin
    logic [2:0] x;
    logic [2:0] c;
    if (third_step.pass == PASS_A) begin
      x = third_step.index[6:4];
      c = third_step.index[3:1];
      write_bank[0] = 2'(third_step.index[0]) + x[1:0] + 2'(x[2]) + c[1:0] + 2'(c[2]);
      write_bank[1] = write_bank[0] + 2'd2;
      write_address[0] = {x, c};
      write_address[1] = {x, c};
    end else begin
      x = {1'b0, third_step.index[0], third_step.index[1]};
      c = third_step.index[4:2];
      write_bank[0] = third_step.index[6:5] + x[1:0] + c[1:0] + 2'(c[2]);
      write_bank[1] = write_bank[0] + 2'd1;
      write_address[0] = {x, c};
      write_address[1] = {1'b1, x[1:0], c};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic second;
      second = 2'(bank) == write_bank[1];
      if (!rst_n)
        bank_write_enable[bank] <= 1'b0;
      else
        bank_write_enable[bank] <= (third_step.pass == PASS_A || third_step.pass == PASS_B) &&
                                   (2'(bank) == write_bank[0] || second);
      bank_write_frame[bank] <= {third_step.pass == PASS_B && (2'(bank) == write_bank[0] || second),
                                 third_step.pass == PASS_A && (2'(bank) == write_bank[0] || second)};
      bank_write_lane[bank] <= second;
      bank_write_address[bank] <= write_address[second];
    end
  end

  // lag stream
  // Pass C pair p of group (n1, n2) carries lags r = n1 + 4 n2 + 32 n3 and
  // r + 128, with n3 = 0, 2, 1, 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      lag_first <= 1'b0;
      lag_last <= 1'b0;
    end else begin
      lag_valid <= third_step.pass == PASS_C;
      lag_first <= third_step.pass == PASS_C && third_step.index == 7'd0;
      lag_last <= third_step.pass == PASS_C && third_step.index == 7'd127;
    end
    lag_index <= {third_step.index[0], third_step.index[1], third_step.index[6:2]};
    if (third_step.pass == PASS_C && third_step.index == 7'd0)
      lag_tag <= tag;
  end

  assign lag_data = {butterfly_out[1], butterfly_out[0]};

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   !ing_read_enable || ing_read_address - block_base <= 8'd34)
    else $error("pass A read past word 34 of the block");

  always_ff @(posedge clk) begin
    if (rst_n && reset_done && slot_start) begin
      assert (token[0].pass == PASS_IDLE || token[0].index == 7'd127)
        else $error("slot started within 128 cycles of the previous slot");
      assert (slot_pass != PASS_A || slot_block <= 3'd5)
        else $error("pass A of a block beyond 5");
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   rotated_valid == {2{(rotated_step.pass == PASS_B || rotated_step.pass == PASS_C) ||
                                      (rotated_step.pass == PASS_A && pass_a_reads({rotated_step.index[6:1], 1'b0}))}})
    else $error("rotator output out of step with the slot");

  assert property (@(posedge clk) W1 == {W8_SCALE, W8_SCALE} && W3 == {-W8_SCALE, W8_SCALE})
    else $error("W8 coefficients are not (s, s) and (-s, s)");

  assert property (@(posedge clk) LANES == 2)
    else $error("the transform is built for two lanes only");

endmodule

`default_nettype wire
