// Registered sum of two wide products beside a gated scale register with many sinks.
module copy_probe (
  input  logic        clk,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [15:0] offset,
  input  logic [31:0] first_a,
  input  logic [31:0] first_b,
  input  logic [31:0] second_a,
  input  logic [31:0] second_b,
  output logic [63:0] product_sum,
  output logic [15:0] scaled_sum,
  output logic [15:0] scaled_difference,
  output logic [15:0] scaled_mix
);

  localparam logic [7:0] SCALE_ADDRESS = 8'h5a;

  logic        scale_clock;
  logic [15:0] offset_register;
  logic [15:0] scale;  // copied in the second database

  clock_gate u_gate (
    .clk       (clk),
    .enable    (write_address == SCALE_ADDRESS),
    .gated_clk (scale_clock)
  );

  // SCALE
  always_ff @(posedge scale_clock) begin
    scale <= write_data;
  end

  // SINKS
  always_ff @(posedge clk) begin
    offset_register <= offset;
    scaled_sum <= scale + offset_register;
    scaled_difference <= scale - offset_register;
    scaled_mix <= (scale ^ offset_register) & ~(scale >> 1);
  end

  // PRODUCT SUM
  logic [31:0] first_a_register;
  logic [31:0] first_b_register;
  logic [31:0] second_a_register;
  logic [31:0] second_b_register;

  always_ff @(posedge clk) begin
    first_a_register <= first_a;
    first_b_register <= first_b;
    second_a_register <= second_a;
    second_b_register <= second_b;
    product_sum <= first_a_register * first_b_register + second_a_register * second_b_register;
  end

endmodule
