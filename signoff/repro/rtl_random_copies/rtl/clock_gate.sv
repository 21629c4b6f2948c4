// Clock gate on the kit's integrated clock-gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
