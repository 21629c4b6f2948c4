// Reset synchroniser and register tree of one clock domain.
module kf_reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              reset_n,       // asynchronous pin
  output logic              port_reset,
  output logic [LEAVES-1:0] reset
);

  localparam int BRANCHES = (LEAVES + 15) / 16;

  // SYNCHRONISER
  logic reset_n_synchronised;
  logic synchronised;

  kf_sync #(
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synchronised)
  );

  assign synchronised = !reset_n_synchronised;

  // LEVELS
  logic                           level_one;
  (* keep *) logic [BRANCHES-1:0] level_two;
  (* keep *) logic [LEAVES-1:0]   level_three;
  logic                           level_three_port;

  always_ff @(posedge clk) begin
    level_one <= synchronised;
    level_two <= {BRANCHES{level_one}};
    level_three_port <= level_two[0];
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    always_ff @(posedge clk) begin
      level_three[leaf] <= level_two[leaf / 16];
    end
  end

  assign reset = level_three;

  // PORT RESET
  // Port handshake registers close on the synchroniser output, three edges ahead of the leaves,
  // and open one edge after the leaves have released.
  logic port_hold;

  always_ff @(posedge clk) begin
    port_hold <= synchronised || level_three_port;
  end

  assign port_reset = synchronised || port_hold;

endmodule
