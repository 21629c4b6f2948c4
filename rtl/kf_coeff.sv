// Active coefficient bank, event counters and the core side of the commit handshake.
module kf_coeff #(
  parameter int TRANSFORM_COPIES = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,    // from the reset synchroniser, ahead of the leaves
  input  logic         test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // The shadow bus carries whole register words, and bits above a field's width are always zero.
  input  logic [383:0] shadow,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         commit_flag,
  input  logic         swap,
  input  logic         event_stale,
  input  logic         event_drop_w,
  input  logic         event_drop_edge,
  input  logic         event_drop_reach,
  input  logic         event_collision,
  input  logic         event_gate_fail,
  input  logic         event_restart,
  input  logic         event_no_match,
  input  logic         event_column,
  input  logic [1:0]   event_framing,
  input  logic         event_wait,
  output logic         commit_pending,
  output logic         acknowledge,
  output logic [TRANSFORM_COPIES*256-1:0] transform,
  output logic [11:0]  origin,
  output logic [11:0]  stride,
  output logic [11:0]  height,
  output logic [15:0]  gate,
  output logic [11:0]  q11,
  output logic [11:0]  q22,
  output logic [11:0]  p22_init,
  output logic         epoch_current,
  output logic         epoch_previous,
  output logic [191:0] snapshot
);

  localparam int COUNTERS = 11;

  // FLAG CROSSING
  logic flag_sync;

  kf_sync u_flag_sync (
    .clk      (clk),
    .data_in  (commit_flag),
    .data_out (flag_sync)
  );

  // LOCAL CONTROL COPIES
  // Swap and reset are registered here and copied per group of loads, so that each copy drives about 16 loads.
  // The counters, frame count, snapshot and acknowledge therefore move one cycle after the swap.
  // Each copy has its own process marked keep, because synthesis merges equal registers otherwise.
  logic increment_block;
  logic frame_clear;
  logic swap_delayed;

  (* keep *)
  always_ff @(posedge clk) begin
    increment_block <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    frame_clear <= reset;
  end

  always_ff @(posedge clk) begin
    swap_delayed <= swap;
  end

  // ACKNOWLEDGE
  // The acknowledge rises ACKNOWLEDGE_DELAY + 2 edges after the swap, and only if the core reset has not reached
  // its synchroniser by then. An earlier reset cancels it, so the commit stays pending. A raised acknowledge
  // is not cleared by the core reset and falls only after the flag, so the ring node never sees a cut pulse.
  localparam int ACKNOWLEDGE_DELAY = 9;

  logic [ACKNOWLEDGE_DELAY-1:0] taken;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      taken <= '0;
    end else begin
      taken <= {taken[ACKNOWLEDGE_DELAY-2:0], swap_delayed};
    end
  end

  always_ff @(posedge clk) begin
    if (taken[ACKNOWLEDGE_DELAY-1] && flag_sync && !port_reset) begin
      acknowledge <= 1'b1;
    end else if (!flag_sync) begin
      acknowledge <= 1'b0;
    end
  end

  assign commit_pending = flag_sync & ~acknowledge & ~swap_delayed & ~(|taken);

  // ACTIVE BANK
  // Loaded from the shadow bus only at a swap, which is given only while the synchronised flag is high.
  logic transform_clock;
  logic scalar_clock;

  kf_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_enable),
    .gated_clk   (transform_clock)
  );

  kf_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_enable),
    .gated_clk   (scalar_clock)
  );

  // One full transform per copy, each meant for its own group of multipliers
  for (genvar copy = 0; copy < TRANSFORM_COPIES; copy++) begin : transform_copies
    (* keep *)
    always_ff @(posedge transform_clock) begin
      transform[256*copy +: 256] <= shadow[255:0];
    end
  end

  always_ff @(posedge scalar_clock) begin
    origin <= shadow[16*16 +: 12];
    stride <= shadow[16*17 +: 12];
    height <= shadow[16*18 +: 12];
    gate <= shadow[16*19 +: 16];
    q11 <= shadow[16*20 +: 12];
    q22 <= shadow[16*21 +: 12];
    p22_init <= shadow[16*22 +: 12];
    epoch_current <= shadow[16*23];
    epoch_previous <= shadow[16*23 + 1];
  end

  // EVENT COUNTERS
  // Register order 0x30 to 0x3A. An event given together with swap still counts in the frame that ends.
  logic [1:0]  increment [COUNTERS];
  logic [15:0] counter [COUNTERS];

  assign increment[0] = {1'b0, event_stale};
  assign increment[1] = {1'b0, event_drop_w};
  assign increment[2] = {1'b0, event_drop_edge};
  assign increment[3] = {1'b0, event_drop_reach};
  assign increment[4] = {1'b0, event_collision};
  assign increment[5] = {1'b0, event_gate_fail};
  assign increment[6] = {1'b0, event_restart};
  assign increment[7] = {1'b0, event_no_match};
  assign increment[8] = {1'b0, event_column};
  assign increment[9] = {1'b0, event_framing[0]} + {1'b0, event_framing[1]};
  assign increment[10] = {1'b0, event_wait};

  // Each counter is a register of its own generate block, written by that block's process only.
  for (genvar index = 0; index < COUNTERS; index++) begin : counters
    logic        restart;
    logic [1:0]  masked_increment;
    logic [16:0] sum;
    logic [15:0] count;

    (* keep *)
    always_ff @(posedge clk) begin
      restart <= swap | reset;
    end

    assign masked_increment = increment[index] & {2{~increment_block}};
    assign sum = {1'b0, count} + {15'b0, increment[index]};

    always_ff @(posedge clk) begin
      if (restart) begin
        count <= {14'b0, masked_increment};
      end else if (sum[16]) begin
        count <= 16'hFFFF;
      end else begin
        count <= sum[15:0];
      end
    end

    assign counter[index] = count;
  end

  // FRAME COUNT AND SNAPSHOT
  // The snapshot has no reset. Clearing it could meet the ring's copy of it, and every swap reloads it anyway.
  logic        snapshot_clock;
  logic [15:0] frame_count;

  kf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (swap_delayed),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      frame_count <= '0;
    end else if (swap_delayed) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge snapshot_clock) begin
    for (int index = 0; index < COUNTERS; index++) begin
      snapshot[16*index +: 16] <= counter[index];
    end
    snapshot[16*COUNTERS +: 16] <= frame_count;
  end

endmodule
