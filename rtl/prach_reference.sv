// Reference and twiddle coefficients of the two lanes

`default_nettype none

// In pass A the two rotators take each ingest word in two halves and rotate
// it by the conjugate root sequence, and in passes B and C they rotate the
// lanes by the twiddles. The phase index of the root sequence follows a
// second-order recursion modulo 139 for every word position and read stream,
// stepped once per group of eight cycles. Its start values are fixed
// multiples of the root, which we add up bit-serially from a doubling chain
// in the six cycles after a pass A slot starts. The request (next_pass,
// next_index) names the item that the rotators take in the next cycle.
module prach_reference (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire  [7:0]  root,
  input  wire  [1:0]  next_pass,
  input  wire  [6:0]  next_index,
  output logic [55:0] coefficient
);

  import prach_tables_pkg::reference_coefficient;
  import prach_tables_pkg::twiddle_coefficient;

  localparam logic [1:0] PASS_A = 2'd1;
  localparam logic [1:0] PASS_B = 2'd2;

  localparam int SUBCARRIERS = 139;
  localparam int STREAMS = 3;
  localparam int POSITIONS = 4;
  localparam int START_BITS = 6;

  // start values, as residues between -69 and 69
  function automatic int nearest_residue(input int value);
    int residue;
    residue = value % SUBCARRIERS;
    return (residue > SUBCARRIERS / 2) ? residue - SUBCARRIERS : residue;
  endfunction

  function automatic int phase_start(input int stream, input int position);
    int k;
    k = 64 * stream + position;
    return nearest_residue(k * (k + 1) / 2);
  endfunction

  function automatic int delta_start(input int stream, input int position);
    return nearest_residue(4 * (64 * stream + position) + 10);
  endfunction

  function automatic int largest_start();
    int largest;
    largest = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        largest = (phase_start(stream, position) > largest) ? phase_start(stream, position) : largest;
        largest = (-phase_start(stream, position) > largest) ? -phase_start(stream, position) : largest;
        largest = (delta_start(stream, position) > largest) ? delta_start(stream, position) : largest;
        largest = (-delta_start(stream, position) > largest) ? -delta_start(stream, position) : largest;
      end
    end
    return largest;
  endfunction

  function automatic int largest_first_phase();
    int largest;
    largest = 0;
    for (int position = 0; position < POSITIONS; position++) begin
      largest = (phase_start(0, position) > largest) ? phase_start(0, position) : largest;
      largest = (-phase_start(0, position) > largest) ? -phase_start(0, position) : largest;
    end
    return largest;
  endfunction

  // Both tables are read folded, so that synthesis infers no ROM above its
  // memory limit: twiddle(64 q + r) = j^q twiddle(r), and the reference
  // coefficient of phase 139 - p is the conjugate of that of p.
  function automatic logic [27:0] twiddle_folded(input logic [7:0] exponent);
    logic [27:0] base;
    logic [13:0] cosine;
    logic [13:0] sine;
    base = twiddle_coefficient({2'b00, exponent[5:0]});
    cosine = base[27:14];
    sine = base[13:0];
    case (exponent[7:6])
      2'd0:    return {cosine, sine};
      2'd1:    return {-sine, cosine};
      2'd2:    return {-cosine, -sine};
      default: return {sine, -cosine};
    endcase
  endfunction

  function automatic logic [27:0] reference_folded(input logic [6:0] phase, input logic conjugate);
    logic [27:0] base;
    base = reference_coefficient({1'b0, phase});
    return {base[27:14], conjugate ? -base[13:0] : base[13:0]};
  endfunction

  function automatic logic folding_exact();
    logic exact;
    exact = 1'b1;
    for (int exponent = 0; exponent < 256; exponent++)
      exact &= twiddle_folded(8'(exponent)) == twiddle_coefficient(8'(exponent));
    for (int phase = 0; phase < SUBCARRIERS; phase++) begin
      if (phase > SUBCARRIERS / 2)
        exact &= reference_folded(7'(SUBCARRIERS - phase), 1'b1) == reference_coefficient(8'(phase));
      else
        exact &= reference_folded(7'(phase), 1'b0) == reference_coefficient(8'(phase));
    end
    return exact;
  endfunction

  function automatic logic [7:0] add_modulo(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = a + b;
    return (total >= 9'(SUBCARRIERS)) ? 8'(total - 9'(SUBCARRIERS)) : total[7:0];
  endfunction

  // root multiples
  // Each start value is a sum of +-2^i u for the bits i of its magnitude,
  // taken from two doubling chains, one of u and one of -u. A pass A slot
  // follows another directly only when the sequencer drops a sweep 2. This
  // start then spoils the coefficients of the last half word of the dropped
  // pass, whose results are discarded.
  logic [7:0] root_residue;
  logic [7:0] root_negated;
  logic [7:0] chain_plus;
  logic [7:0] chain_minus;
  logic [2:0] start_bit;
  logic [7:0] step;

  assign root_residue = (root >= 8'(SUBCARRIERS)) ? root - 8'(SUBCARRIERS) : root;
  assign root_negated = (root_residue == 8'd0) ? 8'd0 : 8'(SUBCARRIERS) - root_residue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_bit <= '0;
    else if (start)
      start_bit <= 3'd1;
    else if (start_bit == 3'(START_BITS - 1))
      start_bit <= '0;
    else if (start_bit != '0)
      start_bit <= start_bit + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chain_plus <= add_modulo(root_residue, root_residue);
      chain_minus <= add_modulo(root_negated, root_negated);
    end else begin
      chain_plus <= add_modulo(chain_plus, chain_plus);
      chain_minus <= add_modulo(chain_minus, chain_minus);
    end
  end

  // 16 u, the second difference of every recursion
  always_ff @(posedge clk) begin
    if (start_bit == 3'd4)
      step <= chain_plus;
  end

  // recursions
  // Stream 0 reads word m, stream 1 word m + 16 and stream 2 word m + 32 of
  // group m, and each word position j holds subcarrier 4 m + j of its word.
  // Every recursion steps in the last cycle of a group.
  logic advance;
  logic [7:0] phase [STREAMS][POSITIONS];

  assign advance = next_pass == PASS_A && next_index[2:0] == 3'd7;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      localparam int PHASE_START = phase_start(stream, position);
      localparam int DELTA_START = delta_start(stream, position);
      localparam logic [START_BITS-1:0] PHASE_BITS = START_BITS'(PHASE_START < 0 ? -PHASE_START : PHASE_START);
      localparam logic [START_BITS-1:0] DELTA_BITS = START_BITS'(DELTA_START < 0 ? -DELTA_START : DELTA_START);

      logic [7:0] delta;
      logic [7:0] phase_first;
      logic [7:0] delta_first;
      logic [7:0] phase_term;
      logic [7:0] delta_term;

      assign phase_first = PHASE_BITS[0] ? ((PHASE_START < 0) ? root_negated : root_residue) : 8'd0;
      assign delta_first = DELTA_BITS[0] ? ((DELTA_START < 0) ? root_negated : root_residue) : 8'd0;

      always_comb begin
        if (start_bit != '0) begin
          phase_term = PHASE_BITS[start_bit] ? ((PHASE_START < 0) ? chain_minus : chain_plus) : 8'd0;
          delta_term = DELTA_BITS[start_bit] ? ((DELTA_START < 0) ? chain_minus : chain_plus) : 8'd0;
        end else begin
          phase_term = delta;
          delta_term = step;
        end
      end

      always_ff @(posedge clk) begin
        if (start) begin
          phase[stream][position] <= phase_first;
          delta <= delta_first;
        end else if (start_bit != '0 || advance) begin
          phase[stream][position] <= add_modulo(phase[stream][position], phase_term);
          delta <= add_modulo(delta, delta_term);
        end
      end
    end
  end

  // phase and twiddle exponent of the next item
  // Pass A cycles 0 and 1 of a group take the halves of word m, cycles 2 and
  // 3 those of word m + 32, cycles 4 and 5 those of word m + 16, and lane l
  // of half h holds word position 2 h + l. A stream-2 word holds subcarriers
  // 128 + 4 m + j, and those from 139 on get a zero coefficient. Pass B
  // group (n1, c) comes as index {n1, c, i} and lane l carries b = i + 4 l;
  // pass C group (n1, n2) comes as index {n2, n1, i} and lane l carries
  // c = i + 4 l.
  logic [1:0] pass;
  logic [7:0] next_phase [2];
  logic [6:0] lane_phase [2];
  logic [1:0] lane_conjugate;
  logic [1:0] lane_zero;
  logic [7:0] exponent [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] position;
      position = {next_index[0], 1'(lane)};
      case (next_index[2:1])
        2'd0:    next_phase[lane] = phase[0][position];
        2'd1:    next_phase[lane] = phase[2][position];
        default: next_phase[lane] = phase[1][position];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass <= 2'd0;
    else
      pass <= next_pass;
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] position;
      position = {next_index[0], 1'(lane)};
      lane_conjugate[lane] <= next_phase[lane] > 8'(SUBCARRIERS / 2);
      if (next_phase[lane] > 8'(SUBCARRIERS / 2))
        lane_phase[lane] <= 7'(8'(SUBCARRIERS) - next_phase[lane]);
      else
        lane_phase[lane] <= next_phase[lane][6:0];
      lane_zero[lane] <= next_index[2:1] == 2'd3 || (next_index[2:1] == 2'd1 && {next_index[6:3], position} >= 6'(SUBCARRIERS - 128));
      if (next_pass == PASS_B)
        exponent[lane] <= 8'(int'(next_index[6:5]) * int'({1'(lane), next_index[1:0], next_index[4:2]}));
      else
        exponent[lane] <= 8'(4 * int'({1'(lane), next_index[1:0]}) * int'(next_index[6:4]));
    end
  end

  // coefficients
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (pass != PASS_A)
        coefficient[28*lane +: 28] = twiddle_folded(exponent[lane]);
      else if (lane_zero[lane])
        coefficient[28*lane +: 28] = '0;
      else
        coefficient[28*lane +: 28] = reference_folded(lane_phase[lane], lane_conjugate[lane]);
    end
  end

  localparam logic FOLDING_EXACT = folding_exact();
  localparam int LARGEST_START = largest_start();
  localparam int LARGEST_FIRST_PHASE = largest_first_phase();

  assert property (@(posedge clk) FOLDING_EXACT)
    else $error("a folded coefficient differs from its table entry");

  // every start value fits the bits that the start sequence adds
  assert property (@(posedge clk) LARGEST_START < (1 << START_BITS))
    else $error("a recursion start value needs more start bits");

  // Stream 0 is taken four cycles after the start, when bits 0 to 3 are in.
  assert property (@(posedge clk) LARGEST_FIRST_PHASE < 16)
    else $error("a stream 0 start phase needs more than four bits");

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
                   start_bit != 3'd4 || (next_pass == PASS_A && next_index == 7'd0))
    else $error("pass A request not aligned to the reference start");

endmodule

`default_nettype wire
