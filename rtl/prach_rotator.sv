// Complex rotator of one lane

`default_nettype none

// We multiply a 16-bit complex sample by a 14-bit complex coefficient and
// round each part half to even back to 16 bits, saturated to +-32767. The
// coefficient parts are radix-4 Booth coded, so each output part is the sum of
// fourteen partial products and a row of sign corrections. Behind the input
// registers, stage 1 reduces these rows to carry-save form, stage 2 adds the
// two rows, and stage 3 rounds and saturates.
module prach_rotator (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire  [31:0] in_sample,
  input  wire  [27:0] in_coefficient,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 7;
  localparam int ROWS = 2 * DIGITS + 1;

  // carry-save tree shape
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Booth digit of a coefficient as {negative, double, single}
  function automatic logic [2:0] booth_digit(input logic [13:0] coefficient, input int digit);
    logic [14:0] extended;
    logic [2:0]  code;
    extended = {coefficient, 1'b0};
    code = extended[2*digit +: 3];
    return {code[2], code == 3'b011 || code == 3'b100, code[1] ^ code[0]};
  endfunction

  // Partial product, one's complement when negative and with its sign bit
  // inverted. The missing +1 and the -2^16 of every row go into the
  // correction row.
  function automatic logic [16:0] partial_product(input logic [15:0] sample,
                                                  input logic [2:0]  digit,
                                                  input logic        negate);
    logic [16:0] magnitude;
    logic [16:0] value;
    if (digit[0])
      magnitude = {sample[15], sample};
    else if (digit[1])
      magnitude = {sample, 1'b0};
    else
      magnitude = '0;
    value = (digit[2] ^ negate) ? ~magnitude : magnitude;
    return {~value[16], value[15:0]};
  endfunction

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      offset = offset - (WIDTH'(1) << (17 + 2 * digit));
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  function automatic logic [15:0] round_saturate(input logic [WIDTH-1:0] product);
    logic [WIDTH-14:0] quotient;
    logic [WIDTH-14:0] rounded;
    logic              round_up;
    quotient = product[WIDTH-1:13];
    round_up = product[12] & ((|product[11:0]) | product[13]);
    rounded = quotient + (WIDTH-13)'(round_up);
    if (signed'(rounded) > signed'((WIDTH-13)'(32767)))
      return 16'sd32767;
    else if (signed'(rounded) < signed'(-(WIDTH-13)'(32767)))
      return -16'sd32767;
    else
      return rounded[15:0];
  endfunction

  // valid pipeline
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[2:0], in_valid};
  end

  assign out_valid = valid[3];

  // input registers, coefficients as Booth digits
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [2:0]  digit_i [DIGITS];
  logic [2:0]  digit_q [DIGITS];

  always_ff @(posedge clk) begin
    sample_i <= in_sample[15:0];
    sample_q <= in_sample[31:16];
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_i[digit] <= booth_digit(in_coefficient[27:14], digit);
      digit_q[digit] <= booth_digit(in_coefficient[13:0], digit);
    end
  end

  // partial products
  // Real part I*C_I - Q*C_Q takes the Q*C_Q rows with every digit negated.
  logic [WIDTH-1:0] leaves_i [ROWS];
  logic [WIDTH-1:0] leaves_q [ROWS];
  logic [WIDTH-1:0] correction_i;
  logic [WIDTH-1:0] correction_q;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic negative_i;
    logic negative_q;

    assign leaves_i[digit] = WIDTH'(partial_product(sample_i, digit_i[digit], 1'b0)) << (2 * digit);
    assign leaves_i[DIGITS + digit] = WIDTH'(partial_product(sample_q, digit_q[digit], 1'b1)) << (2 * digit);
    assign leaves_q[digit] = WIDTH'(partial_product(sample_i, digit_q[digit], 1'b0)) << (2 * digit);
    assign leaves_q[DIGITS + digit] = WIDTH'(partial_product(sample_q, digit_i[digit], 1'b0)) << (2 * digit);

    // the two +1 of one weight add into the free odd position above it
    assign negative_i = digit_i[digit][2];
    assign negative_q = digit_q[digit][2];
    assign correction_i[2*digit +: 2] = {negative_i & ~negative_q, negative_i ^ ~negative_q};
    assign correction_q[2*digit +: 2] = {negative_q & negative_i, negative_q ^ negative_i};
  end

  assign correction_i[WIDTH-1:2*DIGITS] = '0;
  assign correction_q[WIDTH-1:2*DIGITS] = '0;
  assign leaves_i[ROWS-1] = correction_i | SIGN_OFFSET;
  assign leaves_q[ROWS-1] = correction_q | SIGN_OFFSET;

  // carry-save reduction
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row_i [COUNT];
    logic [WIDTH-1:0] row_q [COUNT];

    if (level == 0) begin : g_leaves
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign row_i[row] = leaves_i[row];
        assign row_q[row] = leaves_q[row];
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int SPARE = rows_after(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a_i;
        logic [WIDTH-1:0] b_i;
        logic [WIDTH-1:0] c_i;
        logic [WIDTH-1:0] a_q;
        logic [WIDTH-1:0] b_q;
        logic [WIDTH-1:0] c_q;

        assign a_i = g_level[level-1].row_i[3*group];
        assign b_i = g_level[level-1].row_i[3*group + 1];
        assign c_i = g_level[level-1].row_i[3*group + 2];
        assign a_q = g_level[level-1].row_q[3*group];
        assign b_q = g_level[level-1].row_q[3*group + 1];
        assign c_q = g_level[level-1].row_q[3*group + 2];

        assign row_i[2*group] = a_i ^ b_i ^ c_i;
        assign row_i[2*group + 1] = ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1;
        assign row_q[2*group] = a_q ^ b_q ^ c_q;
        assign row_q[2*group + 1] = ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1;
      end

      for (genvar row = 0; row < SPARE; row++) begin : g_spare
        assign row_i[2*GROUPS + row] = g_level[level-1].row_i[3*GROUPS + row];
        assign row_q[2*GROUPS + row] = g_level[level-1].row_q[3*GROUPS + row];
      end
    end
  end

  // stage 1
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] carry_i;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_i <= g_level[LEVELS].row_i[0];
    carry_i <= g_level[LEVELS].row_i[1];
    sum_q <= g_level[LEVELS].row_q[0];
    carry_q <= g_level[LEVELS].row_q[1];
  end

  // stage 2
  logic [WIDTH-1:0] product_i;
  logic [WIDTH-1:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= sum_i + carry_i;
    product_q <= sum_q + carry_q;
  end

  // stage 3
  always_ff @(posedge clk) begin
    out_sample <= {round_saturate(product_q), round_saturate(product_i)};
  end

endmodule

`default_nettype wire
