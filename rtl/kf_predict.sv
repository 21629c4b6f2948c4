// Motion predictor that maps each state of the previous frame through the frame's transform.
module kf_predict #(
  parameter int TAG_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [63:0]          in_state,
  input  logic [12:0]          in_column,
  input  logic [11:0]          in_row,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [255:0]         transform,
  input  logic [11:0]          q11,
  input  logic [11:0]          q22,
  input  logic                 epoch_previous,
  output logic                 out_valid,
  output logic                 out_stale,
  output logic                 out_w_fault,
  output logic [17:0]          out_x,
  output logic [17:0]          out_y,
  output logic [62:0]          out_entry,  // window entry below its occupied flag
  output logic [TAG_WIDTH-1:0] out_tag
);

  // A candidate leaves LATENCY advancing edges after its state enters.
  localparam int LATENCY = 15;

  // ROUNDED PRODUCT
  // base + rshift(M, 16) or base - rshift(M, 16), with M = (p3 << 13) + (p2 << 8) + (p1 << 4)
  // + p0. The subtraction is floor((base * 2**16 - M - 2**15 + 2**16 - 1) / 2**16). Each piece
  // is inverted over its own 23 bits, and the constant part of -M (the ones below and above each
  // inverted piece, and the four carries) joins the rounding constant. Every piece has its own
  // copy of the sign, and a fifth copy selects the constant, to keep the sign fanout low.
  localparam logic [35:0] PRODUCT_NEGATIVE = 36'(longint'(32768 + 4 - 1 + 8191 + 255 + 15) - (longint'(1) << 31) - (longint'(1) << 27) - (longint'(1) << 23));

  // STAGE CONTROL
  logic [LATENCY:0] valid;
  logic [LATENCY:1] stage_clock;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[LATENCY:1] <= '0;
    end else if (advance) begin
      valid[LATENCY:1] <= valid[LATENCY-1:0];
    end
  end

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    kf_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[stage])
    );
  end

  // SIDE DATA
  // Fields that ride along from stage 2 to the output.
  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic                 stale;
    logic [11:0]          rate;
    logic [1:0]           age;
    logic [11:0]          p11;
    logic [11:0]          p12;
    logic [11:0]          p22;
  } side_t;

  side_t [LATENCY-1:2] side /* verilator split_var */;

  for (genvar stage = 3; stage < LATENCY; stage++) begin : g_side
    always_ff @(posedge stage_clock[stage]) begin
      side[stage] <= side[stage-1];
    end
  end

  // STAGE 1: OPERANDS
  // Each transform row (x, y, d, w) gets its own copy of column, row and disparity, so that an
  // operand register feeds only the four nibble multipliers of one product. Coefficients are
  // first used in stage 2.
  logic [3:0][12:0]     column_operand;
  logic [3:0][11:0]     row_operand;
  logic [3:0][12:0]     disparity_operand;
  logic [50:0]          state_fields;  // state bits 63:13
  logic [TAG_WIDTH-1:0] operand_tag;

  for (genvar copy = 0; copy < 4; copy++) begin : g_operand_copy
    (* keep *)
    always_ff @(posedge stage_clock[1]) begin
      column_operand[copy] <= in_column;
      row_operand[copy] <= in_row;
      disparity_operand[copy] <= in_state[12:0];
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    state_fields <= in_state[63:13];
    operand_tag <= in_tag;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each coefficient is cut into a signed top nibble and three unsigned nibbles, so every
  // coefficient bit feeds one small multiplier. The row operand has 12 bits, so its unsigned
  // products are registered at 16 bits.
  logic [3:0][2:0][3:0][16:0] partial;  // nibble 3 signed

  for (genvar row = 0; row < 4; row++) begin : g_partial_row
    for (genvar term = 0; term < 3; term++) begin : g_partial_term
      localparam int WORD = 4 * row + term;
      logic        [12:0] operand;
      logic signed [13:0] operand_signed;
      logic signed [3:0]  coefficient_top;
      logic signed [16:0] top_product;

      localparam int PRODUCT_BITS = (term == 1) ? 16 : 17;
      logic [16:0]                  top_register;
      logic [2:0][PRODUCT_BITS-1:0] nibble_register;

      if (term == 0) begin : g_column
        assign operand = column_operand[row];
      end else if (term == 1) begin : g_row
        assign operand = {1'b0, row_operand[row]};
      end else begin : g_disparity
        assign operand = disparity_operand[row];
      end

      assign operand_signed = {1'b0, operand};
      assign coefficient_top = transform[16*WORD+12 +: 4];
      assign top_product = coefficient_top * operand_signed;

      always_ff @(posedge stage_clock[2]) begin
        top_register <= top_product;
        nibble_register[2] <= transform[16*WORD+8 +: 4] * operand;
        nibble_register[1] <= transform[16*WORD+4 +: 4] * operand;
        nibble_register[0] <= transform[16*WORD +: 4] * operand;
      end

      assign partial[row][term][3] = top_register;
      assign partial[row][term][2] = 17'(nibble_register[2]);
      assign partial[row][term][1] = 17'(nibble_register[1]);
      assign partial[row][term][0] = 17'(nibble_register[0]);
    end
  end

  // Covariance propagation and stale check
  logic signed [11:0] state_p12;
  logic signed [14:0] p11_sum;
  logic signed [13:0] p12_sum;
  logic        [12:0] p22_sum;
  side_t              propagated;

  assign state_p12 = state_fields[48-13:37-13];
  assign p11_sum = 15'(state_fields[36-13:25-13]) + 15'(state_p12) + 15'(state_p12) + 15'(state_fields[60-13:49-13]) + 15'(q11);
  assign p12_sum = 14'(state_p12) + 14'(state_fields[60-13:49-13]);
  assign p22_sum = 13'(state_fields[60-13:49-13]) + 13'(q22);

  always_comb begin
    propagated.tag = operand_tag;
    propagated.stale = state_fields[63-13] ^ epoch_previous;
    propagated.rate = state_fields[24-13:13-13];
    propagated.age = state_fields[62-13:61-13];

    if (p11_sum < 0) begin
      propagated.p11 = 12'd0;
    end else if (p11_sum > 15'sd4095) begin
      propagated.p11 = 12'd4095;
    end else begin
      propagated.p11 = p11_sum[11:0];
    end

    // p22 is never negative, so p12 + p22 can only saturate upward.
    if (p12_sum > 14'sd2047) begin
      propagated.p12 = 12'h7FF;
    end else begin
      propagated.p12 = p12_sum[11:0];
    end

    if (p22_sum > 13'd4095) begin
      propagated.p22 = 12'd4095;
    end else begin
      propagated.p22 = p22_sum[11:0];
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    side[2] <= propagated;
  end

  // STAGE 3: PRODUCTS
  logic [3:0][2:0][28:0] product;  // signed

  for (genvar row = 0; row < 4; row++) begin : g_product_row
    for (genvar term = 0; term < 3; term++) begin : g_product_term
      logic signed [16:0] top_partial;

      assign top_partial = partial[row][term][3];

      always_ff @(posedge stage_clock[3]) begin
        product[row][term] <= (29'(top_partial) <<< 12) + (29'(partial[row][term][2]) << 8) + (29'(partial[row][term][1]) << 4) + 29'(partial[row][term][0]);
      end
    end
  end

  // STAGE 4: ROW SUMS
  // Rows 0 to 2 give Sx, Sy and Sd with t << 14, row 3 gives W with b3 << 12.
  logic [3:0][34:0] row_sum;  // signed

  for (genvar row = 0; row < 4; row++) begin : g_row_sum
    localparam int OFFSET_SHIFT = (row == 3) ? 12 : 14;
    logic signed [15:0] offset;
    logic signed [28:0] column_term;
    logic signed [28:0] row_term;
    logic signed [28:0] disparity_term;

    assign offset = transform[16*(4*row+3) +: 16];
    assign column_term = product[row][0];
    assign row_term = product[row][1];
    assign disparity_term = product[row][2];

    always_ff @(posedge stage_clock[4]) begin
      row_sum[row] <= (35'(column_term) <<< 4) + (35'(row_term) <<< 4) + 35'(disparity_term) + (35'(offset) <<< OFFSET_SHIFT);
    end
  end

  // STAGE 5: ROUND X, Y AND D, CHECK W
  // rshift(v, 14) is (v + 2**13 - 1 + (v >= 0)) >>> 14, one adder with a carry in.
  logic [2:0][17:0]      projection;  // signed
  logic [LATENCY-1:5]    fault /* verilator split_var */;
  logic                  weight_in_range;

  for (genvar row = 0; row < 3; row++) begin : g_round_projection
    logic signed [34:0] biased;
    logic signed [20:0] rounded;
    logic signed [17:0] saturated;

    assign biased = row_sum[row] + 35'(8191) + 35'(!row_sum[row][34]);
    assign rounded = 21'(biased >>> 14);

    always_comb begin
      if (rounded > 21'sd131071) begin
        saturated = 18'sd131071;
      end else if (rounded < -21'sd131072) begin
        saturated = -18'sd131072;
      end else begin
        saturated = rounded[17:0];
      end
    end

    always_ff @(posedge stage_clock[5]) begin
      projection[row] <= saturated;
    end
  end

  assign weight_in_range = (row_sum[3][34:27] == 8'd0) && (row_sum[3][26:25] != 2'd0);

  always_ff @(posedge stage_clock[5]) begin
    fault[5] <= !weight_in_range;
  end

  for (genvar stage = 6; stage < LATENCY; stage++) begin : g_fault_delay
    always_ff @(posedge stage_clock[stage]) begin
      fault[stage] <= fault[stage-1];
    end
  end

  // STAGE 6: MAGNITUDES
  // X, Y and D are carried as magnitude and sign. rshift rounds ties away from zero, so the
  // product by r_w is rounded on the magnitude and signed afterwards.
  logic [10:6][2:0][17:0] magnitude /* verilator split_var */;
  logic [11:6][2:0]       negative /* verilator split_var */;

  for (genvar row = 0; row < 3; row++) begin : g_magnitude
    always_ff @(posedge stage_clock[6]) begin
      magnitude[6][row] <= projection[row][17] ? 18'(-projection[row]) : projection[row];
      negative[6][row] <= projection[row][17];
    end
  end

  for (genvar stage = 7; stage <= 10; stage++) begin : g_magnitude_delay
    always_ff @(posedge stage_clock[stage]) begin
      magnitude[stage] <= magnitude[stage-1];
    end
  end

  for (genvar stage = 7; stage <= 11; stage++) begin : g_negative_delay
    always_ff @(posedge stage_clock[stage]) begin
      negative[stage] <= negative[stage-1];
    end
  end

  // STAGES 5 TO 10: RECIPROCAL OF W
  // W registers at stage 4, and the six-stage reciprocal registers its result at stage 10.
  logic [16:0] recip_mantissa;
  logic [4:0]  recip_exponent;

  kf_recip #(
    .WIDTH (27)
  ) u_recip (
    .clk          (clk),
    .test_enable  (test_enable),
    .advance      (advance),
    .in_valid     (valid[4]),
    .in_value     (row_sum[3][26:0]),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent)
  );

  // STAGE 11: RECIPROCAL COPIES
  // One copy of r_w per product. The shift k_w - 10 is 15 or 16 for every W in range, and
  // rshift(P, 15) = rshift(2 P, 16), so r_w is doubled here when k_w is 25 and every later shift
  // is by 16.
  logic [17:0]      scaled_mantissa;
  logic [2:0][17:0] weight_mantissa;
  logic [2:0][17:0] weight_magnitude;

  assign scaled_mantissa = (recip_exponent == 5'd26) ? {1'b0, recip_mantissa} : {recip_mantissa, 1'b0};

  for (genvar copy = 0; copy < 3; copy++) begin : g_weight_copy
    (* keep *)
    always_ff @(posedge stage_clock[11]) begin
      weight_mantissa[copy] <= scaled_mantissa;
    end
  end

  always_ff @(posedge stage_clock[11]) begin
    weight_magnitude <= magnitude[10];
  end

  // STAGE 12: PRODUCTS BY R_W
  // |X| r_w, |Y| r_w and |D| r_w, with r_w cut at bits 13, 8 and 4, and one sign copy per piece.
  // The two low pieces come from four-bit cuts and have 22 bits. The lowest piece's bits 3 to 0
  // get no register, because the rounding constant's low nibble is zero, so they never carry
  // into a bit that stage 14 uses.
  logic [2:0][3:0][22:0] weighted_piece;
  logic [2:0][4:0]       weighted_negative;

  for (genvar row = 0; row < 3; row++) begin : g_weighted_piece
    logic [21:0] lowest_product;
    logic [22:0] high_register;
    logic [22:0] middle_register;
    logic [21:0] low_register;
    logic [17:0] lowest_register;  // bits 21 to 4

    assign lowest_product = weight_magnitude[row] * weight_mantissa[row][3:0];

    always_ff @(posedge stage_clock[12]) begin
      high_register <= weight_magnitude[row] * weight_mantissa[row][17:13];
      middle_register <= weight_magnitude[row] * weight_mantissa[row][12:8];
      low_register <= weight_magnitude[row] * weight_mantissa[row][7:4];
      lowest_register <= lowest_product[21:4];
    end

    assign weighted_piece[row][3] = high_register;
    assign weighted_piece[row][2] = middle_register;
    assign weighted_piece[row][1] = {1'b0, low_register};
    assign weighted_piece[row][0] = {1'b0, lowest_register, 4'd0};

    for (genvar copy = 0; copy < 5; copy++) begin : g_sign_copy
      (* keep *)
      always_ff @(posedge stage_clock[12]) begin
        weighted_negative[row][copy] <= negative[11][row];
      end
    end
  end

  // STAGE 13: ROUNDING SUMS
  // x = rshift(X r_w, s) and y alike, and rshift(D r_w, s) + v, which takes v << 16 as its base.
  // The high pieces with the base, and the low pieces with the rounding constant, are summed
  // apart here and joined in stage 14. The upper sum's low byte is zero, so no carry leaves the
  // lower sum's low byte, and both keep bits 35 to 8 only.
  logic [2:0][27:0] upper_sum;  // bits 35 to 8
  logic [2:0][27:0] lower_sum;  // bits 35 to 8

  for (genvar row = 0; row < 3; row++) begin : g_rounding_sum
    logic [35:0]      base;
    logic [3:0][22:0] term;
    logic [35:0]      upper_full;
    logic [35:0]      lower_full;

    if (row == 2) begin : g_rate
      assign base = 36'(signed'(side[12].rate)) << 16;
    end else begin : g_plain
      assign base = 36'd0;
    end

    for (genvar index = 0; index < 4; index++) begin : g_term
      assign term[index] = weighted_negative[row][index] ? ~weighted_piece[row][index] : weighted_piece[row][index];
    end

    assign upper_full = base + (36'(term[3]) << 13) + (36'(term[2]) << 8);
    assign lower_full = (36'(term[1]) << 4) + 36'(term[0]) + (weighted_negative[row][4] ? PRODUCT_NEGATIVE : 36'd32768);

    always_ff @(posedge stage_clock[13]) begin
      upper_sum[row] <= upper_full[35:8];
      lower_sum[row] <= lower_full[35:8];
    end
  end

  // STAGE 14: ROUNDING SHIFTS
  logic [2:0][19:0] shifted;  // signed

  for (genvar row = 0; row < 3; row++) begin : g_shift
    logic [27:0] total;  // bits 35 to 8

    assign total = upper_sum[row] + lower_sum[row];

    always_ff @(posedge stage_clock[14]) begin
      shifted[row] <= total[27:8];
    end
  end

  // STAGE 15: SATURATION AND OUTPUT
  // x and y are clamped to 18 bits. Every clamped value lies off the stripe, as the unclamped
  // one does, so the edge drop is unchanged.
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] disparity_shifted;
  logic signed [17:0] x_saturated;
  logic signed [17:0] y_saturated;
  logic        [12:0] disparity_saturated;

  assign x_shifted = shifted[0];
  assign y_shifted = shifted[1];
  assign disparity_shifted = shifted[2];

  always_comb begin
    if (x_shifted > 20'sd131071) begin
      x_saturated = 18'sd131071;
    end else if (x_shifted < -20'sd131072) begin
      x_saturated = -18'sd131072;
    end else begin
      x_saturated = x_shifted[17:0];
    end

    if (y_shifted > 20'sd131071) begin
      y_saturated = 18'sd131071;
    end else if (y_shifted < -20'sd131072) begin
      y_saturated = -18'sd131072;
    end else begin
      y_saturated = y_shifted[17:0];
    end

    if (disparity_shifted < 0) begin
      disparity_saturated = 13'd0;
    end else if (disparity_shifted > 20'sd8191) begin
      disparity_saturated = 13'd8191;
    end else begin
      disparity_saturated = disparity_shifted[12:0];
    end
  end

  always_ff @(posedge stage_clock[LATENCY]) begin
    out_stale <= side[LATENCY-1].stale;
    out_w_fault <= fault[LATENCY-1] & !side[LATENCY-1].stale;
    out_x <= x_saturated;
    out_y <= y_saturated;
    out_entry <= {side[LATENCY-1].age, side[LATENCY-1].p22, side[LATENCY-1].p12, side[LATENCY-1].p11, side[LATENCY-1].rate, disparity_saturated};
    out_tag <= side[LATENCY-1].tag;
  end

  assign out_valid = valid[LATENCY];

endmodule
