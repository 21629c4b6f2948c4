// Posterior queue whose head register drives the posterior port.
module kf_output_queue #(
  parameter int WIDTH = 67,
  parameter int SIDEBAND = 3  // top bits of a word, cleared at reset
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int DEPTH = 16;  // behind the head, so the queue holds 17 posteriors

  // OCCUPANCY
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic       head_free;
  logic       stored;
  logic       push;
  logic       pop;
  logic       head_load;

  assign head_free = !out_valid || out_ready;
  assign stored = count != 5'd0;
  assign pop = head_free && stored;
  assign push = in_valid && !(head_free && !stored);
  assign head_load = stored || in_valid || reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (head_free) begin
        out_valid <= stored || in_valid;
      end
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] selected;
  logic [WIDTH-1:0]            stored_head;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic             entry_enable;
    logic [WIDTH-1:0] entry;

    assign entry_enable = in_valid && (write_pointer == index);

    kf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    // The read select is decoded from the pointer, so no register drives the data bus directly.
    assign selected[index] = entry & {WIDTH{read_pointer == index}};
  end

  always_comb begin
    stored_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      stored_head = stored_head | selected[index];
    end
  end

  // HEAD
  logic head_clk;

  kf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  // The port ready selects the head's next value instead of enabling its clock gate, so that it meets no
  // gate enable. The entry enables leave it out too: a posterior that goes straight to the head is also
  // written at the write pointer, which then stays put. The sideband bits are cleared at reset, so the
  // port's tlast and tuser are never unknown.
  always_ff @(posedge head_clk) begin
    if (reset) begin
      out_data[WIDTH-1 -: SIDEBAND] <= '0;
    end else if (!head_free) begin
      out_data <= out_data;
    end else if (stored) begin
      out_data <= stored_head;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
