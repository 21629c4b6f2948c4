// Measurement update of one window entry, from innovation to posterior.
module kf_update #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [63:0]          in_entry,
  input  logic [12:0]          in_z,
  input  logic [3:0]           in_confidence,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          gate,
  input  logic [11:0]          p22_init,
  input  logic                 epoch_current,
  output logic                 out_valid,
  output logic [63:0]          out_state,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_gate_fail,
  output logic                 out_restart,
  output logic                 out_no_match
);

  // The posterior registers LATENCY edges after its inputs. The pipeline never stalls.
  localparam int LATENCY = 11;

  // MEASUREMENT NOISE
  // R[c], nearest 1024 / c**2, built at elaboration. R[0] is never used.
  function automatic logic [175:0] noise_table();
    logic [175:0] table_bits;
    int square;
    table_bits = '0;
    for (int confidence = 1; confidence < 16; confidence++) begin
      square = confidence * confidence;
      table_bits[11 * confidence +: 11] = 11'((2048 + square) / (2 * square));
    end
    return table_bits;
  endfunction

  localparam logic [175:0] NOISE = noise_table();

  // ROUNDED STEP
  // base + rshift(M, 16) or base - rshift(M, 16), with M = (high << 8) + (middle << 4) + low.
  // The subtraction is floor((base * 2**16 - M - 2**15 + 2**16 - 1) / 2**16). Each piece is
  // inverted over its own 23 bits, and the constant part of -M (the ones below and above each
  // inverted piece, and the three carries) joins the rounding constant. Every piece has its own
  // copy of the sign, and a fourth copy selects the constant, to keep the sign fanout low.
  localparam logic [31:0] STEP_NEGATIVE = 32'(longint'(32768 + 2 + 255 + 15) - (longint'(1) << 31) - (longint'(1) << 27) - (longint'(1) << 23));

  function automatic logic [15:0] rounded_step(
    input logic [31:0] base,
    input logic [22:0] high,
    input logic [22:0] middle,
    input logic [22:0] low,
    input logic [3:0]  negative
  );
    logic [22:0] high_term;
    logic [22:0] middle_term;
    logic [22:0] low_term;
    logic [31:0] total;
    high_term = negative[2] ? ~high : high;
    middle_term = negative[1] ? ~middle : middle;
    low_term = negative[0] ? ~low : low;
    total = base + (32'(high_term) << 8) + (32'(middle_term) << 4) + 32'(low_term) + (negative[3] ? STEP_NEGATIVE : 32'd32768);
    return 16'(total >> 16);
  endfunction

  // STAGE CONTROL
  logic [LATENCY:0] valid;
  logic [LATENCY:1] stage_clock;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[LATENCY:1] <= '0;
    end else begin
      valid[LATENCY:1] <= valid[LATENCY-1:0];
    end
  end

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    kf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[stage])
    );
  end

  // SIDE DATA
  // The entry, measurement and tag ride along to the outcome select.
  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [63:0]          entry;
    logic [12:0]          z;
    logic [3:0]           confidence;
  } side_t;

  side_t [LATENCY-1:1] side /* verilator split_var */;

  always_ff @(posedge stage_clock[1]) begin
    side[1].tag <= in_tag;
    side[1].entry <= in_entry;
    side[1].z <= in_z;
    side[1].confidence <= in_confidence;
  end

  for (genvar stage = 2; stage < LATENCY; stage++) begin : g_side
    always_ff @(posedge stage_clock[stage]) begin
      side[stage] <= side[stage-1];
    end
  end

  // STAGE 1: INNOVATION AND S
  // S and |y| get one register per consumer: the reciprocal, the gain shift and the gate.
  logic signed [13:0] innovation_forward;
  logic        [12:0] innovation_backward;
  logic        [12:0] innovation_magnitude;
  logic        [12:0] innovation_variance;

  assign innovation_forward = 14'(in_z) - 14'(in_entry[12:0]);
  assign innovation_backward = in_entry[12:0] - in_z;
  assign innovation_magnitude = innovation_forward[13] ? innovation_backward : 13'(innovation_forward);
  assign innovation_variance = 13'(in_entry[36:25]) + 13'(NOISE[11*in_confidence +: 11]);

  logic [12:0] variance_for_recip;
  logic [12:0] variance_for_shift;
  logic [12:0] variance_for_gate;
  logic [12:0] square_multiplicand;
  logic [12:0] square_multiplier;

  (* keep *)
  always_ff @(posedge stage_clock[1]) begin
    variance_for_recip <= innovation_variance;
    variance_for_shift <= innovation_variance;
    variance_for_gate <= innovation_variance;
  end

  (* keep *)
  always_ff @(posedge stage_clock[1]) begin
    square_multiplicand <= innovation_magnitude;
    square_multiplier <= innovation_magnitude;
  end

  // STAGES 2 TO 6: RECIPROCAL OF S
  // The exponent of S is applied in stage 2, so the reciprocal carries none.
  /* verilator lint_off PINCONNECTEMPTY */
  logic [16:0] recip_mantissa;

  kf_recip #(
    .WIDTH    (13),
    .EXPONENT (1'b0)
  ) u_recip (
    .clk          (clk),
    .test_enable  (test_enable),
    .advance      (1'b1),
    .in_valid     (valid[1]),
    .in_value     (variance_for_recip),
    .out_mantissa (recip_mantissa),
    .out_exponent ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STAGE 2: GAIN OPERANDS
  // p11 and |p12| are shifted left by the leading zeros of S (12 - k_s), so that the gains need
  // a fixed rshift by 12 instead of one by k_s. p11 < S keeps the shifted p11 within 13 bits.
  // When the shifted |p12| needs more than 14 bits, |p12| >= 2**(k_s + 2) and K2 saturates.
  logic [3:0][12:0] normalized_variance;
  logic [4:0][12:0] normalized_p11;
  logic [4:0][21:0] normalized_p12;
  logic [11:0]      covariance_magnitude;

  assign covariance_magnitude = side[1].entry[48] ? 12'(-side[1].entry[48:37]) : side[1].entry[48:37];
  assign normalized_variance[0] = variance_for_shift;
  assign normalized_p11[0] = 13'(side[1].entry[36:25]);
  assign normalized_p12[0] = 22'(covariance_magnitude);

  for (genvar level = 0; level < 4; level++) begin : g_normalize
    localparam int AMOUNT = 8 >> level;
    logic top_zero;

    assign top_zero = ~|normalized_variance[level][12 -: AMOUNT];
    if (level < 3) begin : g_next
      assign normalized_variance[level+1] = top_zero ? normalized_variance[level] << AMOUNT : normalized_variance[level];
    end
    assign normalized_p11[level+1] = top_zero ? normalized_p11[level] << AMOUNT : normalized_p11[level];
    assign normalized_p12[level+1] = top_zero ? normalized_p12[level] << AMOUNT : normalized_p12[level];
  end

  logic [6:2][12:0] gain_p11 /* verilator split_var */;
  logic [6:2][13:0] gain_p12 /* verilator split_var */;
  logic [6:2]       gain_saturated /* verilator split_var */;

  always_ff @(posedge stage_clock[2]) begin
    gain_p11[2] <= normalized_p11[4];
    gain_p12[2] <= normalized_p12[4][13:0];
    gain_saturated[2] <= |normalized_p12[4][21:14];
  end

  for (genvar stage = 3; stage <= 6; stage++) begin : g_gain_delay
    always_ff @(posedge stage_clock[stage]) begin
      gain_p11[stage] <= gain_p11[stage-1];
      gain_p12[stage] <= gain_p12[stage-1];
      gain_saturated[stage] <= gain_saturated[stage-1];
    end
  end

  // STAGE 2: GATE PRODUCTS
  // LOCAL GATE COPY
  // The gate coefficient crosses the block from the coefficient bank, so it is registered here first.
  // It is static within a frame and the pipeline is empty at every swap, so the cycle of lag is never seen.
  logic [15:0] gate_local;

  always_ff @(posedge clk) begin
    gate_local <= gate;
  end

  // y * y and gate * S, each in nibble pieces. Each piece of y * y is registered at its product width.
  logic [2:0][17:0] square_piece;
  logic [3:0][16:0] threshold_piece;
  logic [17:0]      square_high;
  logic [16:0]      square_middle;
  logic [16:0]      square_low;

  always_ff @(posedge stage_clock[2]) begin
    square_high <= square_multiplicand * square_multiplier[12:8];
    square_middle <= square_multiplicand * square_multiplier[7:4];
    square_low <= square_multiplicand * square_multiplier[3:0];
    threshold_piece[3] <= gate_local[15:12] * variance_for_gate;
    threshold_piece[2] <= gate_local[11:8] * variance_for_gate;
    threshold_piece[1] <= gate_local[7:4] * variance_for_gate;
    threshold_piece[0] <= gate_local[3:0] * variance_for_gate;
  end

  assign square_piece[2] = square_high;
  assign square_piece[1] = {1'b0, square_middle};
  assign square_piece[0] = {1'b0, square_low};

  // STAGE 3: GATE SUMS
  logic [25:0] innovation_square;
  logic [28:0] threshold;

  always_ff @(posedge stage_clock[3]) begin
    innovation_square <= (26'(square_piece[2]) << 8) + (26'(square_piece[1]) << 4) + 26'(square_piece[0]);
    threshold <= (29'(threshold_piece[3]) << 12) + (29'(threshold_piece[2]) << 8) + (29'(threshold_piece[1]) << 4) + 29'(threshold_piece[0]);
  end

  // STAGE 4: GATE COMPARE
  // The gate passes when 16 * y * y <= gate * S, exactly.
  logic [LATENCY-1:4] gate_pass /* verilator split_var */;

  always_ff @(posedge stage_clock[4]) begin
    gate_pass[4] <= (30'(innovation_square) << 4) <= 30'(threshold);
  end

  // GATE OFF
  // A zero gate passes every measurement. The zero test joins the pass bit at stage 6, where the delay line
  // has time to spare, and reads the local copy of the gate, which is static within a frame.
  logic gate_off;

  assign gate_off = gate_local == 16'd0;

  for (genvar stage = 5; stage < LATENCY; stage++) begin : g_gate_delay
    always_ff @(posedge stage_clock[stage]) begin
      if (stage == 6) begin
        gate_pass[stage] <= gate_pass[stage-1] | gate_off;
      end else begin
        gate_pass[stage] <= gate_pass[stage-1];
      end
    end
  end

  // STAGE 7: GAIN PARTIAL PRODUCTS
  // The exponent of S is already applied, so only r_s is needed here, cut at bits 12, 8 and 4.
  // Each piece is registered at its product width. The lowest piece's bits 3 to 0 get no
  // register, because the rounding constant's low nibble is zero, so they never carry into the
  // gain bits.
  logic [3:0][18:0] gain_piece_p11;
  logic [3:0][18:0] gain_piece_p12;
  logic             gain_clamp;
  logic [16:0]      gain_product_p11;
  logic [17:0]      gain_product_p12;
  logic [17:0]      gain_high_p11;
  logic [16:0]      gain_middle_p11;
  logic [16:0]      gain_low_p11;
  logic [12:0]      gain_lowest_p11;  // bits 16 to 4
  logic [18:0]      gain_high_p12;
  logic [17:0]      gain_middle_p12;
  logic [17:0]      gain_low_p12;
  logic [13:0]      gain_lowest_p12;  // bits 17 to 4

  assign gain_product_p11 = gain_p11[6] * recip_mantissa[3:0];
  assign gain_product_p12 = gain_p12[6] * recip_mantissa[3:0];

  always_ff @(posedge stage_clock[7]) begin
    gain_high_p11 <= gain_p11[6] * recip_mantissa[16:12];
    gain_middle_p11 <= gain_p11[6] * recip_mantissa[11:8];
    gain_low_p11 <= gain_p11[6] * recip_mantissa[7:4];
    gain_lowest_p11 <= gain_product_p11[16:4];
    gain_high_p12 <= gain_p12[6] * recip_mantissa[16:12];
    gain_middle_p12 <= gain_p12[6] * recip_mantissa[11:8];
    gain_low_p12 <= gain_p12[6] * recip_mantissa[7:4];
    gain_lowest_p12 <= gain_product_p12[17:4];
    gain_clamp <= gain_saturated[6];
  end

  assign gain_piece_p11[3] = {1'b0, gain_high_p11};
  assign gain_piece_p11[2] = {2'd0, gain_middle_p11};
  assign gain_piece_p11[1] = {2'd0, gain_low_p11};
  assign gain_piece_p11[0] = {2'd0, gain_lowest_p11, 4'd0};
  assign gain_piece_p12[3] = gain_high_p12;
  assign gain_piece_p12[2] = {1'b0, gain_middle_p12};
  assign gain_piece_p12[1] = {1'b0, gain_low_p12};
  assign gain_piece_p12[0] = {1'b0, gain_lowest_p12, 4'd0};

  // STAGE 8: GAINS
  // K1 stays below 65458 for every p11 and c, so its clamp at 65536 never acts. K2 is kept as
  // a magnitude with the sign of p12, and saturates once it reaches 2**17. Ties round away from
  // zero, so every product below is formed on magnitudes and signed afterwards.
  logic [29:0] gain_sum_p11;
  logic [29:0] gain_sum_p12;
  logic [15:0] disparity_gain;
  logic [17:0] rate_gain_raw;
  logic [17:0] rate_gain_magnitude;
  logic        covariance_negative;

  assign gain_sum_p11 = (30'(gain_piece_p11[3]) << 12) + (30'(gain_piece_p11[2]) << 8) + (30'(gain_piece_p11[1]) << 4) + 30'(gain_piece_p11[0]) + 30'(2048);
  assign gain_sum_p12 = (30'(gain_piece_p12[3]) << 12) + (30'(gain_piece_p12[2]) << 8) + (30'(gain_piece_p12[1]) << 4) + 30'(gain_piece_p12[0]) + 30'(2048);
  assign disparity_gain = 16'(gain_sum_p11 >> 12);
  assign rate_gain_raw = 18'(gain_sum_p12 >> 12);
  assign covariance_negative = side[7].entry[48];

  always_comb begin
    if (!(gain_clamp || rate_gain_raw[17])) begin
      rate_gain_magnitude = rate_gain_raw;
    end else if (covariance_negative) begin
      rate_gain_magnitude = 18'd131072;
    end else begin
      rate_gain_magnitude = 18'd131071;
    end
  end

  // |y| and |p12| are formed again here rather than carried from stage 1.
  logic signed [13:0] posterior_forward;
  logic        [12:0] posterior_backward;
  logic        [12:0] posterior_innovation;
  logic        [11:0] posterior_covariance;

  assign posterior_forward = 14'(side[7].z) - 14'(side[7].entry[12:0]);
  assign posterior_backward = side[7].entry[12:0] - side[7].z;
  assign posterior_innovation = posterior_forward[13] ? posterior_backward : 13'(posterior_forward);
  assign posterior_covariance = covariance_negative ? 12'(-side[7].entry[48:37]) : side[7].entry[48:37];

  logic [15:0] disparity_gain_for_innovation;
  logic [15:0] disparity_gain_for_p11;
  logic [15:0] disparity_gain_for_p12;
  logic [17:0] rate_gain_for_innovation;
  logic [17:0] rate_gain_for_p12;
  logic [12:0] innovation_for_disparity;
  logic [12:0] innovation_for_rate;
  logic [11:0] covariance_for_disparity;
  logic [11:0] covariance_for_rate;
  logic        innovation_negative;

  (* keep *)
  always_ff @(posedge stage_clock[8]) begin
    disparity_gain_for_innovation <= disparity_gain;
    disparity_gain_for_p11 <= disparity_gain;
    disparity_gain_for_p12 <= disparity_gain;
    rate_gain_for_innovation <= rate_gain_magnitude;
    rate_gain_for_p12 <= rate_gain_magnitude;
  end

  (* keep *)
  always_ff @(posedge stage_clock[8]) begin
    innovation_for_disparity <= posterior_innovation;
    innovation_for_rate <= posterior_innovation;
    covariance_for_disparity <= posterior_covariance;
    covariance_for_rate <= posterior_covariance;
    innovation_negative <= posterior_forward[13];
  end

  // Signs of the three signed steps, one copy per piece and one for the constant
  logic [3:0] disparity_negative;
  logic [3:0] rate_negative;
  logic [3:0] p12_negative;

  for (genvar copy = 0; copy < 4; copy++) begin : g_sign_copy
    (* keep *)
    always_ff @(posedge stage_clock[9]) begin
      disparity_negative[copy] <= innovation_negative;
      rate_negative[copy] <= innovation_negative ^ side[8].entry[48];
      p12_negative[copy] <= !side[8].entry[48];
    end
  end

  // STAGE 9: POSTERIOR PARTIAL PRODUCTS
  // K1 |y|, K2 |y|, K1 p11, K1 |p12| and K2 |p12|, each with its second operand cut at bits 8
  // and 4. Each piece is registered at its product width. The lowest piece's bits 3 to 0 get no
  // register, because the low nibble of either rounding constant is zero, so they never carry
  // into the bits that rounded_step returns.
  logic [2:0][20:0] disparity_piece;
  logic [2:0][22:0] rate_piece;
  logic [2:0][19:0] p11_piece;
  logic [2:0][19:0] p12_piece;
  logic [2:0][21:0] p22_piece;

  logic [19:0] disparity_product;
  logic [21:0] rate_product;
  logic [19:0] p11_product;
  logic [19:0] p12_product;
  logic [21:0] p22_product;

  assign disparity_product = disparity_gain_for_innovation * innovation_for_disparity[3:0];
  assign rate_product = rate_gain_for_innovation * innovation_for_rate[3:0];
  assign p11_product = disparity_gain_for_p11 * side[8].entry[28:25];
  assign p12_product = disparity_gain_for_p12 * covariance_for_disparity[3:0];
  assign p22_product = rate_gain_for_p12 * covariance_for_rate[3:0];

  logic [20:0] disparity_high;
  logic [19:0] disparity_middle;
  logic [15:0] disparity_lowest;  // bits 19 to 4
  logic [22:0] rate_high;
  logic [21:0] rate_middle;
  logic [17:0] rate_lowest;       // bits 21 to 4
  logic [19:0] p11_high;
  logic [19:0] p11_middle;
  logic [15:0] p11_lowest;        // bits 19 to 4
  logic [19:0] p12_high;
  logic [19:0] p12_middle;
  logic [15:0] p12_lowest;        // bits 19 to 4
  logic [21:0] p22_high;
  logic [21:0] p22_middle;
  logic [17:0] p22_lowest;        // bits 21 to 4

  always_ff @(posedge stage_clock[9]) begin
    disparity_high <= disparity_gain_for_innovation * innovation_for_disparity[12:8];
    disparity_middle <= disparity_gain_for_innovation * innovation_for_disparity[7:4];
    disparity_lowest <= disparity_product[19:4];
    rate_high <= rate_gain_for_innovation * innovation_for_rate[12:8];
    rate_middle <= rate_gain_for_innovation * innovation_for_rate[7:4];
    rate_lowest <= rate_product[21:4];
    p11_high <= disparity_gain_for_p11 * side[8].entry[36:33];
    p11_middle <= disparity_gain_for_p11 * side[8].entry[32:29];
    p11_lowest <= p11_product[19:4];
    p12_high <= disparity_gain_for_p12 * covariance_for_disparity[11:8];
    p12_middle <= disparity_gain_for_p12 * covariance_for_disparity[7:4];
    p12_lowest <= p12_product[19:4];
    p22_high <= rate_gain_for_p12 * covariance_for_rate[11:8];
    p22_middle <= rate_gain_for_p12 * covariance_for_rate[7:4];
    p22_lowest <= p22_product[21:4];
  end

  assign disparity_piece[2] = disparity_high;
  assign disparity_piece[1] = {1'b0, disparity_middle};
  assign disparity_piece[0] = {1'b0, disparity_lowest, 4'd0};
  assign rate_piece[2] = rate_high;
  assign rate_piece[1] = {1'b0, rate_middle};
  assign rate_piece[0] = {1'b0, rate_lowest, 4'd0};
  assign p11_piece[2] = p11_high;
  assign p11_piece[1] = p11_middle;
  assign p11_piece[0] = {p11_lowest, 4'd0};
  assign p12_piece[2] = p12_high;
  assign p12_piece[1] = p12_middle;
  assign p12_piece[0] = {p12_lowest, 4'd0};
  assign p22_piece[2] = p22_high;
  assign p22_piece[1] = p22_middle;
  assign p22_piece[0] = {p22_lowest, 4'd0};

  // STAGE 10: UNSATURATED POSTERIOR
  // d = dp + rshift(K1 y), v = v + rshift(K2 y), p11 - rshift(K1 p11), p12 - rshift(K1 p12)
  // and p22 - rshift(K2 p12), all before saturation.
  logic [60:0] stepped_entry;

  assign stepped_entry = side[9].entry[60:0];

  logic [15:0] disparity_sum;
  logic [15:0] rate_sum;
  logic [15:0] p11_sum;
  logic [15:0] p12_sum;
  logic [15:0] p22_sum;

  always_ff @(posedge stage_clock[10]) begin
    disparity_sum <= rounded_step(32'(stepped_entry[12:0]) << 16, 23'(disparity_piece[2]), 23'(disparity_piece[1]), 23'(disparity_piece[0]), disparity_negative);
    rate_sum <= rounded_step(32'(signed'(stepped_entry[24:13])) << 16, rate_piece[2], rate_piece[1], rate_piece[0], rate_negative);
    p11_sum <= rounded_step(32'(stepped_entry[36:25]) << 16, 23'(p11_piece[2]), 23'(p11_piece[1]), 23'(p11_piece[0]), 4'b1111);
    p12_sum <= rounded_step(32'(signed'(stepped_entry[48:37])) << 16, 23'(p12_piece[2]), 23'(p12_piece[1]), 23'(p12_piece[0]), p12_negative);
    p22_sum <= rounded_step(32'(stepped_entry[60:49]) << 16, 23'(p22_piece[2]), 23'(p22_piece[1]), 23'(p22_piece[0]), 4'b1111);
  end

  // STAGE 11: SATURATION AND OUTCOME
  logic [63:0] entry;
  logic [12:0] disparity_new;
  logic [11:0] rate_new;
  logic [11:0] p11_new;
  logic [11:0] p12_new;
  logic [11:0] p22_new;
  logic [1:0]  age_new;
  logic        no_match;
  logic        occupied;
  logic [63:0] restart_state;
  logic [63:0] coast_state;
  logic [63:0] update_state;

  assign entry = side[10].entry;
  assign no_match = side[10].confidence == 4'd0;
  assign occupied = entry[63];

  always_comb begin
    if (disparity_sum[15]) begin
      disparity_new = 13'd0;
    end else if (disparity_sum > 16'd8191) begin
      disparity_new = 13'd8191;
    end else begin
      disparity_new = disparity_sum[12:0];
    end

    if (signed'(rate_sum) < -16'sd2048) begin
      rate_new = 12'h800;
    end else if (signed'(rate_sum) > 16'sd2047) begin
      rate_new = 12'h7FF;
    end else begin
      rate_new = rate_sum[11:0];
    end

    if (p11_sum[15]) begin
      p11_new = 12'd0;
    end else if (p11_sum > 16'd4095) begin
      p11_new = 12'd4095;
    end else begin
      p11_new = p11_sum[11:0];
    end

    if (signed'(p12_sum) < -16'sd2048) begin
      p12_new = 12'h800;
    end else if (signed'(p12_sum) > 16'sd2047) begin
      p12_new = 12'h7FF;
    end else begin
      p12_new = p12_sum[11:0];
    end

    if (p22_sum[15]) begin
      p22_new = 12'd0;
    end else if (p22_sum > 16'd4095) begin
      p22_new = 12'd4095;
    end else begin
      p22_new = p22_sum[11:0];
    end

    if (entry[62:61] == 2'd3) begin
      age_new = 2'd3;
    end else begin
      age_new = entry[62:61] + 2'd1;
    end
  end

  assign update_state = {epoch_current, age_new, p22_new, p12_new, p11_new, rate_new, disparity_new};
  assign restart_state = {epoch_current, 2'd0, p22_init, 12'd0, 12'(NOISE[11*side[10].confidence +: 11]), 12'd0, side[10].z};
  assign coast_state = {epoch_current, entry[62:61] - 2'd1, entry[60:0]};

  always_ff @(posedge stage_clock[LATENCY]) begin
    if (no_match) begin
      if (occupied && entry[62:61] != 2'd0) begin
        out_state <= coast_state;
      end else begin
        out_state <= {!epoch_current, 63'd0};
      end
    end else if (!occupied || !gate_pass[LATENCY-1]) begin
      out_state <= restart_state;
    end else begin
      out_state <= update_state;
    end
    out_tag <= side[LATENCY-1].tag;
    out_no_match <= no_match;
    out_restart <= !no_match && !occupied;
    out_gate_fail <= !no_match && occupied && !gate_pass[LATENCY-1];
  end

  assign out_valid = valid[LATENCY];

endmodule
