`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 16;      // the specification's minimum, for both resets
  localparam int  CORE_CLOSED_EDGE = 5;
  localparam int  RING_CLOSED_EDGE = 4;
  localparam int  WINDOW_CLEAR = 128;
  localparam int  SETTLE_CORE = 400;
  localparam int  SETTLE_RING = 40;
  localparam int  STREAM_CORE = 1200;
  localparam int  RING_LEAD = 3;          // ring words ahead of a ring reset

  // PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        traffic = 1'b0;             // both input streams valid in every cycle

  logic        state_tready;
  logic        meas_tready;
  logic [63:0] post_tdata;
  logic        post_tvalid;
  logic        post_tlast;
  logic [1:0]  post_tuser;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [11:0] scan_out;

  hollyhock_kf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .state_tdata    (64'd0),
    .state_tvalid   (traffic),
    .state_tready   (state_tready),
    .state_tlast    (1'b0),
    .state_tuser    (2'd3),
    .meas_tdata     (24'd0),
    .meas_tvalid    (traffic),
    .meas_tready    (meas_tready),
    .meas_tlast     (1'b0),
    .meas_tuser     (2'd0),
    .post_tdata     (post_tdata),
    .post_tvalid    (post_tvalid),
    .post_tready    (1'b1),
    .post_tlast     (post_tlast),
    .post_tuser     (post_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .test_mode      (1'b0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts at an odd offset, so its edges never meet the core clock's.
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #1.013;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // CHECK RECORDS
  localparam int CHECKS = 13;
  localparam int DATA_CHECKS = 2;

  string names [CHECKS] = '{
    "state_tready known after core release",
    "meas_tready known after core release",
    "post_tvalid known after core release",
    "post_tlast known after core release",
    "post_tuser known after core release",
    "scan_out known after core release",
    "ring_out_valid known after ring release",
    "core ports closed from edge 5 after core_rst_n falls",
    "state_tready, meas_tready and post_tvalid low for 128 edges after core release",
    "post_tvalid seen high before a core reset",
    "ring_out_valid low from edge 4 after ring_rst_n falls",
    "ring_out_valid seen high before a ring reset",
    "every reset phase ran"
  };
  string data_names [DATA_CHECKS] = '{
    "post_tdata after core release",
    "ring_out_data after ring release"
  };
  int    errors [CHECKS];
  real   first_error [CHECKS];
  string first_phase [CHECKS];
  int    data_unknown [DATA_CHECKS];
  int    data_samples [DATA_CHECKS];
  real   data_first_known [DATA_CHECKS];
  string phase = "start";

  task automatic record(input int check, input logic failing);
    if (failing) begin
      if (errors[check] == 0) begin
        first_error[check] = $realtime;
        first_phase[check] = phase;
      end
      errors[check]++;
    end
  endtask

  task automatic record_data(input int check, input logic unknown);
    data_samples[check]++;
    if (unknown) begin
      data_unknown[check]++;
    end else if (data_first_known[check] < 0.0) begin
      data_first_known[check] = $realtime;
    end
  endtask

  // CORE SIDE MONITOR
  // Outputs are sampled at each rising edge, before the edge updates them.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_released = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    if (core_released) begin
      record(0, $isunknown(state_tready));
      record(1, $isunknown(meas_tready));
      record(2, $isunknown(post_tvalid));
      record(3, $isunknown(post_tlast));
      record(4, $isunknown(post_tuser));
      record(5, $isunknown(scan_out));
      record_data(0, $isunknown(post_tdata));
    end

    if (core_low_edges >= CORE_CLOSED_EDGE) begin
      record(7, state_tready !== 1'b0 || meas_tready !== 1'b0 || post_tvalid !== 1'b0);
    end
    if (core_released && core_rst_n && core_high_edges <= WINDOW_CLEAR) begin
      record(8, state_tready !== 1'b0 || meas_tready !== 1'b0 || post_tvalid !== 1'b0);
    end
  end

  // RING SIDE MONITOR
  int ring_low_edges = 0;
  bit ring_released = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
    end else begin
      ring_low_edges = 0;
    end

    if (ring_released) begin
      record(6, $isunknown(ring_out_valid));
      record_data(1, $isunknown(ring_out_data));
    end

    if (ring_low_edges >= RING_CLOSED_EDGE) begin
      record(10, ring_out_valid !== 1'b0);
    end
  end

  // The edge checks mean little unless the handshakes were open when a reset came.
  int opened_before_reset = 0;
  int ring_opened_before_reset = 0;

  // RESET PULSES
  // Each pulse falls a quarter period after an edge and rises a quarter period after the 16th edge,
  // so it is exactly the minimum length.
  task automatic core_reset_pulse;
    @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    $display("INFO %s: core_rst_n falls at %0.3f ns, state_tready %b, meas_tready %b, post_tvalid %b", phase,
             $realtime, state_tready, meas_tready, post_tvalid);
    if (post_tvalid === 1'b1) begin
      opened_before_reset++;
    end
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("INFO %s: core_rst_n rises at %0.3f ns", phase, $realtime);
  endtask

  // Words for another node run on the ring from three cycles before the fall to the rise, so that
  // ring_out_valid is high when the reset comes. The initiator is then quiet while the port opens.
  task automatic ring_reset_pulse;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 6'h00, 8'h00};
    repeat (RING_LEAD) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    $display("INFO %s: ring_rst_n falls at %0.3f ns, ring_out_valid %b", phase, $realtime, ring_out_valid);
    if (ring_out_valid === 1'b1) begin
      ring_opened_before_reset++;
    end
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_released = 1'b1;
    $display("INFO %s: ring_rst_n rises at %0.3f ns", phase, $realtime);
  endtask

  task automatic settle;
    repeat (SETTLE_CORE) @(posedge core_clk);
    repeat (SETTLE_RING) @(posedge ring_clk);
  endtask

  // RING WRITES
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 6'h15, address};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // The shadow bank has no reset value, so every word is written before the commit. Traffic then runs
  // long enough for posteriors to leave, so that the next reset meets open handshakes.
  task automatic commit_and_stream;
    int address;
    for (address = 8'h10; address <= 8'h27; address++) begin
      ring_write(8'(address), 16'd0);
    end
    ring_write(8'h01, 16'd1);
    traffic = 1'b1;
    repeat (STREAM_CORE) @(posedge core_clk);
  endtask

  // SEQUENCE
  int phases_run = 0;

  initial begin : run
    int index;
    int passed;
    int failed;

    for (index = 0; index < CHECKS; index++) begin
      errors[index] = 0;
    end
    for (index = 0; index < DATA_CHECKS; index++) begin
      data_unknown[index] = 0;
      data_samples[index] = 0;
      data_first_known[index] = -1.0;
    end

    // Every flop starts unknown with both clocks running.
    repeat (3) @(posedge ring_clk);

    phase = "both resets, core released first";
    fork
      ring_reset_pulse();
      begin
        repeat (RING_LEAD + 1) @(posedge ring_clk);
        core_reset_pulse();
      end
    join
    settle();
    phases_run++;

    phase = "first frame after both resets";
    commit_and_stream();

    phase = "core reset alone";
    core_reset_pulse();
    settle();
    phases_run++;

    phase = "frame after the core reset";
    commit_and_stream();

    phase = "ring reset alone";
    ring_reset_pulse();
    settle();
    phases_run++;

    // The core pulse starts a ring cycle before the ring pulse ends, so it ends after it.
    phase = "both resets, ring released first";
    fork
      ring_reset_pulse();
      begin
        repeat (RING_LEAD + RESET_CYCLES) @(posedge ring_clk);
        core_reset_pulse();
      end
    join
    settle();
    phases_run++;

    record(9, opened_before_reset == 0);
    record(11, ring_opened_before_reset == 0);
    record(12, phases_run != 4);

    // VERDICT
    passed = 0;
    failed = 0;
    for (index = 0; index < CHECKS; index++) begin
      if (errors[index] == 0) begin
        $display("PASS %s", names[index]);
        passed++;
      end else begin
        $display("FAIL %s: %0d samples, first at %0.3f ns in phase '%s'", names[index], errors[index],
                 first_error[index], first_phase[index]);
        failed++;
      end
    end

    // Data bits are listed, not judged.
    for (index = 0; index < DATA_CHECKS; index++) begin
      if (data_unknown[index] == 0) begin
        $display("DATA %s: known in all %0d samples", data_names[index], data_samples[index]);
      end else begin
        if (data_first_known[index] < 0.0) begin
          $display("DATA %s: unknown in all %0d samples", data_names[index], data_samples[index]);
        end else begin
          $display("DATA %s: unknown in %0d of %0d samples, first known at %0.3f ns", data_names[index],
                   data_unknown[index], data_samples[index], data_first_known[index]);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset simulation failed");
    end
    $finish;
  end

endmodule
