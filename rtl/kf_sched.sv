// Stripe, row and column schedule of the state and measurement streams.
module kf_sched #(
  parameter int WINDOW_ROWS = 8,
  parameter int QUEUE_CAPACITY = 17
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   test_enable,

  // COEFFICIENTS
  input  logic [11:0]            origin,
  input  logic [11:0]            stride,
  input  logic [11:0]            height,
  input  logic                   commit_pending,
  output logic                   swap,

  // STATE STREAM
  input  logic                   state_tvalid,
  input  logic                   state_tuser_frame,   // tuser[1] at the port
  input  logic                   state_tready,
  input  logic [1:0]             state_occupancy,     // beats in the state skid
  input  logic                   state_valid,         // head of the state skid
  input  logic                   state_last,
  input  logic [1:0]             state_user,
  output logic                   state_open,
  output logic                   state_take,
  input  logic                   state_advance,
  output logic                   predict_valid,
  output logic [12:0]            predict_column,
  output logic [11:0]            predict_row,
  output logic [1:0]             predict_tag,         // last row, last column

  // RESOLVER
  output logic                   window_clear,
  output logic [11:0]            stripe_origin,
  output logic [12:0]            stripe_rows,
  input  logic                   row_resolved,
  input  logic                   row_resolved_completes,
  input  logic                   row_resolved_last,
  output logic                   row_released,

  // MEASUREMENT STREAM
  input  logic                   meas_tvalid,
  input  logic [23:0]            meas_tdata,
  input  logic                   meas_tlast,
  input  logic [1:0]             meas_tuser,
  output logic                   meas_tready,

  // UPDATE READ
  output logic [WINDOW_ROWS-1:0] update_select,
  output logic [6:0]             update_column,
  output logic [$clog2(WINDOW_ROWS)-1:0] update_slot,
  output logic                   measurement_valid,
  output logic [12:0]            measurement_z,
  output logic [3:0]             measurement_confidence,
  output logic [2:0]             measurement_tag,     // posterior tuser[1], tuser[0], tlast

  // POSTERIOR STREAM
  input  logic                   post_tvalid,
  input  logic                   post_tready,

  // EVENTS
  output logic                   event_column,
  output logic [1:0]             event_framing,       // measurement, state
  output logic                   event_wait
);

  localparam int REACH = (WINDOW_ROWS - 2) / 2;
  localparam int SLOT_BITS = $clog2(WINDOW_ROWS);

  typedef enum logic [1:0] {
    IDLE,
    SWAP,
    SETUP,
    RUN
  } phase_t;

  // WINDOW CLEAR
  // After a core reset every entry of every bank is written empty, by issuing update reads to all
  // banks at once and discarding their data.
  (* keep *) logic [1:0] clearing;
  logic [6:0]            clear_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 2'b11;
      clear_address <= 7'd0;
    end else if (clearing[0]) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 2'b00;
      end
    end
  end

  assign window_clear = clearing[0];

  // STRIPE PHASE
  phase_t      phase;
  logic        first_frame;      // the first stripe after a reset starts a frame
  logic        frame_stripe;
  logic        waited;
  logic        meas_done;        // last measurement of the stripe taken
  logic [3:0]  idle_count;       // cycles since the last measurement, saturating
  logic        stripe_ready;
  logic        frame_start;
  logic        update_idle;
  logic [11:0] next_origin;
  logic [11:0] last_row_index;
  logic [2:0]  drain_gain;       // window rows completed by the last source row, at most REACH + 1

  // A stripe start is judged on the beat waiting at the port, which holds until it transfers.
  assign stripe_ready = !clearing[1] && (phase == IDLE) && state_tvalid && meas_done;
  assign frame_start = first_frame || state_tuser_frame;
  assign update_idle = idle_count == 4'd15;
  assign next_origin = frame_stripe ? origin : stripe_origin + stride;

  logic pop;
  logic last_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      first_frame <= 1'b1;
      waited <= 1'b0;
      swap <= 1'b0;
      event_wait <= 1'b0;
    end else begin
      swap <= 1'b0;
      event_wait <= 1'b0;
      case (phase)
        IDLE: begin
          if (stripe_ready) begin
            if (!frame_start) begin
              phase <= SETUP;
            end else if (update_idle && commit_pending) begin
              phase <= SWAP;
              swap <= 1'b1;
            end else if (update_idle && !waited) begin
              event_wait <= 1'b1;
              waited <= 1'b1;
            end
          end
        end
        SWAP: begin
          phase <= SETUP;
        end
        SETUP: begin
          phase <= RUN;
          if (frame_stripe) begin
            first_frame <= 1'b0;
            waited <= 1'b0;
          end
        end
        default: begin
          if (pop && last_beat) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stripe_ready) begin
      frame_stripe <= frame_start;
    end
  end

  // STRIPE GEOMETRY
  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      stripe_origin <= next_origin;
      last_row_index <= height - 12'd1;
      stripe_rows <= (height == 12'd0) ? 13'd4096 : {1'b0, height};
      if ((height == 12'd0) || (height > 12'(REACH))) begin
        drain_gain <= 3'(REACH + 1);
      end else begin
        drain_gain <= height[2:0];
      end
    end
  end

  // STATE COUNTS
  logic [6:0]  state_column;
  logic [11:0] state_row;
  logic        state_last_row;
  logic [12:0] image_column;
  logic        state_last_column;
  logic        state_first;
  logic [1:0]  state_expected_user;

  assign state_last_column = state_column == 7'd127;
  assign last_beat = state_last_row && state_last_column;
  assign predict_valid = (phase == RUN) && state_valid;
  assign state_take = (phase == RUN) && state_advance;
  assign pop = predict_valid && state_advance;
  assign predict_column = image_column;
  assign predict_row = state_row;
  assign predict_tag = {state_last_row, state_last_column};

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      state_column <= 7'd0;
      state_row <= 12'd0;
      state_last_row <= height == 12'd1;
      image_column <= {1'b0, next_origin};
    end else if (pop) begin
      state_column <= state_column + 7'd1;
      image_column <= image_column + 13'd1;
      if (state_last_column) begin
        state_row <= state_row + 12'd1;
        state_last_row <= state_row + 12'd1 == last_row_index;
        image_column <= {1'b0, stripe_origin};
      end
    end
  end

  // STATE PORT
  // The port closes behind the last beat of a stripe and opens for the next stripe only after
  // its setup, so a stripe start and a frame start wait at the port itself. The beat that
  // transfers now lies as many beats past the skid head as the skid holds.
  logic port_transfer;
  logic port_last;
  logic port_done;

  assign port_transfer = state_tvalid && state_tready;
  assign port_last = state_last_row && (state_column + {5'd0, state_occupancy} == 7'd127);
  assign state_open = ((phase == SETUP) || (phase == RUN)) && !port_done && !(port_transfer && port_last);

  always_ff @(posedge clk) begin
    if (reset || (phase == SETUP)) begin
      port_done <= 1'b0;
    end else if (port_transfer && port_last) begin
      port_done <= 1'b1;
    end
  end

  // State framing, where the first beat of a stripe decides whether it starts a frame
  assign state_first = (state_row == 12'd0) && (state_column == 7'd0);
  assign state_expected_user = state_first ? {frame_stripe, 1'b1} : 2'b00;

  // MEASUREMENT COUNTS
  logic       meas_transfer;
  logic [6:0] meas_column;
  logic [11:0] meas_row;
  logic [SLOT_BITS-1:0] meas_slot;
  logic       meas_last_row;
  logic       meas_last_column;
  logic       meas_first;
  logic [1:0] meas_expected_user;

  assign meas_transfer = meas_tvalid && meas_tready;
  assign meas_last_column = meas_column == 7'd127;
  assign meas_first = (meas_row == 12'd0) && (meas_column == 7'd0);
  assign meas_expected_user = meas_first ? {frame_stripe, 1'b1} : 2'b00;
  assign row_released = meas_transfer && meas_last_column;

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      meas_column <= 7'd0;
      meas_row <= 12'd0;
      meas_slot <= '0;
      meas_last_row <= height == 12'd1;
    end else if (meas_transfer) begin
      meas_column <= meas_column + 7'd1;
      if (meas_last_column) begin
        meas_row <= meas_row + 12'd1;
        meas_last_row <= meas_row + 12'd1 == last_row_index;
        if (meas_slot == SLOT_BITS'(WINDOW_ROWS - 1)) begin
          meas_slot <= '0;
        end else begin
          meas_slot <= meas_slot + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing[1]) begin
      meas_done <= 1'b1;
    end else if (phase == SETUP) begin
      meas_done <= 1'b0;
    end else if (row_released && meas_last_row) begin
      meas_done <= 1'b1;
    end
  end

  // MEASUREMENT READY
  // A row is open to measurements once the source row REACH below it is resolved, and the whole
  // stripe end at once when its last source row is. The ready is registered, so it is worked out
  // for both outcomes of this edge's transfer and chosen by the port valid at the end.
  logic [4:0] available;         // complete window rows not yet fully measured
  logic [4:0] gain;
  logic [4:0] available_stay;
  logic [4:0] available_taken;
  logic [4:0] in_block;          // measurements whose posterior has not left
  logic [4:0] in_block_stay;
  logic [4:0] in_block_taken;
  logic       post_transfer;
  logic       ready_stay;
  logic       ready_taken;

  always_comb begin
    gain = 5'd0;
    if (row_resolved && row_resolved_last) begin
      gain = {2'b0, drain_gain};
    end else if (row_resolved && row_resolved_completes) begin
      gain = 5'd1;
    end
  end

  assign post_transfer = post_tvalid && post_tready;
  assign available_stay = available + gain;
  assign available_taken = meas_last_column ? available_stay - 5'd1 : available_stay;
  assign in_block_stay = in_block - {4'd0, post_transfer};
  assign in_block_taken = in_block + 5'd1 - {4'd0, post_transfer};
  assign ready_stay = (available_stay != 5'd0) && (in_block_stay < 5'(QUEUE_CAPACITY));
  assign ready_taken = (available_taken != 5'd0) && (in_block_taken < 5'(QUEUE_CAPACITY));

  always_ff @(posedge clk) begin
    if (clearing[1]) begin
      available <= 5'd0;
      in_block <= 5'd0;
      idle_count <= 4'd15;
    end else if (meas_transfer) begin
      available <= available_taken;
      in_block <= in_block_taken;
      idle_count <= 4'd0;
    end else begin
      available <= available_stay;
      in_block <= in_block_stay;
      if (!update_idle) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      meas_tready <= 1'b0;
    end else if (meas_transfer) begin
      meas_tready <= !clearing[1] && ready_taken;
    end else begin
      meas_tready <= !clearing[1] && ready_stay;
    end
  end

  // MEASUREMENT REGISTER
  logic measurement_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      measurement_valid <= 1'b0;
    end else begin
      measurement_valid <= meas_transfer;
    end
  end

  // The gate opens on the registered ready alone, so the port valid reaches no gate enable. A beat that
  // is not valid loads junk that measurement_valid marks as such.
  kf_clock_gate u_measurement_gate (
    .clk         (clk),
    .enable      (meas_tready),
    .test_enable (test_enable),
    .gated_clk   (measurement_clk)
  );

  always_ff @(posedge measurement_clk) begin
    measurement_z <= meas_tdata[12:0];
    measurement_confidence <= meas_tdata[16:13];
    measurement_tag <= {meas_first && frame_stripe, meas_first, meas_last_column};
  end

  // UPDATE READ REQUEST
  always_ff @(posedge clk) begin
    update_slot <= meas_slot;
    if (clearing[0]) begin
      update_select <= '1;
      update_column <= clear_address;
    end else begin
      for (int bank = 0; bank < WINDOW_ROWS; bank++) begin
        update_select[bank] <= meas_transfer && (meas_slot == SLOT_BITS'(bank));
      end
      update_column <= meas_column;
    end
  end

  // FRAMING EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_column <= 1'b0;
      event_framing <= 2'b00;
    end else begin
      event_column <= meas_transfer && (meas_tdata[23:17] != meas_column);
      event_framing[1] <= meas_transfer && ((meas_tuser != meas_expected_user) || (meas_tlast != meas_last_column));
      event_framing[0] <= pop && ((state_user != state_expected_user) || (state_last != state_last_column));
    end
  end

endmodule
