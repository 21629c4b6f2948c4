// Two-entry skid buffer with a registered ready.
module kf_skid_buffer #(
  parameter int WIDTH = 64,
  parameter int READY_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    enable,
  input  logic                    in_valid,
  input  logic [WIDTH-1:0]        in_data,
  output logic [READY_COPIES-1:0] in_ready,
  output logic [1:0]              occupancy,
  output logic                    out_valid,
  output logic [WIDTH-1:0]        out_data,
  input  logic                    out_ready
);

  // OCCUPANCY
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;

  assign occupancy = count;
  assign push = in_valid && in_ready[0];
  assign out_valid = count != 2'd0;
  assign pop = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Every copy of ready is the same register, kept apart for fanout.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      in_ready <= '0;
    end else begin
      count <= count_next;
      in_ready <= {READY_COPIES{enable && (count_next != 2'd2)}};
    end
  end

  // ENTRIES
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] tail;

  // The entry enables leave out the port valid, so that it reaches registers and no clock gate. An
  // empty entry loads whatever is on the port, which its count then ignores.
  assign head_load = (count == 2'd0) || pop;
  assign tail_load = ((count == 2'd1) && !pop) || ((count == 2'd2) && pop);

  kf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  kf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      out_data <= tail;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail <= in_data;
  end

endmodule
