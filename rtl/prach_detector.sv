`default_nettype none

// Lag power accumulation and peak selection for one root.
// Every sweep-1 pass C adds the truncated powers of its two lags a cycle into the two
// accumulator register files through a read, add and write-back pipeline. In the root's last
// correlation the final sums of lags 0 to 127 go into a sorted list of the eight largest as they
// are formed, and those of lags 128 to 255 follow, one a cycle, from a read-back of u_acc1 after
// the pass, while all of them add up to the floor. We then form the threshold and publish the
// list entries above it as the peak list.
module prach_detector (
  input  wire logic         clk,
  input  wire logic         rst_n,

  input  wire logic         lag_valid,
  input  wire logic [6:0]   lag_index,
  input  wire logic [63:0]  lag_data,
  input  wire logic [19:0]  lag_tag,
  input  wire logic         lag_first,
  input  wire logic         lag_last,

  input  wire logic [7:0]   cfg_threshold,
  input  wire logic [7:0]   cfg_threshold_min,

  output logic              peaks_ready,
  output logic [3:0]        peak_count,
  output logic [63:0]       peak_lag,
  output logic [191:0]      peak_sum,
  output logic [3:0]        peak_slot,
  output logic [7:0]        peak_root,
  output logic              detector_busy
);

  localparam int PEAKS = 8;

  // input register, sweep 1 only
  logic        take;
  logic        in_valid;
  logic [6:0]  in_index;
  logic [63:0] in_data;
  logic        in_first_corr;
  logic        in_last_corr;
  logic        in_first;
  logic        in_last;
  logic [3:0]  root_slot;
  logic [7:0]  root_u;

  assign take = lag_valid & ~lag_tag[19];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_index      <= lag_index;
      in_data       <= lag_data;
      in_first_corr <= lag_tag[18];
      in_last_corr  <= lag_tag[17];
      in_first      <= lag_first;
      in_last       <= lag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && lag_first && lag_tag[17]) begin
      root_slot <= lag_tag[16:13];
      root_u    <= lag_tag[12:5];
    end
  end

  // control pipeline alongside the power stages
  logic       valid1, valid2, valid3;
  logic [6:0] index1, index2, index3;
  logic       first_corr1, first_corr2;
  logic       last_corr1, last_corr2, last_corr3;
  logic       first1, first2, first3;
  logic       last1, last2, last3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      index1      <= in_index;
      first_corr1 <= in_first_corr;
      last_corr1  <= in_last_corr;
      first1      <= in_first;
      last1       <= in_last;
    end
    if (valid1) begin
      index2      <= index1;
      first_corr2 <= first_corr1;
      last_corr2  <= last_corr1;
      first2      <= first1;
      last2       <= last1;
    end
    if (valid2) begin
      index3     <= index2;
      last_corr3 <= last_corr2;
      first3     <= first2;
      last3      <= last2;
    end
  end

  // Lag power, split into 8-bit halves so that a stage holds one small product or one add.
  // We write the byte squares as sums of their symmetric partial-product rows, because the
  // multiplier operator maps to about a fifth more cells per lane.
  function automatic logic [15:0] byte_square(input logic [7:0] value);
    logic [15:0] result;

    result = 16'd0;
    for (int k = 0; k < 8; k++) begin
      result = result + (16'(value[k]) << (2*k));
      result = result + ({8'd0, value[k] ? value >> (k + 1) : 8'd0} << (2*k + 2));
    end
    return result;
  endfunction

  logic [19:0] term [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_power
    logic [14:0]        high_square [2];
    logic signed [16:0] cross_term  [2];
    logic [15:0]        low_square  [2];
    logic [15:0]        high_sum;
    logic signed [17:0] cross_sum;
    logic [16:0]        low_sum;
    logic signed [33:0] power;

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [7:0]  high;
      logic [7:0]         low;
      logic [7:0]         magnitude;
      logic [15:0]        high_product;
      logic signed [16:0] cross_product;

      assign high          = in_data[32*lane + 16*part + 8 +: 8];
      assign low           = in_data[32*lane + 16*part +: 8];
      assign magnitude     = high[7] ? -high : high;
      assign high_product  = byte_square(magnitude);
      assign cross_product = high * $signed({1'b0, low});

      always_ff @(posedge clk) begin
        if (in_valid) begin
          high_square[part] <= high_product[14:0];
          cross_term[part]  <= cross_product;
          low_square[part]  <= byte_square(low);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid1) begin
        high_sum  <= {1'b0, high_square[0]} + {1'b0, high_square[1]};
        cross_sum <= cross_term[0] + cross_term[1];
        low_sum   <= {1'b0, low_square[0]} + {1'b0, low_square[1]};
      end
    end

    // I^2 + Q^2 = 2^16 (high terms) + 2^9 (cross terms) + (low terms)
    assign power = $signed({2'b00, high_sum, 16'h0000})
                 + $signed({{7{cross_sum[17]}}, cross_sum, 9'h000})
                 + $signed({17'h00000, low_sum});

    always_ff @(posedge clk) begin
      if (valid2) begin
        term[lane] <= power[31:12];
      end
    end
  end

  // Accumulator register files: lag r in u_acc0 and lag r+128 in u_acc1, both at address
  // r mod 64, in the half r >> 6. Lags q and q+64 share a word and arrive one after the other,
  // so we read the word once, for q, and keep its upper half for q+64. Every word is then read
  // once a correlation and never in a cycle that writes it, even with idle cycles inside a pass.
  logic        read_word;
  logic [63:0] read_data  [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask;
  logic [23:0] new_sum    [2];

  assign read_word  = valid1 & ~first_corr1 & ~index1[6];
  assign write_mask = index3[6] ? 64'h00FF_FFFF_0000_0000 : 64'h0000_0000_00FF_FFFF;

  for (genvar ram = 0; ram < 2; ram++) begin : g_acc
    logic [23:0] previous;
    logic [23:0] kept;
    logic [24:0] total;

    always_ff @(posedge clk) begin
      if (valid2 && !index2[6]) begin
        previous <= first_corr2 ? 24'd0 : read_data[ram][23:0];
        kept     <= first_corr2 ? 24'd0 : read_data[ram][55:32];
      end else if (valid2) begin
        previous <= kept;
      end
    end

    assign total = {1'b0, previous} + {5'd0, term[ram]};
    // 24 terms of at most 2^19 stay below 2^24, so the saturating branch never acts
    assign new_sum[ram]    = total[24] ? 24'hFFFFFF : total[23:0];
    assign write_data[ram] = {8'h00, new_sum[ram], 8'h00, new_sum[ram]};
  end

  // Read-back of u_acc1 after the last correlation, one lag a cycle. We read each word twice,
  // once for each half, rather than hold the other half.
  logic       scan_run;
  logic [6:0] scan_count;
  logic       scan1;
  logic       scan2;
  logic [6:0] scan_count1;
  logic [6:0] scan_count2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_run <= 1'b0;
      scan1    <= 1'b0;
      scan2    <= 1'b0;
    end else begin
      if (valid3 && last_corr3 && last3) begin
        scan_run <= 1'b1;
      end else if (scan_count == 7'd127) begin
        scan_run <= 1'b0;
      end
      scan1 <= scan_run;
      scan2 <= scan1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3 && last_corr3 && last3) begin
      scan_count <= 7'd0;
    end else if (scan_run) begin
      scan_count <= scan_count + 7'd1;
    end
    if (scan_run) begin
      scan_count1 <= scan_count;
    end
    if (scan1) begin
      scan_count2 <= scan_count1;
    end
  end

  prach_tp_ram_64x64 u_acc0 (
    .clk          (clk),
    .read_enable  (read_word),
    .read_address (index1[5:0]),
    .read_data    (read_data[0]),
    .write_enable (valid3),
    .write_address(index3[5:0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask)
  );

  prach_tp_ram_64x64 u_acc1 (
    .clk          (clk),
    .read_enable  (read_word | scan_run),
    .read_address (scan_run ? scan_count[6:1] : index1[5:0]),
    .read_data    (read_data[1]),
    .write_enable (valid3),
    .write_address(index3[5:0]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask)
  );

  // final sums one a cycle, lags 0 to 127 from the adder, then 128 to 255 from the read-back
  logic [23:0] scan_sum;

  always_ff @(posedge clk) begin
    if (scan1) begin
      scan_sum <= scan_count1[0] ? read_data[1][55:32] : read_data[1][23:0];
    end
  end

  logic        pick_valid;
  logic        pick_first;
  logic        pick_last;
  logic [7:0]  pick_lag;
  logic [23:0] pick_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (valid3 & last_corr3) | scan2;
    end
  end

  always_ff @(posedge clk) begin
    if (scan2) begin
      pick_first <= 1'b0;
      pick_last  <= scan_count2 == 7'd127;
      pick_lag   <= {1'b1, scan_count2[0], scan_count2[6:1]};
      pick_sum   <= scan_sum;
    end else if (valid3 && last_corr3) begin
      pick_first <= first3;
      pick_last  <= 1'b0;
      pick_lag   <= {1'b0, index3};
      pick_sum   <= new_sum[0];
    end
  end

  // Sort keys rank larger sums first and, for equal sums, the lower lag first.
  logic [31:0] key;

  assign key = {pick_sum, ~pick_lag};

  // floor total
  logic [31:0] floor_total;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      floor_total <= (pick_first ? 32'd0 : floor_total) + {8'd0, pick_sum};
    end
  end

  // One insertion a cycle into the sorted list. An entry keeps its value, takes the new key or
  // takes the entry above.
  logic [31:0] list_key  [PEAKS];
  logic        list_used [PEAKS];
  logic        clear;
  logic        list_last;

  assign clear = pick_valid & pick_first;

  for (genvar i = 0; i < PEAKS; i++) begin : g_entry
    logic used;
    logic above;

    assign used  = list_used[i] & ~clear;
    assign above = pick_valid & (~used | (key > list_key[i]));
  end

  for (genvar i = 0; i < PEAKS; i++) begin : g_list
    logic        shift;
    logic [31:0] upper_key;
    logic        upper_used;

    if (i == 0) begin : g_top
      assign shift      = 1'b0;
      assign upper_key  = '0;
      assign upper_used = 1'b0;
    end else begin : g_rest
      assign shift      = g_entry[i-1].above;
      assign upper_key  = list_key[i-1];
      assign upper_used = g_entry[i-1].used;
    end

    always_ff @(posedge clk) begin
      if (shift) begin
        list_key[i]  <= upper_key;
        list_used[i] <= upper_used;
      end else if (g_entry[i].above) begin
        list_key[i]  <= key;
        list_used[i] <= 1'b1;
      end else begin
        list_used[i] <= g_entry[i].used;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_last <= 1'b0;
    end else begin
      list_last <= pick_valid & pick_last;
    end
  end

  // selection steps after the last insertion: 0-7 multiply, 8 compare, 9 publish
  logic       select_run;
  logic [3:0] select_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_run  <= 1'b0;
      select_step <= 4'd0;
    end else if (list_last) begin
      select_run  <= 1'b1;
      select_step <= 4'd0;
    end else if (select_run) begin
      select_run  <= select_step != 4'd9;
      select_step <= select_step + 4'd1;
    end
  end

  // threshold, T = (F * THRESHOLD) >> 3, one multiplier bit a step from the top
  logic [31:0] product;
  logic [7:0]  multiplier;
  logic [23:0] floor_value;
  logic [28:0] limit;

  assign floor_value = floor_total[31:8];
  assign limit       = product[31:3];

  always_ff @(posedge clk) begin
    if (list_last) begin
      product    <= 32'd0;
      multiplier <= cfg_threshold;
    end else if (select_run && select_step < 4'd8) begin
      product    <= {product[30:0], 1'b0} + (multiplier[7] ? {8'd0, floor_value} : 32'd0);
      multiplier <= {multiplier[6:0], 1'b0};
    end
  end

  // candidates are S > T and S > 256 * THRESHOLD_MIN, a prefix of the sorted list. The floor
  // test has registers of its own beside those of S > T, taken at the same step, so that the
  // compare against T stays as release 1.0.1 built it and the count reads both.
  logic [PEAKS-1:0] above;
  logic [PEAKS-1:0] above_min;
  logic [3:0]       count;
  logic [23:0]      floor_min;

  assign floor_min = {8'd0, cfg_threshold_min, 8'd0};

  for (genvar i = 0; i < PEAKS; i++) begin : g_above
    always_ff @(posedge clk) begin
      if (select_run && select_step == 4'd8) begin
        above[i] <= list_used[i] & ({5'd0, list_key[i][31:8]} > limit);
        above_min[i] <= list_key[i][31:8] > floor_min;
      end
    end
  end

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < PEAKS; i++) begin
      count = count + {3'd0, above[i] & above_min[i]};
    end
  end

  // published list, held until the next one
  logic publish;

  assign publish = select_run && select_step == 4'd9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peaks_ready <= 1'b0;
      peak_count  <= 4'd0;
    end else begin
      peaks_ready <= publish;
      if (publish) begin
        peak_count <= count;
      end
    end
  end

  for (genvar i = 0; i < PEAKS; i++) begin : g_out
    always_ff @(posedge clk) begin
      if (publish) begin
        peak_lag[8*i +: 8]   <= ~list_key[i][7:0];
        peak_sum[24*i +: 24] <= list_key[i][31:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (publish) begin
      peak_slot <= root_slot;
      peak_root <= root_u;
    end
  end

  assign detector_busy = in_valid | valid1 | valid2 | valid3 | scan_run | scan1 | scan2 | pick_valid
                       | list_last | select_run;

  // The kept word serves lag q+64 only if q came just before it in the same pass.
  logic       order_known;
  logic [6:0] order_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_known <= 1'b0;
    end else if (in_valid) begin
      order_known <= ~in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      order_index <= in_index;
    end
  end

  logic in_order;

  assign in_order = in_index[6] ? order_known && !in_first && order_index == {1'b0, in_index[5:0]}
                                : !order_known || order_index[6] || in_first;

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

  scan_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(in_valid && scan_run))
    else $error("sweep-1 pass C during the read-back of u_acc1");
  pair_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(in_valid && !in_order))
    else $error("lag %0d out of the pass C pair order", in_index);

endmodule

`default_nettype wire
