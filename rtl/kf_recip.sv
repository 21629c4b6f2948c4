// Pipelined reciprocal from a seed table and one Newton step.
module kf_recip #(
  parameter int WIDTH    = 27,
  parameter bit EXPONENT = 1'b1  // 0 when the instance reads no exponent
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_value,
  output logic [16:0]      out_mantissa,
  output logic [4:0]       out_exponent
);

  // A result leaves LATENCY advancing edges after its input: 5, or 6 for inputs wider than 16
  // bits, which take a stage of their own for the normalisation.
  localparam bit WIDE = WIDTH > 16;
  localparam int LATENCY = WIDE ? 6 : 5;
  localparam int SEED_STAGE = WIDE ? 2 : 1;

  // TABLES
  // seed[i] is the nearest 2**24 / (257 + 2 i). With m = 256 (128 + i) + m_lo, the Newton error
  // term delta = e - 2**15 is floor((2**31 + 2**15 - m * y0) / 2**16), which lies within -127
  // and 128 for every m. The table holds the part of 2**31 + 2**15 + 127 * 2**16 - m * y0 that
  // depends on i alone, modulo 2**24, so that delta + 127 = (offset[i] - m_lo * y0) mod 2**24,
  // shifted right by 16, is an unsigned byte.
  // Every seed lies within 2**15 and 2**16, and every offset has its low byte at zero and its top
  // bit at one. The table keeps the 15 seed bits below the leading one and offset bits 22 to 8, so
  // no register is built for a bit that never changes.
  function automatic logic [3839:0] lookup_table();
    logic [3839:0] table_bits;
    longint divisor;
    longint seed;
    longint high;
    table_bits = '0;
    for (int index = 0; index < 128; index++) begin
      divisor = 257 + 2 * index;
      seed = (33554432 + divisor) / (2 * divisor);
      high = 128 + longint'(index);
      table_bits[30 * index +: 15] = 15'(seed);
      table_bits[30 * index + 15 +: 15] = 15'((longint'(32768 + 127 * 65536) - 256 * high * seed) >> 8);
    end
    return table_bits;
  endfunction

  localparam logic [3839:0] LOOKUP = lookup_table();  // {offset[22:8], seed[14:0]} for each i

  // STAGE CONTROL
  // The valids need no reset, because they flush after LATENCY advancing edges. The parents count
  // their own stages, so the last valid is not built.
  logic [LATENCY-1:0] valid;
  logic [LATENCY:1] stage_clock;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      valid[LATENCY-1:1] <= valid[LATENCY-2:0];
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

  // NORMALISATION
  // Each level shifts left by its amount while the top bits are zero, which leaves the leading
  // one at the top. m is the 16 bits from the leading one down, zero-filled.
  logic [5:0][WIDTH-1:0] normalized;
  logic [4:0]            leading_zeros;
  logic [31:0]           aligned;
  logic [14:0]           fraction;  // m below its leading one
  logic [4:0]            exponent;

  assign normalized[0] = in_value;

  for (genvar level = 0; level < 5; level++) begin : g_normalize
    localparam int AMOUNT = 16 >> level;
    if (AMOUNT < WIDTH) begin : g_shift
      assign leading_zeros[4-level] = ~|normalized[level][WIDTH-1 -: AMOUNT];
      assign normalized[level+1] = leading_zeros[4-level] ? normalized[level] << AMOUNT : normalized[level];
    end else begin : g_pass
      assign leading_zeros[4-level] = 1'b0;
      assign normalized[level+1] = normalized[level];
    end
  end

  assign aligned = 32'(normalized[5]) << (32 - WIDTH);
  assign fraction = 15'(aligned >> 16);
  assign exponent = 5'(WIDTH - 1) - leading_zeros;

  // The table index feeds five table bits per copy when it comes from a register.
  localparam int GROUPS = 6;

  logic [GROUPS-1:0][6:0] lookup_index;
  logic [7:0]             lookup_low;
  logic [4:0]             lookup_exponent;

  if (WIDE) begin : g_normalize_stage
    logic [GROUPS-1:0][6:0] index_register;
    logic [7:0]             low_register;
    logic [4:0]             exponent_register;

    for (genvar group = 0; group < GROUPS; group++) begin : g_index_copy
      (* keep *)
      always_ff @(posedge stage_clock[1]) begin
        index_register[group] <= fraction[14:8];
      end
    end

    always_ff @(posedge stage_clock[1]) begin
      low_register <= fraction[7:0];
      exponent_register <= exponent;
    end

    assign lookup_index = index_register;
    assign lookup_low = low_register;
    assign lookup_exponent = exponent_register;
  end else begin : g_normalize_direct
    assign lookup_index = {GROUPS{fraction[14:8]}};
    assign lookup_low = fraction[7:0];
    assign lookup_exponent = exponent;
  end

  // SEED STAGE
  logic [29:0] seed_entry;
  logic [15:0] seed_value;
  logic [7:0]  seed_fraction_low;

  for (genvar group = 0; group < GROUPS; group++) begin : g_lookup
    always_ff @(posedge stage_clock[SEED_STAGE]) begin
      seed_entry[5*group +: 5] <= LOOKUP[30 * lookup_index[group] + 5 * group +: 5];
    end
  end

  // An input narrower than 16 bits leaves the fraction's low 16 - WIDTH bits at zero. They get
  // no register, because a register with a constant input still loads its fanout.
  localparam int ZERO_BITS = WIDTH < 16 ? 16 - WIDTH : 0;

  if (ZERO_BITS > 0) begin : g_narrow_fraction
    logic [7-ZERO_BITS:0] fraction_register;

    always_ff @(posedge stage_clock[SEED_STAGE]) begin
      fraction_register <= lookup_low[7:ZERO_BITS];
    end

    assign seed_fraction_low = {fraction_register, {ZERO_BITS{1'b0}}};
  end else begin : g_full_fraction
    always_ff @(posedge stage_clock[SEED_STAGE]) begin
      seed_fraction_low <= lookup_low;
    end
  end

  assign seed_value = {1'b1, seed_entry[14:0]};

  // NEWTON PRODUCT STAGE
  // m_lo * y0 as two nibble products, summed in the error stage.
  logic [19:0] product_high;
  logic [19:0] product_low;
  logic [14:0] product_offset;  // offset bits 22 to 8
  logic [14:0] product_seed;    // seed below its leading one

  always_ff @(posedge stage_clock[SEED_STAGE+1]) begin
    product_high <= seed_fraction_low[7:4] * seed_value;
    product_offset <= seed_entry[29:15];
    product_seed <= seed_entry[14:0];
  end

  // With zero fraction bits the low product is registered without its zero low bits, at the width
  // that its largest value needs.
  if (ZERO_BITS > 0 && ZERO_BITS < 4) begin : g_narrow_product
    localparam int LOW_BITS = $clog2((2 ** (4 - ZERO_BITS) - 1) * 65535 + 1);
    logic [LOW_BITS-1:0] low_register;

    always_ff @(posedge stage_clock[SEED_STAGE+1]) begin
      low_register <= seed_fraction_low[3:ZERO_BITS] * seed_value;
    end

    assign product_low = 20'(low_register) << ZERO_BITS;
  end else begin : g_full_product
    always_ff @(posedge stage_clock[SEED_STAGE+1]) begin
      product_low <= seed_fraction_low[3:0] * seed_value;
    end
  end

  // ERROR STAGE
  logic [23:0] residue;

  assign residue = {1'b1, product_offset, 8'd0} - (24'(product_high) << 4) - 24'(product_low);

  logic [7:0]  error_delta;  // delta + 127
  logic [14:0] error_seed;   // seed below its leading one
  logic [15:0] error_value;

  always_ff @(posedge stage_clock[SEED_STAGE+2]) begin
    error_delta <= 8'(residue >> 16);
    error_seed <= product_seed;
  end

  assign error_value = {1'b1, error_seed};

  // CORRECTION STAGE
  // r = rshift(y0 * (2**15 + delta), 15) = (y0 * 32641 + 2**14 + y0 * (delta + 127)) >> 15,
  // with y0 * (delta + 127) again as two nibble products.
  logic [30:0] scaled_seed;

  assign scaled_seed = (31'(error_value) << 15) - (31'(error_value) << 7) + 31'(error_value) + 31'(16384);

  logic [19:0] correction_high;
  logic [19:0] correction_low;
  logic [30:0] correction_base;

  always_ff @(posedge stage_clock[SEED_STAGE+3]) begin
    correction_high <= error_delta[7:4] * error_value;
    correction_low <= error_delta[3:0] * error_value;
    correction_base <= scaled_seed;
  end

  // SUM STAGE
  // The specification's clamp at 65536 never acts, because this sum stays at or below 65536
  // for every m.
  logic [31:0] mantissa_sum;

  assign mantissa_sum = 32'(correction_base) + (32'(correction_high) << 4) + 32'(correction_low);

  always_ff @(posedge stage_clock[LATENCY]) begin
    out_mantissa <= 17'(mantissa_sum >> 15);
  end

  // EXPONENT
  // The exponent goes through the same stages as the mantissa.
  if (EXPONENT) begin : g_exponent
    logic [LATENCY:SEED_STAGE][4:0] exponent_stage;

    always_ff @(posedge stage_clock[SEED_STAGE]) begin
      exponent_stage[SEED_STAGE] <= lookup_exponent;
    end

    for (genvar stage = SEED_STAGE + 1; stage <= LATENCY; stage++) begin : g_delay
      always_ff @(posedge stage_clock[stage]) begin
        exponent_stage[stage] <= exponent_stage[stage-1];
      end
    end

    assign out_exponent = exponent_stage[LATENCY];
  end else begin : g_no_exponent
    assign out_exponent = 5'd0;
  end

endmodule
