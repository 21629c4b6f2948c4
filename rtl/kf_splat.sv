// Forward-splat resolver: target rounding, drops, slot hold and candidate broadcast.
module kf_splat #(
  parameter int WINDOW_ROWS = 8,
  parameter int COPIES = (WINDOW_ROWS + 3) / 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         clear,               // window clear after reset
  input  logic [11:0]                  origin,              // stripe origin
  input  logic [12:0]                  rows,                // stripe height, 1 to 4096

  // PREDICTOR
  output logic                         predict_advance,
  output logic                         state_advance,       // the same enable, for the state stream
  input  logic                         predict_valid,
  input  logic                         predict_stale,
  input  logic                         predict_w_fault,
  input  logic [17:0]                  predict_x,
  input  logic [17:0]                  predict_y,
  input  logic [62:0]                  predict_entry,
  input  logic [1:0]                   predict_tag,         // last row, last column

  // WINDOW
  output logic [WINDOW_ROWS-1:0]       bank_select,
  output logic [6:0]                   bank_column,
  output logic [62:0]                  candidate_entry,
  output logic [COPIES-1:0][12:0]      candidate_disparity,
  input  logic [WINDOW_ROWS-1:0]       bank_collision,

  // SCHEDULE
  input  logic                         row_released,        // last measurement of a row taken
  output logic                         row_resolved,        // last candidate of a source row taken
  output logic                         row_resolved_completes,
  output logic                         row_resolved_last,

  // EVENTS
  output logic                         event_stale,
  output logic                         event_drop_w,
  output logic                         event_drop_edge,
  output logic                         event_drop_reach,
  output logic                         event_collision
);

  localparam int REACH = (WINDOW_ROWS - 2) / 2;
  localparam int SPAN = 2 * REACH + 1;
  localparam int RELEASE_WIDTH = WINDOW_ROWS + REACH;
  localparam int FIELD_WIDTH = 63 + 7 + WINDOW_ROWS + SPAN + 4;

  // ADVANCE
  // One register in four copies: the skid itself, the predictor, the local counts and the state stream.
  /* verilator lint_off UNUSEDSIGNAL */
  // Copy 0 is used inside the skid only.
  logic [3:0] advance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       push;

  assign predict_advance = advance[1];
  assign state_advance = advance[3];
  assign push = predict_valid && advance[2];

  // Source counts restart during the window clear.
  (* keep *) logic [1:0] clear_copy;

  always_ff @(posedge clk) begin
    clear_copy <= {2{clear}};
  end

  // SOURCE ROW
  // Every state leaves the predictor as one slot, stale and projection faults included, so the
  // resolver can count rows itself.
  logic [11:0]            source_row;
  logic [WINDOW_ROWS-1:0] source_slot;
  logic                   source_completes;   // this row completes a window row when resolved

  always_ff @(posedge clk) begin
    if (clear_copy[0]) begin
      source_row <= 12'd0;
      source_slot <= WINDOW_ROWS'(1);
      source_completes <= 1'b0;
    end else if (push && predict_tag[0]) begin
      if (predict_tag[1]) begin
        source_row <= 12'd0;
        source_slot <= WINDOW_ROWS'(1);
        source_completes <= 1'b0;
      end else begin
        source_row <= source_row + 12'd1;
        source_slot <= {source_slot[WINDOW_ROWS-2:0], source_slot[WINDOW_ROWS-1]};
        source_completes <= source_completes || (source_row + 12'd1 == 12'(REACH));
      end
    end
  end

  // TARGET
  // rshift(v, 4) is floor((v + 8 - sign) / 16), and the origin, height and source row are whole
  // pixels, so each check is the sign or the top bits of one three-operand sum.
  logic signed [19:0] x_wide;
  logic signed [19:0] y_wide;
  logic signed [19:0] round_x;
  logic signed [19:0] round_y;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign or the whole-pixel bits of these sums are checked.
  logic signed [19:0] column_sum;
  logic signed [19:0] row_sum;
  logic signed [19:0] height_sum;
  logic signed [19:0] reach_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] distance;

  assign x_wide = 20'($signed(predict_x));
  assign y_wide = 20'($signed(predict_y));
  assign round_x = predict_x[17] ? 20'sd7 : 20'sd8;
  assign round_y = predict_y[17] ? 20'sd7 : 20'sd8;
  assign column_sum = x_wide - $signed({4'd0, origin, 4'd0}) + round_x;
  assign row_sum = y_wide + round_y;
  assign height_sum = y_wide - $signed({3'd0, rows, 4'd0}) + round_y;
  assign reach_sum = y_wide - $signed({4'd0, source_row, 4'd0}) + round_y;
  assign distance = reach_sum[19:4];

  logic            column_outside;
  logic            row_outside;
  logic [SPAN-1:0] offset;
  logic            within_reach;

  assign column_outside = column_sum[19:11] != 9'd0;
  assign row_outside = row_sum[19] || !height_sum[19];

  for (genvar index = 0; index < SPAN; index++) begin : g_offset
    assign offset[index] = distance == 16'(index - REACH);
  end

  assign within_reach = |offset;

  // DROPS
  logic stale;
  logic w_fault;
  logic edge_drop;
  logic reach_drop;
  logic drop;

  assign stale = predict_stale;
  assign w_fault = !predict_stale && predict_w_fault;
  assign edge_drop = !predict_stale && !predict_w_fault && (column_outside || row_outside);
  assign reach_drop = !predict_stale && !predict_w_fault && !column_outside && !row_outside && !within_reach;
  assign drop = predict_stale || predict_w_fault || column_outside || row_outside || !within_reach;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stale <= 1'b0;
      event_drop_w <= 1'b0;
      event_drop_edge <= 1'b0;
      event_drop_reach <= 1'b0;
    end else begin
      event_stale <= push && stale;
      event_drop_w <= push && w_fault;
      event_drop_edge <= push && edge_drop;
      event_drop_reach <= push && reach_drop;
    end
  end

  // TARGET BANK
  // The target slot is the source slot turned by the row distance, so it needs no modulo.
  logic [WINDOW_ROWS-1:0] target_select;

  for (genvar bank = 0; bank < WINDOW_ROWS; bank++) begin : g_target
    logic [SPAN-1:0] turned;

    for (genvar index = 0; index < SPAN; index++) begin : g_turn
      localparam int SOURCE = ((bank - index + REACH) % WINDOW_ROWS + WINDOW_ROWS) % WINDOW_ROWS;
      assign turned[index] = offset[index] && source_slot[SOURCE];
    end

    assign target_select[bank] = !drop && (|turned);
  end

  // SKID
  logic [FIELD_WIDTH-1:0] fields;
  /* verilator lint_off UNUSEDSIGNAL */
  // The hold works from the head entry alone.
  logic [1:0]             skid_occupancy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   head_valid;
  logic [FIELD_WIDTH-1:0] head;
  logic                   head_ok;

  assign fields = {predict_tag[1], predict_tag[0], source_completes, drop, offset, target_select,
                   column_sum[10:4], predict_entry};

  kf_skid_buffer #(
    .WIDTH        (FIELD_WIDTH),
    .READY_COPIES (4)
  ) u_skid (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (predict_valid),
    .in_data     (fields),
    .in_ready    (advance),
    .occupancy   (skid_occupancy),
    .out_valid   (head_valid),
    .out_data    (head),
    .out_ready   (head_ok)
  );

  logic                   head_last_row;
  logic                   head_last_column;
  logic                   head_completes;
  logic                   head_drop;
  logic [SPAN-1:0]        head_offset;
  logic [WINDOW_ROWS-1:0] head_select;
  logic [6:0]             head_column;
  logic [62:0]            head_entry;

  assign {head_last_row, head_last_column, head_completes, head_drop, head_offset, head_select,
          head_column, head_entry} = head;

  // HOLD
  // Bit i of the release window lets a candidate i - REACH rows from its source row make its splat
  // read at the edge after next. The window is rows released + WINDOW_ROWS - rows resolved in
  // thermometer code, and a release at an edge opens the window for the decision right after it,
  // because the update reads one edge after each measurement transfer and never stalls. A drop
  // waits only while even the nearest target would be held, which keeps the count from going below zero.
  logic [RELEASE_WIDTH-1:0] release_window;
  logic                     accept;

  assign head_ok = head_drop ? release_window[0] : |(head_offset & release_window[SPAN-1:0]);
  assign accept = head_valid && head_ok;
  assign row_resolved = accept && head_last_column;
  assign row_resolved_completes = head_completes;
  assign row_resolved_last = head_last_row;

  always_ff @(posedge clk) begin
    if (clear_copy[1]) begin
      release_window <= '1;
    end else if (row_released && !row_resolved) begin
      release_window <= {release_window[RELEASE_WIDTH-2:0], 1'b1};
    end else if (row_resolved && !row_released) begin
      release_window <= {1'b0, release_window[RELEASE_WIDTH-1:1]};
    end
  end

  // BROADCAST
  logic        broadcast;
  logic        broadcast_clk;
  logic [62:0] broadcast_entry;

  assign broadcast = accept && !head_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= '0;
    end else if (accept) begin
      bank_select <= head_select;
    end else begin
      bank_select <= '0;
    end
  end

  kf_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bank_column <= head_column;
    broadcast_entry <= head_entry;
  end

  // CANDIDATE
  // The banks compare in the cycle after their read, so the entry follows the broadcast by one cycle.
  logic candidate_clk;

  kf_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (|bank_select),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_entry <= broadcast_entry;
    candidate_disparity <= {COPIES{broadcast_entry[12:0]}};
  end

  // COLLISIONS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_collision <= 1'b0;
    end else begin
      event_collision <= |bank_collision;
    end
  end

endmodule
