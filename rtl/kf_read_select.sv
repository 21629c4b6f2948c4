// Window read select and measurement delay in front of the update pipeline.
module kf_read_select #(
  parameter int WINDOW_ROWS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         measurement_valid,
  input  logic [12:0]                  measurement_z,
  input  logic [3:0]                   measurement_confidence,
  input  logic [2:0]                   measurement_tag,
  input  logic [$clog2(WINDOW_ROWS)-1:0] read_slot,
  input  logic [WINDOW_ROWS-1:0][63:0] bank_entry,
  output logic                         update_valid,
  output logic [63:0]                  update_entry,
  output logic [12:0]                  update_z,
  output logic [3:0]                   update_confidence,
  output logic [2:0]                   update_tag
);

  // READ EDGE
  logic        read_valid;
  logic [12:0] read_z;
  logic [3:0]  read_confidence;
  logic [2:0]  read_tag;
  logic [$clog2(WINDOW_ROWS)-1:0] read_bank;
  logic        read_clk;

  kf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (measurement_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_z <= measurement_z;
    read_confidence <= measurement_confidence;
    read_tag <= measurement_tag;
    read_bank <= read_slot;
  end

  // SELECT
  // The select is decoded from the registered slot, so no register drives the 64-bit bus directly.
  logic [63:0] selected;

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < WINDOW_ROWS; bank++) begin
      if (read_bank == $clog2(WINDOW_ROWS)'(bank)) begin
        selected = selected | bank_entry[bank];
      end
    end
  end

  // UPDATE INPUT REGISTER
  logic select_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= measurement_valid;
      update_valid <= read_valid;
    end
  end

  kf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    update_entry <= selected;
    update_z <= read_z;
    update_confidence <= read_confidence;
    update_tag <= read_tag;
  end

endmodule
