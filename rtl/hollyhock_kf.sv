// Top of the Hollyhock-KF disparity-state Kalman tracker.
module hollyhock_kf #(
  parameter int WINDOW_ROWS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] state_tdata,
  input  logic        state_tvalid,
  output logic        state_tready,
  input  logic        state_tlast,
  input  logic [1:0]  state_tuser,
  input  logic [23:0] meas_tdata,
  input  logic        meas_tvalid,
  output logic        meas_tready,
  input  logic        meas_tlast,
  input  logic [1:0]  meas_tuser,
  output logic [63:0] post_tdata,
  output logic        post_tvalid,
  input  logic        post_tready,
  output logic        post_tlast,
  output logic [1:0]  post_tuser,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan ports are joined to the chains after placement.
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [11:0] scan_out
);

  localparam int BANK_GROUPS = (WINDOW_ROWS + 3) / 4;
  localparam int QUEUE_CAPACITY = 17;   // output queue with its head register

  assign scan_out = '0;

  // RESETS
  localparam int LEAF_SCHED = 0;
  localparam int LEAF_SPLAT = 1;
  localparam int LEAF_PREDICT = 2;
  localparam int LEAF_UPDATE = 3;
  localparam int LEAF_COEFF = 4;
  localparam int LEAF_READ = 5;
  localparam int LEAF_BANK = 6;
  localparam int CORE_LEAVES = LEAF_BANK + BANK_GROUPS;

  logic                   core_port_reset;
  logic [CORE_LEAVES-1:0] core_reset;
  logic                   ring_port_reset;
  logic                   ring_reset;

  kf_reset_tree #(
    .LEAVES (CORE_LEAVES)
  ) u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  kf_reset_tree #(
    .LEAVES (1)
  ) u_ring_reset (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  // COEFFICIENTS
  logic [383:0] shadow;
  logic         commit_flag;
  logic         commit_pending;
  logic         acknowledge;
  logic [191:0] snapshot;
  logic         swap;
  logic [255:0] transform;
  logic [11:0]  origin;
  logic [11:0]  stride;
  logic [11:0]  height;
  logic [15:0]  gate;
  logic [11:0]  q11;
  logic [11:0]  q22;
  logic [11:0]  p22_init;
  logic         epoch_current;
  logic         epoch_previous;

  logic         event_stale;
  logic         event_drop_w;
  logic         event_drop_edge;
  logic         event_drop_reach;
  logic         event_collision;
  logic         event_column;
  logic [1:0]   event_framing;
  logic         event_wait;

  logic         update_out_valid;
  logic [63:0]  update_out_state;
  logic [2:0]   update_out_tag;
  logic         update_gate_fail;
  logic         update_restart;
  logic         update_no_match;

  kf_ring_node #(
    .NODE_ID (6'h15)
  ) u_ring_node (
    .clk         (ring_clk),
    .reset       (ring_reset),
    .port_reset  (ring_port_reset),
    .test_enable (test_mode),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .acknowledge (acknowledge),
    .snapshot    (snapshot),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .shadow      (shadow),
    .commit_flag (commit_flag)
  );

  kf_coeff u_coeff (
    .clk              (core_clk),
    .reset            (core_reset[LEAF_COEFF]),
    .port_reset       (core_port_reset),
    .test_enable      (test_mode),
    .shadow           (shadow),
    .commit_flag      (commit_flag),
    .swap             (swap),
    .event_stale      (event_stale),
    .event_drop_w     (event_drop_w),
    .event_drop_edge  (event_drop_edge),
    .event_drop_reach (event_drop_reach),
    .event_collision  (event_collision),
    .event_gate_fail  (update_out_valid && update_gate_fail),
    .event_restart    (update_out_valid && update_restart),
    .event_no_match   (update_out_valid && update_no_match),
    .event_column     (event_column),
    .event_framing    (event_framing),
    .event_wait       (event_wait),
    .commit_pending   (commit_pending),
    .acknowledge      (acknowledge),
    .transform        (transform),
    .origin           (origin),
    .stride           (stride),
    .height           (height),
    .gate             (gate),
    .q11              (q11),
    .q22              (q22),
    .p22_init         (p22_init),
    .epoch_current    (epoch_current),
    .epoch_previous   (epoch_previous),
    .snapshot         (snapshot)
  );

  // STATE PORT
  logic        state_valid;
  logic [1:0]  state_occupancy;
  logic [66:0] state_head;
  logic        state_open;
  logic        state_take;

  kf_skid_buffer #(
    .WIDTH (67)
  ) u_state_skid (
    .clk         (core_clk),
    .reset       (core_port_reset),
    .test_enable (test_mode),
    .enable      (state_open),
    .in_valid    (state_tvalid),
    .in_data     ({state_tuser, state_tlast, state_tdata}),
    .in_ready    (state_tready),
    .occupancy   (state_occupancy),
    .out_valid   (state_valid),
    .out_data    (state_head),
    .out_ready   (state_take)
  );

  // SCHEDULE
  logic                         state_advance;
  logic                         predict_advance;
  logic                         predict_in_valid;
  logic [12:0]                  predict_in_column;
  logic [11:0]                  predict_in_row;
  logic [1:0]                   predict_in_tag;
  logic                         window_clear;
  logic [11:0]                  stripe_origin;
  logic [12:0]                  stripe_rows;
  logic                         row_resolved;
  logic                         row_resolved_completes;
  logic                         row_resolved_last;
  logic                         row_released;
  logic [WINDOW_ROWS-1:0]       update_select;
  logic [6:0]                   update_column;
  logic [$clog2(WINDOW_ROWS)-1:0] update_slot;
  logic                         measurement_valid;
  logic [12:0]                  measurement_z;
  logic [3:0]                   measurement_confidence;
  logic [2:0]                   measurement_tag;

  kf_sched #(
    .WINDOW_ROWS    (WINDOW_ROWS),
    .QUEUE_CAPACITY (QUEUE_CAPACITY)
  ) u_sched (
    .clk                    (core_clk),
    .reset                  (core_reset[LEAF_SCHED]),
    .port_reset             (core_port_reset),
    .test_enable            (test_mode),
    .origin                 (origin),
    .stride                 (stride),
    .height                 (height),
    .commit_pending         (commit_pending),
    .swap                   (swap),
    .state_tvalid           (state_tvalid),
    .state_tuser_frame      (state_tuser[1]),
    .state_tready           (state_tready),
    .state_occupancy        (state_occupancy),
    .state_valid            (state_valid),
    .state_last             (state_head[64]),
    .state_user             (state_head[66:65]),
    .state_open             (state_open),
    .state_take             (state_take),
    .state_advance          (state_advance),
    .predict_valid          (predict_in_valid),
    .predict_column         (predict_in_column),
    .predict_row            (predict_in_row),
    .predict_tag            (predict_in_tag),
    .window_clear           (window_clear),
    .stripe_origin          (stripe_origin),
    .stripe_rows            (stripe_rows),
    .row_resolved           (row_resolved),
    .row_resolved_completes (row_resolved_completes),
    .row_resolved_last      (row_resolved_last),
    .row_released           (row_released),
    .meas_tvalid            (meas_tvalid),
    .meas_tdata             (meas_tdata),
    .meas_tlast             (meas_tlast),
    .meas_tuser             (meas_tuser),
    .meas_tready            (meas_tready),
    .update_select          (update_select),
    .update_column          (update_column),
    .update_slot            (update_slot),
    .measurement_valid      (measurement_valid),
    .measurement_z          (measurement_z),
    .measurement_confidence (measurement_confidence),
    .measurement_tag        (measurement_tag),
    .post_tvalid            (post_tvalid),
    .post_tready            (post_tready),
    .event_column           (event_column),
    .event_framing          (event_framing),
    .event_wait             (event_wait)
  );

  // PREDICTOR
  logic        predict_out_valid;
  logic        predict_out_stale;
  logic        predict_out_w_fault;
  logic [17:0] predict_out_x;
  logic [17:0] predict_out_y;
  logic [62:0] predict_out_entry;
  logic [1:0]  predict_out_tag;

  kf_predict #(
    .TAG_WIDTH (2)
  ) u_predict (
    .clk            (core_clk),
    .reset          (core_reset[LEAF_PREDICT]),
    .test_enable    (test_mode),
    .advance        (predict_advance),
    .in_valid       (predict_in_valid),
    .in_state       (state_head[63:0]),
    .in_column      (predict_in_column),
    .in_row         (predict_in_row),
    .in_tag         (predict_in_tag),
    .transform      (transform),
    .q11            (q11),
    .q22            (q22),
    .epoch_previous (epoch_previous),
    .out_valid      (predict_out_valid),
    .out_stale      (predict_out_stale),
    .out_w_fault    (predict_out_w_fault),
    .out_x          (predict_out_x),
    .out_y          (predict_out_y),
    .out_entry      (predict_out_entry),
    .out_tag        (predict_out_tag)
  );

  // RESOLVER
  logic [WINDOW_ROWS-1:0]       bank_select;
  logic [6:0]                   bank_column;
  logic [62:0]                  candidate_entry;
  logic [BANK_GROUPS-1:0][12:0] candidate_disparity;
  logic [WINDOW_ROWS-1:0]       bank_collision;
  logic [WINDOW_ROWS-1:0][63:0] bank_entry;

  kf_splat #(
    .WINDOW_ROWS (WINDOW_ROWS),
    .COPIES      (BANK_GROUPS)
  ) u_splat (
    .clk                    (core_clk),
    .reset                  (core_reset[LEAF_SPLAT]),
    .test_enable            (test_mode),
    .clear                  (window_clear),
    .origin                 (stripe_origin),
    .rows                   (stripe_rows),
    .predict_advance        (predict_advance),
    .state_advance          (state_advance),
    .predict_valid          (predict_out_valid),
    .predict_stale          (predict_out_stale),
    .predict_w_fault        (predict_out_w_fault),
    .predict_x              (predict_out_x),
    .predict_y              (predict_out_y),
    .predict_entry          (predict_out_entry),
    .predict_tag            (predict_out_tag),
    .bank_select            (bank_select),
    .bank_column            (bank_column),
    .candidate_entry        (candidate_entry),
    .candidate_disparity    (candidate_disparity),
    .bank_collision         (bank_collision),
    .row_released           (row_released),
    .row_resolved           (row_resolved),
    .row_resolved_completes (row_resolved_completes),
    .row_resolved_last      (row_resolved_last),
    .event_stale            (event_stale),
    .event_drop_w           (event_drop_w),
    .event_drop_edge        (event_drop_edge),
    .event_drop_reach       (event_drop_reach),
    .event_collision        (event_collision)
  );

  // WINDOW
  for (genvar bank = 0; bank < WINDOW_ROWS; bank++) begin : g_bank
    kf_window_bank u_bank (
      .clk                 (core_clk),
      .reset               (core_reset[LEAF_BANK + bank / 4]),
      .test_enable         (test_mode),
      .splat_read          (bank_select[bank]),
      .splat_column        (bank_column),
      .candidate_entry     (candidate_entry),
      .candidate_disparity (candidate_disparity[bank / 4]),
      .update_read         (update_select[bank]),
      .update_column       (update_column),
      .read_entry          (bank_entry[bank]),
      .collision           (bank_collision[bank])
    );
  end

  // UPDATE
  logic        update_in_valid;
  logic [63:0] update_in_entry;
  logic [12:0] update_in_z;
  logic [3:0]  update_in_confidence;
  logic [2:0]  update_in_tag;

  kf_read_select #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_read_select (
    .clk                    (core_clk),
    .reset                  (core_reset[LEAF_READ]),
    .test_enable            (test_mode),
    .measurement_valid      (measurement_valid),
    .measurement_z          (measurement_z),
    .measurement_confidence (measurement_confidence),
    .measurement_tag        (measurement_tag),
    .read_slot              (update_slot),
    .bank_entry             (bank_entry),
    .update_valid           (update_in_valid),
    .update_entry           (update_in_entry),
    .update_z               (update_in_z),
    .update_confidence      (update_in_confidence),
    .update_tag             (update_in_tag)
  );

  kf_update #(
    .TAG_WIDTH (3)
  ) u_update (
    .clk           (core_clk),
    .reset         (core_reset[LEAF_UPDATE]),
    .test_enable   (test_mode),
    .in_valid      (update_in_valid),
    .in_entry      (update_in_entry),
    .in_z          (update_in_z),
    .in_confidence (update_in_confidence),
    .in_tag        (update_in_tag),
    .gate          (gate),
    .p22_init      (p22_init),
    .epoch_current (epoch_current),
    .out_valid     (update_out_valid),
    .out_state     (update_out_state),
    .out_tag       (update_out_tag),
    .out_gate_fail (update_gate_fail),
    .out_restart   (update_restart),
    .out_no_match  (update_no_match)
  );

  // POSTERIOR PORT
  kf_output_queue #(
    .WIDTH (67)
  ) u_output_queue (
    .clk         (core_clk),
    .reset       (core_port_reset),
    .test_enable (test_mode),
    .in_valid    (update_out_valid),
    .in_data     ({update_out_tag, update_out_state}),
    .out_valid   (post_tvalid),
    .out_data    ({post_tuser, post_tlast, post_tdata}),
    .out_ready   (post_tready)
  );

endmodule
