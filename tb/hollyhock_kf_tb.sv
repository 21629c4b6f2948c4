`timescale 1ns/1ps

module hollyhock_kf_tb;

  // LIMITS
  localparam int CASE_DEPTH        = 131072;
  localparam int FRAME_LIMIT       = 64;
  localparam int STRIPE_LIMIT      = 2048;
  localparam int ERROR_PRINT_LIMIT = 12;
  localparam int ERROR_STOP_LIMIT  = 200;
  localparam int WATCHDOG_CYCLES   = 60000;      // core cycles without any stream transfer
  localparam real RUN_LIMIT_NS     = 2.0e6;
  localparam int LATENCY_LIMIT     = 16;
  localparam int LATENCY_SPECIFIED = 15;

  // RING PROTOCOL
  localparam logic [5:0]  NODE_ID       = 6'h15;
  localparam logic [15:0] ID_VALUE      = 16'h4B46;
  localparam logic [15:0] REVISION_VALUE = 16'h0010;   // base layer B, metal 0
  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_REVISION = 8'h02;
  localparam logic [7:0]  ADDRESS_SHADOW  = 8'h10;
  localparam logic [7:0]  ADDRESS_Q22     = 8'h25;
  localparam logic [7:0]  ADDRESS_ORIGIN  = 8'h20;
  localparam logic [7:0]  ADDRESS_COUNTER = 8'h30;
  localparam int RING_DELAY  = 2;         // ring_clk edges from sampling a word to sampling it forwarded
  localparam int ROLE_IDLE   = 0;
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_DATA   = 2;

  // A data word that reads as a shadow write header if it were taken for one.
  localparam logic [15:0] HEADER_LOOKALIKE = {1'b1, 1'b0, 6'h15, 8'h20};

  // RANDOM STREAMS
  localparam int STREAM_STATE = 0;
  localparam int STREAM_MEAS  = 1;
  localparam int STREAM_POST  = 2;
  localparam int STREAM_RING  = 3;
  localparam int STREAM_PLAN  = 4;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] state_tdata = '0;
  logic        state_tvalid = 1'b0;
  logic        state_tready;
  logic        state_tlast = 1'b0;
  logic [1:0]  state_tuser = '0;
  logic [23:0] meas_tdata = '0;
  logic        meas_tvalid = 1'b0;
  logic        meas_tready;
  logic        meas_tlast = 1'b0;
  logic [1:0]  meas_tuser = '0;
  logic [63:0] post_tdata;
  logic        post_tvalid;
  logic        post_tready = 1'b1;
  logic        post_tlast;
  logic [1:0]  post_tuser;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  hollyhock_kf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .state_tdata    (state_tdata),
    .state_tvalid   (state_tvalid),
    .state_tready   (state_tready),
    .state_tlast    (state_tlast),
    .state_tuser    (state_tuser),
    .meas_tdata     (meas_tdata),
    .meas_tvalid    (meas_tvalid),
    .meas_tready    (meas_tready),
    .meas_tlast     (meas_tlast),
    .meas_tuser     (meas_tuser),
    .post_tdata     (post_tdata),
    .post_tvalid    (post_tvalid),
    .post_tready    (post_tready),
    .post_tlast     (post_tlast),
    .post_tuser     (post_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  string case_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  real   core_period_ns = 0.889;
  real   nominal_period_ns = 0.889;
  bit    gaps_on = 1'b0;            // random valid gaps on the input streams
  bit    pressure_on = 1'b0;        // random posterior back-pressure
  bit    drain_mode = 1'b0;         // next stripe's state only after this stripe's measurements
  bit    garbage_bits = 1'b0;       // unused register bits set on writes
  bit    figures_on = 1'b0;

  // CASE
  logic [31:0] meta_memory    [0:2];
  logic [15:0] coeff_memory   [0:FRAME_LIMIT*24-1];
  logic [15:0] counter_memory [0:FRAME_LIMIT*12-1];
  logic [66:0] state_memory   [0:CASE_DEPTH-1];
  logic [26:0] meas_memory    [0:CASE_DEPTH-1];
  logic [66:0] post_memory    [0:CASE_DEPTH-1];
  int frame_count = 0;
  int beat_count = 0;
  int stripe_count = 0;
  int frame_first  [0:FRAME_LIMIT];
  int stripe_first [0:STRIPE_LIMIT];
  logic [1:0] beat_kind [0:CASE_DEPTH-1];     // 3 frame start, 1 stripe start, 0 other
  int beat_frame [0:CASE_DEPTH-1];

  // RESULTS
  int error_count = 0;
  int mismatch_count = 0;
  int posteriors_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_cells = 0;
  int counter_reads = 0;
  int ring_messages = 0;
  int core_resets = 0;
  int ring_resets = 0;
  bit run_finished = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_STOP_LIMIT)
      finish_run("too many errors");
  endfunction

  function automatic void finish_run(input string reason);
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("SUMMARY test=%s case=%s seed=%0d posteriors=%0d mismatches=%0d counter_reads=%0d ring_messages=%0d core_resets=%0d ring_resets=%0d errors=%0d",
             test_name, case_name, seed, posteriors_checked, mismatch_count, counter_reads,
             ring_messages, core_resets, ring_resets, error_count);
    if (error_count == 0 && reason == "")
      $display("BENCH PASS");
    else if (reason != "")
      $display("BENCH FAIL: %s (%0d errors)", reason, error_count);
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state [0:4];

  function automatic int unsigned draw(input int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int draw_range(input int stream, input int low, input int high);
    return low + int'(draw(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int per_mille);
    return (draw(stream) % 1000) < unsigned'(per_mille);
  endfunction

  // CLOCKS
  initial begin : core_clock
    real high_ns;
    if ($value$plusargs("period_ns=%f", nominal_period_ns))
      core_period_ns = nominal_period_ns;
    forever begin
      high_ns = $floor(core_period_ns * 500.0) / 1000.0;
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The ring clock's offset follows the seed, so each seed meets the core clock at other phases.
  initial begin : ring_clock
    int phase_seed;
    real phase_ns;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase_ns = 1.013 + real'((unsigned'(phase_seed) * 7919 + 3) % 7901) / 1000.0;
    #(phase_ns);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  initial begin : run_limit
    #(RUN_LIMIT_NS);
    fail("watchdog: simulated time limit reached");
    finish_run("watchdog");
  end

  // FORMATTING
  function automatic string state_text(input logic [66:0] beat);
    return $sformatf("tuser=%0d tlast=%0d d=%0d v=%0d p11=%0d p12=%0d p22=%0d age=%0d epoch=%0d",
                     beat[66:65], beat[64], beat[12:0], $signed(beat[24:13]), beat[36:25],
                     $signed(beat[48:37]), beat[60:49], beat[62:61], beat[63]);
  endfunction

  function automatic string place_text(input int index);
    int stripe;
    stripe = 0;
    while (stripe + 1 < stripe_count && stripe_first[stripe + 1] <= index)
      stripe++;
    return $sformatf("frame %0d stripe %0d row %0d column %0d", beat_frame[index], stripe,
                     (index - stripe_first[stripe]) / 128, index % 128);
  endfunction

  // CORE SIDE STATE
  int core_cycle = 0;
  int core_low_edges = 0;           // edges since core_rst_n fell, while low
  int core_high_edges = 0;          // edges since core_rst_n rose
  bit judging = 1'b0;               // outputs are judged once the power-up reset has acted
  int last_progress = 0;
  int state_index = 0;              // beats transferred since the last restart
  int meas_index = 0;
  int post_index = 0;
  int meas_edge [0:CASE_DEPTH-1];
  int frame_permit = 0;             // frame starts the state source may present
  int frames_commit_driven = 0;     // commits on the ring since the last restart, as frames
  int restart_commits = 0;          // commits that survive the next core reset
  int state_gap = 0;
  int meas_gap = 0;
  int post_stall = 0;
  bit hold_pending = 1'b0;
  logic [66:0] hold_value = '0;
  int stripe_seen = 0;
  int stripe_first_edge [0:STRIPE_LIMIT];
  int stripe_last_edge  [0:STRIPE_LIMIT];
  int stripe_beats      [0:STRIPE_LIMIT];
  int first_release_edge = 0;
  int last_post_edge = 0;
  int core_restarts = 0;
  int core_fall_edge = -1;          // edge after which core_rst_n last fell
  int frame_start_edge = -1;        // edge at which the last frame start transferred
  bit frame_start_first = 1'b0;     // that frame start was the first beat after a core reset
  int restart_permit = 1;           // frame_permit given at a restart

  function automatic bit state_may_present(input int index);
    if (index >= beat_count)
      return 1'b0;
    if (beat_kind[index] == 2'd3 && beat_frame[index] >= frame_permit)
      return 1'b0;
    if (drain_mode && beat_kind[index] != 2'd0 && index > 0 && meas_index < index)
      return 1'b0;
    if (state_gap > 0) begin
      state_gap--;
      return 1'b0;
    end
    if (gaps_on && chance(STREAM_STATE, 120)) begin
      state_gap = chance(STREAM_STATE, 40) ? draw_range(STREAM_STATE, 20, 150)
                                           : draw_range(STREAM_STATE, 0, 5);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Long gaps near a row's end, while far-moving candidates are in flight
  function automatic bit meas_may_present(input int index);
    if (index >= beat_count)
      return 1'b0;
    if (meas_gap > 0) begin
      meas_gap--;
      return 1'b0;
    end
    if (gaps_on && index % 128 >= 96 && chance(STREAM_MEAS, 25)) begin
      meas_gap = draw_range(STREAM_MEAS, 40, 260);
      return 1'b0;
    end
    if (gaps_on && chance(STREAM_MEAS, 120)) begin
      meas_gap = draw_range(STREAM_MEAS, 0, 5);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic post_ready_next();
    if (!pressure_on || !core_rst_n)
      return 1'b1;
    if (post_stall > 0) begin
      post_stall--;
      return 1'b0;
    end
    if (chance(STREAM_POST, 4)) begin
      post_stall = draw_range(STREAM_POST, 20, 220);
      return 1'b0;
    end
    return !chance(STREAM_POST, 300);
  endfunction

  function automatic void check_posterior();
    logic [66:0] observed;
    logic [66:0] expected;
    int latency;
    int stripe;
    observed = {post_tuser, post_tlast, post_tdata};
    if (post_index >= beat_count) begin
      fail($sformatf("posterior %0d beyond the case's %0d beats: %s", post_index, beat_count,
                     state_text(observed)));
      return;
    end
    expected = post_memory[post_index];
    posteriors_checked++;
    if (observed !== expected) begin
      mismatch_count++;
      if (mismatch_count <= 8)
        $display("MISMATCH posterior %0d (%s)\n  got      %s\n  expected %s", post_index,
                 place_text(post_index), state_text(observed), state_text(expected));
    end
    if (beat_frame[post_index] >= frames_commit_driven)
      fail($sformatf("posterior %0d of frame %0d left before that frame's commit", post_index,
                     beat_frame[post_index]));
    if (post_index < meas_index) begin
      latency = core_cycle - meas_edge[post_index];
      if (!pressure_on) begin
        latency_cells++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (beat_kind[post_index] != 2'd0) begin
      stripe = stripe_seen;
      if (stripe < STRIPE_LIMIT) begin
        stripe_first_edge[stripe] = core_cycle;
        stripe_beats[stripe] = 0;
      end
      stripe_seen++;
    end
    stripe = stripe_seen - 1;
    if (stripe >= 0 && stripe < STRIPE_LIMIT) begin
      stripe_last_edge[stripe] = core_cycle;
      stripe_beats[stripe]++;
    end
    last_post_edge = core_cycle;
  endfunction

  // A source presents its next beat when its port is empty or the beat on it is taken.
`define STREAM_SOURCE(NAME) \
    if (restart || !(NAME``_tvalid && !NAME``_fire)) begin \
      if (NAME``_may_present(NAME``_index)) begin \
        NAME``_tvalid <= 1'b1; \
        {NAME``_tuser, NAME``_tlast, NAME``_tdata} <= NAME``_memory[NAME``_index]; \
      end else begin \
        NAME``_tvalid <= 1'b0; \
      end \
    end

  // CORE SIDE
  // Inputs are driven with nonblocking assignments at the rising edge, and every
  // output is read as it stood before the edge.
  always @(posedge core_clk) begin : core_side
    logic state_fire;
    logic meas_fire;
    logic post_fire;
    logic restart;
    logic [66:0] observed;

    core_cycle = core_cycle + 1;
    state_fire = state_tvalid && state_tready;
    meas_fire = meas_tvalid && meas_tready;
    post_fire = post_tvalid && post_tready;
    observed = {post_tuser, post_tlast, post_tdata};

    // RESET EDGES
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
    end
    if (core_low_edges == 1)
      core_fall_edge = core_cycle - 1;
    restart = !core_rst_n && core_low_edges == 5;
    if (restart)
      judging = 1'b1;

    // PORTS CLOSED AND OPENING
    if (judging && core_low_edges >= 5 && (state_fire || meas_fire || post_fire))
      fail($sformatf("transfer (state %0d meas %0d post %0d) at core_clk edge %0d after core_rst_n fell",
                     state_fire, meas_fire, post_fire, core_low_edges));
    if (judging && core_rst_n && core_high_edges <= 128 && (state_tready || meas_tready))
      fail($sformatf("ready (state %0d meas %0d) at core_clk edge %0d after core_rst_n rose, before the window clear",
                     state_tready, meas_tready, core_high_edges));

    // POSTERIOR PORT RULES
    if (judging && core_rst_n) begin
      if (post_tvalid && meas_index <= post_index)
        fail($sformatf("post_tvalid with no measurement outstanding (%0d measurements, %0d posteriors)",
                       meas_index, post_index));
      if (hold_pending && (!post_tvalid || observed !== hold_value))
        fail($sformatf("posterior %0d changed while post_tready was low", post_index));
    end
    hold_pending = judging && core_rst_n && post_tvalid && !post_tready;
    hold_value = observed;

    // TRANSFERS
    if (judging && core_low_edges < 5) begin
      if (state_fire) begin
        if (state_index >= beat_count) begin
          fail("state beat transferred beyond the case");
        end else begin
          if (beat_kind[state_index] == 2'd3 && frames_commit_driven <= beat_frame[state_index])
            fail($sformatf("frame %0d started at the state port before its commit",
                           beat_frame[state_index]));
          if (beat_kind[state_index] == 2'd3) begin
            frame_start_edge = core_cycle;
            frame_start_first = state_index == 0;
          end
          state_index++;
        end
      end
      if (meas_fire) begin
        meas_edge[meas_index] = core_cycle;
        meas_index++;
      end
      if (post_fire) begin
        check_posterior();
        post_index++;
      end
    end
    if (state_fire || meas_fire || post_fire || !core_rst_n || !judging)
      last_progress = core_cycle;
    if (core_cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no stream transfer for %0d core cycles (state %0d/%0d meas %0d post %0d, tvalid %0d%0d tready %0d%0d post_tvalid %0d)",
                     WATCHDOG_CYCLES, state_index, beat_count, meas_index, post_index, state_tvalid,
                     meas_tvalid, state_tready, meas_tready, post_tvalid));
      finish_run("watchdog");
    end

    // RESTART
    // The first beats are presented while the ports are closed, so they stand at the
    // ports in the first cycle after the release.
    if (restart) begin
      frames_commit_driven = restart_commits;
      frame_permit = restart_permit;
      core_restarts++;
      state_index = 0;
      meas_index = 0;
      post_index = 0;
      state_gap = 0;
      meas_gap = 0;
      post_stall = 0;
      hold_pending = 1'b0;
      stripe_seen = 0;
    end

    // SOURCES
    `STREAM_SOURCE(state)
    `STREAM_SOURCE(meas)

    // POSTERIOR SINK
    post_tready <= post_ready_next();
  end

`undef STREAM_SOURCE

  // RING SIDE MONITOR
  int  ring_low_edges = 0;

  // ring_out_valid as sampled at the 4th edge after the fall and later
  always @(posedge ring_clk) begin : ring_side
    if (!ring_rst_n)
      ring_low_edges = ring_low_edges + 1;
    else
      ring_low_edges = 0;
    if (ring_low_edges >= 4 && ring_out_valid)
      fail($sformatf("ring_out_valid high at ring_clk edge %0d after ring_rst_n fell", ring_low_edges));
  end

  // RING INITIATOR
  // Words are driven and replies sampled at the falling edge of ring_clk. A word driven
  // at one falling edge is taken at the next rising edge and must stand on ring_out
  // after the rising edge that follows.
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    logic        header_seen;
    logic [15:0] header_out;
    logic        data_seen;
    logic [15:0] data_out;
  } ring_reply_t;

  int          ring_roles [0:RING_DELAY-1];   // roles of the words still in the node
  bit          ring_strict = 1'b0;
  int          ring_steps = 0;
  ring_reply_t ring_flight [$];             // messages sent, replies not complete
  int          ring_headers_back = 0;       // of those, headers already forwarded
  ring_reply_t ring_replies [$];

  function automatic void ring_collect();
    case (ring_roles[RING_DELAY-1])
      ROLE_HEADER: begin
        if (ring_headers_back < ring_flight.size()) begin
          ring_flight[ring_headers_back].header_seen = ring_out_valid;
          ring_flight[ring_headers_back].header_out = ring_out_data;
          ring_headers_back++;
        end
      end
      ROLE_DATA: begin
        if (ring_headers_back > 0) begin
          ring_flight[0].data_seen = ring_out_valid;
          ring_flight[0].data_out = ring_out_data;
          ring_replies.push_back(ring_flight.pop_front());
          ring_headers_back--;
        end
      end
      default: begin
        if (ring_strict && ring_out_valid)
          fail($sformatf("ring_out_valid high (data %h) in the cycle of an idle input word",
                         ring_out_data));
      end
    endcase
  endfunction

  // RING ENGINE
  int          request_kind = 0;      // 0 none, 1 step, 2 message
  logic        request_valid = 1'b0;
  logic [15:0] request_word = '0;
  logic [15:0] request_data = '0;
  int          request_role = ROLE_IDLE;
  int          request_gap = 0;
  int          request_mark = -1;
  event        commit_driven;

  task automatic engine_step(input logic valid, input logic [15:0] word, input int role);
    @(negedge ring_clk);
    ring_collect();
    ring_steps++;
    ring_in_valid = valid;
    ring_in_data = valid ? word : 16'(draw(STREAM_RING));
    for (int stage = RING_DELAY - 1; stage > 0; stage--)
      ring_roles[stage] = ring_roles[stage - 1];
    ring_roles[0] = role;
    if (role == ROLE_HEADER)
      ring_flight.push_back('{header: word, data: 16'h0, header_seen: 1'b0, header_out: 16'h0,
                              data_seen: 1'b0, data_out: 16'h0});
    if (role == ROLE_DATA && ring_flight.size() > 0)
      ring_flight[ring_flight.size() - 1].data = word;
  endtask

  // The commit mark is raised as the data word is driven, so it is never later than
  // the edge at which the block can first see the commit.
  initial begin : ring_engine
    forever begin
      wait (request_kind != 0);
      if (request_kind == 1) begin
        engine_step(request_valid, request_word, request_role);
      end else begin
        engine_step(1'b1, request_word, ROLE_HEADER);
        for (int gap = 0; gap < request_gap; gap++)
          engine_step(1'b0, 16'h0, ROLE_IDLE);
        engine_step(1'b1, request_data, ROLE_DATA);
        if (request_mark >= 0) begin
          frames_commit_driven = request_mark;
          -> commit_driven;
        end
        ring_messages++;
      end
      request_kind = 0;
    end
  end

  task automatic ring_step(input logic valid, input logic [15:0] word, input int role);
    request_valid = valid;
    request_word = word;
    request_role = role;
    request_kind = 1;
    wait (request_kind == 0);
  endtask

  task automatic ring_idle(input int steps);
    repeat (steps)
      ring_step(1'b0, 16'h0, ROLE_IDLE);
  endtask

  function automatic logic [15:0] ring_header(input logic write, input logic [5:0] node,
                                              input logic [7:0] address);
    return {write, 1'b0, node, address};
  endfunction

  task automatic ring_send_words(input logic [15:0] header, input logic [15:0] data, input int gap,
                                 input int commit_mark);
    request_word = header;
    request_data = data;
    request_gap = gap;
    request_mark = commit_mark;
    request_kind = 2;
    wait (request_kind == 0);
  endtask

  task automatic ring_send(input logic write, input logic [5:0] node, input logic [7:0] address,
                           input logic [15:0] data, input int gap, input int commit_mark);
    ring_send_words(ring_header(write, node, address), data, gap, commit_mark);
  endtask

  task automatic ring_receive(output ring_reply_t reply);
    while (ring_replies.size() == 0)
      ring_step(1'b0, 16'h0, ROLE_IDLE);
    reply = ring_replies.pop_front();
  endtask

  // Words cut by a reset
  function automatic void ring_forget();
    ring_flight.delete();
    ring_headers_back = 0;
    ring_replies.delete();
    for (int stage = 0; stage < RING_DELAY; stage++)
      ring_roles[stage] = ROLE_IDLE;
  endfunction

  function automatic bit address_mapped(input logic [7:0] address);
    return address == ADDRESS_ID || address == ADDRESS_CONTROL || address == ADDRESS_REVISION ||
           (address >= 8'h10 && address <= 8'h27) || (address >= 8'h30 && address <= 8'h3B);
  endfunction

  function automatic logic [15:0] shadow_mask(input int index);
    case (index)
      16, 17, 18, 20, 21, 22: return 16'h0FFF;
      23: return 16'h0003;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic int random_gap();
    int pick;
    pick = draw_range(STREAM_RING, 0, 9);
    return pick < 6 ? 0 : pick - 5;
  endfunction

  function automatic string reply_text(input ring_reply_t reply);
    string header_text;
    string data_text;
    header_text = reply.header_seen ? $sformatf("%h", reply.header_out) : "none";
    data_text = reply.data_seen ? $sformatf("%h", reply.data_out) : "none";
    return $sformatf("sent %h %h, forwarded %s %s", reply.header, reply.data, header_text, data_text);
  endfunction

  // Forwarded unchanged but for done and read data
  function automatic void check_reply(input ring_reply_t reply, input logic expect_done,
                                      input string what);
    logic [15:0] expected_header;
    expected_header = reply.header | (expect_done ? 16'h4000 : 16'h0000);
    if (!reply.header_seen || !reply.data_seen)
      fail($sformatf("%s: message not forwarded in its ring_clk cycle (%s)", what, reply_text(reply)));
    else if (reply.header_out !== expected_header)
      fail($sformatf("%s: header forwarded as %h, expected %h (done %0d)", what, reply.header_out,
                     expected_header, expect_done));
    else if (!(expect_done && !reply.header[15]) && reply.data_out !== reply.data)
      fail($sformatf("%s: data word forwarded as %h, expected it unchanged (%h)", what,
                     reply.data_out, reply.data));
  endfunction

  // Ring operations that many places call run in a process of their own and take
  // requests. Verilator inlines every task call, and this keeps its output small.
  int          access_request = 0;
  logic        access_write = 1'b0;
  logic [5:0]  access_node = '0;
  logic [7:0]  access_address = '0;
  logic [15:0] access_data = '0;
  logic        access_done = 1'b0;
  string       access_what = "";
  ring_reply_t access_reply;

  initial begin : access_server
    forever begin
      wait (access_request != 0);
      ring_send(access_write, access_node, access_address, access_data, random_gap(), -1);
      ring_receive(access_reply);
      check_reply(access_reply, access_done, access_what);
      access_request = 0;
    end
  end

  task automatic ring_access(input logic write, input logic [5:0] node, input logic [7:0] address,
                             input logic [15:0] data, input logic expect_done, input string what,
                             output ring_reply_t reply);
    access_write = write;
    access_node = node;
    access_address = address;
    access_data = data;
    access_done = expect_done;
    access_what = what;
    access_request = 1;
    wait (access_request == 0);
    reply = access_reply;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_reply_t reply;
    ring_access(1'b0, NODE_ID, address, 16'(draw(STREAM_RING)), address_mapped(address),
                $sformatf("read of %h", address), reply);
    value = reply.data_out;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value,
                            input logic expect_done);
    ring_reply_t reply;
    ring_access(1'b1, NODE_ID, address, value, expect_done,
                $sformatf("write of %h to %h", value, address), reply);
  endtask

  // REGISTER KNOWLEDGE
  // Loop bounds that call tasks are variables, which keeps Verilator from unrolling them.
  int          shadow_registers = 24;
  int          counter_registers = 12;
  int          shadow_checks = 2;
  int          core_iterations = 14;
  int          frame_start_iterations = 12;
  int          both_iterations = 6;
  logic [15:0] shadow_value [0:23];
  bit          shadow_known = 1'b0;
  int          shadow_frame = -1;
  logic [15:0] counter_copy [0:11];
  bit          counter_copy_known = 1'b0;
  bit          counters_stable = 1'b0;
  bit          commit_outstanding = 1'b0;
  bit          control_settled = 1'b0;
  int          commit_step = 0;
  int          extra_wait [0:FRAME_LIMIT-1];

  task automatic check_id();
    logic [15:0] value;
    ring_read(ADDRESS_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %h, expected %h", value, ID_VALUE));
  endtask

  // A refused write first, so the read also shows that it changed nothing
  task automatic check_revision();
    logic [15:0] value;
    ring_write(ADDRESS_REVISION, 16'(draw(STREAM_RING)), 1'b0);
    ring_read(ADDRESS_REVISION, value);
    if (value !== REVISION_VALUE)
      fail($sformatf("REVISION read %h, expected %h", value, REVISION_VALUE));
  endtask

  task automatic read_control(output logic [15:0] value);
    ring_read(ADDRESS_CONTROL, value);
    if (value[15:2] !== 14'h0)
      fail($sformatf("CONTROL read %h, unused bits not 0", value));
  endtask

  task automatic check_shadow(input int index);
    logic [15:0] value;
    ring_read(ADDRESS_SHADOW + 8'(index), value);
    if (shadow_known && value !== shadow_value[index])
      fail($sformatf("shadow register %h read %h, expected %h", ADDRESS_SHADOW + 8'(index), value,
                     shadow_value[index]));
  endtask

  task automatic load_shadow_body(input int frame);
    logic [15:0] value;
    logic [15:0] word;
    for (int index = 0; index < shadow_registers; index++) begin
      value = coeff_memory[frame * 24 + index] & shadow_mask(index);
      word = value;
      if (garbage_bits)
        word = value | (16'(draw(STREAM_RING)) & ~shadow_mask(index));
      ring_write(ADDRESS_SHADOW + 8'(index), word, 1'b1);
      shadow_value[index] = value;
    end
    shadow_known = 1'b1;
    shadow_frame = frame;
    for (int check = 0; check < shadow_checks; check++)
      check_shadow(draw_range(STREAM_RING, 0, 23));
  endtask

  task automatic settle_control_body();
    logic [15:0] value;
    read_control(value);
    while (value[1:0] != 2'b00) begin
      ring_idle(draw_range(STREAM_RING, 0, 3));
      read_control(value);
    end
    control_settled = 1'b1;
  endtask

  task automatic commit_frame_body(input int frame);
    ring_reply_t reply;
    logic [15:0] word;
    settle_control();
    word = garbage_bits ? (16'(draw(STREAM_RING)) | 16'h0001) : 16'h0001;
    ring_send(1'b1, NODE_ID, ADDRESS_CONTROL, word, random_gap(), frame + 1);
    ring_receive(reply);
    check_reply(reply, 1'b1, $sformatf("commit of frame %0d", frame));
    commit_outstanding = 1'b1;
    control_settled = 1'b0;
    counters_stable = 1'b0;
    commit_step = ring_steps;
  endtask

  // Refusals while a commit is pending
  task automatic check_pending_refusals_body();
    int index;
    logic [15:0] value;
    index = draw_range(STREAM_RING, 0, 23);
    value = ~shadow_value[index] & shadow_mask(index);
    ring_write(ADDRESS_SHADOW + 8'(index), value, 1'b0);
    check_shadow(index);
    ring_write(ADDRESS_CONTROL, 16'h0001, 1'b0);
    read_control(value);
    if (value !== 16'h0001)
      fail($sformatf("CONTROL read %h while a commit is pending and not yet taken, expected 0001", value));
  endtask

  task automatic check_counters_body(input int frame, input bit allow_previous);
    logic [15:0] value [0:11];
    logic [15:0] expected [0:11];
    bit match_expected;
    bit match_previous;
    string names [0:11];
    names = '{"STALE", "DROP_W", "DROP_EDGE", "DROP_REACH", "COLLISION", "GATE_FAIL", "RESTART",
              "NO_MATCH", "COLUMN", "FRAMING", "WAIT", "FRAMES"};
    match_expected = 1'b1;
    match_previous = counter_copy_known;
    for (int index = 0; index < counter_registers; index++) begin
      ring_read(ADDRESS_COUNTER + 8'(index), value[index]);
      expected[index] = counter_memory[frame * 12 + index];
      if (index == 10)
        expected[index] = expected[index] + 16'(extra_wait[frame]);
      if (value[index] !== expected[index])
        match_expected = 1'b0;
      if (value[index] !== counter_copy[index])
        match_previous = 1'b0;
    end
    counter_reads++;
    if (!match_expected && !(allow_previous && match_previous)) begin
      for (int index = 0; index < 12; index++)
        if (value[index] !== expected[index])
          fail($sformatf("counter %s (%h) read %0d after frame %0d's acknowledge, expected %0d",
                         names[index], ADDRESS_COUNTER + 8'(index), value[index], frame,
                         expected[index]));
    end
    for (int index = 0; index < 12; index++)
      counter_copy[index] = value[index];
    counter_copy_known = 1'b1;
    counters_stable = 1'b1;
  endtask

  // Swap acknowledge and counter snapshot
  task automatic await_ack_body(input int frame, input bit allow_previous);
    logic [15:0] value;
    read_control(value);
    while (value[0]) begin
      if (chance(STREAM_RING, 300))
        ring_noise();
      else
        ring_idle(draw_range(STREAM_RING, 0, 4));
      read_control(value);
    end
    commit_outstanding = 1'b0;
    check_counters(frame, allow_previous);
  endtask

  task automatic wait_core_cycles(input int cycles);
    int target;
    target = core_cycle + cycles;
    while (core_cycle < target)
      ring_step(1'b0, 16'h0, ROLE_IDLE);
  endtask

  task automatic idle_or_noise();
    if (chance(STREAM_RING, 250))
      ring_noise();
    else
      ring_idle(draw_range(STREAM_RING, 1, 6));
  endtask

  // RING NOISE
  task automatic ring_noise_body();
    ring_reply_t reply;
    logic [15:0] value;
    logic [7:0] address;
    logic [5:0] node;
    int kind;
    int count;
    kind = draw_range(STREAM_RING, 0, 9);
    case (kind)
      0: check_id();
      1, 2: begin
        address = 8'(draw_range(STREAM_RING, 0, 255));
        while (address_mapped(address))
          address = address + 8'd7;
        ring_access(kind == 2, NODE_ID, address, 16'(draw(STREAM_RING)), 1'b0,
                    $sformatf("access to unmapped %h", address), reply);
      end
      3: begin
        address = chance(STREAM_RING, 500) ? ADDRESS_ID : ADDRESS_COUNTER + 8'(draw_range(STREAM_RING, 0, 11));
        ring_write(address, 16'(draw(STREAM_RING)), 1'b0);
      end
      4: begin
        node = 6'(draw(STREAM_RING));
        if (node == NODE_ID)
          node = node + 6'd1;
        ring_send_words(ring_header(chance(STREAM_RING, 500), node, 8'(draw(STREAM_RING))) |
                        (chance(STREAM_RING, 300) ? 16'h4000 : 16'h0000),
                        16'(draw(STREAM_RING)), random_gap(), -1);
        ring_receive(reply);
        check_reply(reply, 1'b0, $sformatf("message for node %h", node));
      end
      5: if (shadow_known) check_shadow(draw_range(STREAM_RING, 0, 23));
      6: begin
        address = 8'(draw_range(STREAM_RING, 0, 11));
        ring_read(ADDRESS_COUNTER + address, value);
        if (counters_stable && !commit_outstanding && value !== counter_copy[address])
          fail($sformatf("counter %h read %h, expected the copy %h", ADDRESS_COUNTER + address,
                         value, counter_copy[address]));
      end
      7: begin
        read_control(value);
        if (!commit_outstanding && control_settled && value !== 16'h0)
          fail($sformatf("CONTROL read %h with no commit outstanding", value));
      end
      8: begin
        // Back to back
        count = draw_range(STREAM_RING, 2, 3);
        for (int message = 0; message < count; message++) begin
          node = chance(STREAM_RING, 500) ? NODE_ID : 6'h3F;
          ring_send(1'b0, node, ADDRESS_ID, 16'(draw(STREAM_RING)), 0, -1);
        end
        for (int message = 0; message < count; message++) begin
          ring_receive(reply);
          check_reply(reply, reply.header[13:8] == NODE_ID, "back-to-back read of ID");
          if (reply.header[13:8] == NODE_ID && reply.data_out !== ID_VALUE)
            fail($sformatf("back-to-back ID read %h", reply.data_out));
        end
      end
      default: ring_idle(draw_range(STREAM_RING, 1, 8));
    endcase
  endtask

  // RING RESET
  // The reset falls at a set offset after a falling edge of ring_clk and lasts exactly
  // 16 ring_clk cycles. Words sent from the 4th edge on must be dropped, so garbage
  // shadow writes are sent then.
  task automatic ring_reset_pulse_body(input real offset_ns, input bit core_too, input int release_order);
    real core_low_ns;

    ring_strict = 1'b0;
    #(offset_ns);
    ring_rst_n = 1'b0;
    ring_resets++;
    if (core_too) begin
      // Release order: core first, ring first, together
      core_low_ns = release_order == 0 ? 16.0 * core_period_ns + 0.001 :
                    release_order == 1 ? 160.001 + 23.7 + real'(draw_range(STREAM_PLAN, 0, 40)) :
                    160.001;
      core_reset_pulse(core_low_ns);
    end

    // Idle at edges 2 and 3, garbage from edge 4
    ring_idle(2);
    for (int step = 3; step <= 14; step += 2) begin
      ring_step(1'b1, ring_header(1'b1, NODE_ID, 8'(8'h20 + draw_range(STREAM_RING, 0, 7))), ROLE_HEADER);
      ring_step(1'b1, 16'(draw(STREAM_RING)), ROLE_DATA);
    end
    ring_idle(1);
    ring_open(offset_ns + 0.001);
  endtask

  task automatic check_counter_copy_body(input string after);
    logic [15:0] value;
    for (int index = 0; index < counter_registers; index++) begin
      ring_read(ADDRESS_COUNTER + 8'(index), value);
      if (counter_copy_known && value !== counter_copy[index])
        fail($sformatf("counter %h read %h after %s, expected the copy %h kept",
                       ADDRESS_COUNTER + 8'(index), value, after, counter_copy[index]));
    end
  endtask

  // CORE RESET
  task automatic core_reset_pulse(input real low_ns);
    core_resets++;
    fork
      begin
        core_rst_n = 1'b0;
        #(low_ns);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic restart_bookkeeping(input int commits_left);
    restart_commits = commits_left;
    for (int frame = 0; frame < FRAME_LIMIT; frame++)
      extra_wait[frame] = 0;
    counters_stable = 1'b0;
    counter_copy_known = 1'b0;
  endtask

  task automatic wait_core_release();
    while (!core_rst_n || core_high_edges < 2)
      ring_step(1'b0, 16'h0, ROLE_IDLE);
  endtask

  // FRAME FLOW
  // Normal commit, frame start presented 20 ring_clk cycles later
  task automatic commit_normal_body(input int frame);
    if (shadow_frame != frame)
      load_shadow(frame);
    commit_frame(frame);
    check_pending_refusals();
    while (ring_steps - commit_step < 20)
      idle_or_noise();
    frame_permit = frame + 1;
  endtask

  // Frame start presented with its commit held back, so the block waits
  task automatic hold_commit(input int frame);
    if (shadow_frame != frame)
      load_shadow(frame);
    frame_permit = frame + 1;
    while (post_index < frame_first[frame])
      idle_or_noise();
    wait_core_cycles(300);
  endtask

  // Late commit, counted as a wait
  task automatic commit_late_body(input int frame);
    hold_commit(frame);
    extra_wait[frame]++;
    commit_frame(frame);
  endtask

  // Frame 0 again after a restart, once the window is clear
  task automatic prepare_frame_zero();
    if (shadow_frame != 0)
      load_shadow(0);
    while (core_high_edges < 300)
      idle_or_noise();
  endtask

  // Deferred commit, so that a core reset in mid-traffic leaves none pending
  task automatic commit_deferred(input int frame);
    while (state_index < frame_first[frame])
      idle_or_noise();
    commit_normal(frame);
  endtask

  task automatic finish_case();
    while (post_index < beat_count)
      idle_or_noise();
    ring_idle(4);
    check_id();
    check_revision();
  endtask

  // POWER-UP
  // Frame 0 is committed while the core is still in reset.
  task automatic power_up_normal();
    ring_strict = 1'b0;
    ring_idle(17);
    ring_open(real'(draw_range(STREAM_PLAN, 100, 4800)) / 1000.0);
    commit_normal(0);
    #(real'(draw_range(STREAM_PLAN, 1, 880)) / 1000.0);
    core_rst_n = 1'b1;
    first_release_edge = core_cycle;
  endtask

  // RING RELEASE
  // The first message has its header at the 1st edge after the release, and its data
  // word would pass for a write to ORIGIN if it were taken for a header.
  task automatic ring_open_body(input real offset_ns);
    ring_reply_t reply;
    logic [15:0] value;
    logic [15:0] before_q22;
    logic [15:0] before_origin;
    bit processed;

    ring_forget();
    ring_step(1'b1, ring_header(1'b1, NODE_ID, ADDRESS_Q22), ROLE_HEADER);
    #(offset_ns);
    ring_rst_n = 1'b1;
    ring_step(1'b1, HEADER_LOOKALIKE, ROLE_DATA);
    ring_idle(5);
    ring_step(1'b1, ring_header(1'b0, NODE_ID, ADDRESS_ID), ROLE_HEADER);
    ring_step(1'b1, 16'(draw(STREAM_RING)), ROLE_DATA);
    ring_idle(RING_DELAY);
    ring_strict = 1'b1;
    if (ring_replies.size() != 2) begin
      fail($sformatf("ring release: %0d messages forwarded, expected 2", ring_replies.size()));
      ring_replies.delete();
      return;
    end

    reply = ring_replies.pop_front();
    processed = 1'b0;
    if (reply.header_seen && reply.data_seen && reply.header_out === (reply.header | 16'h4000) &&
        reply.data_out === reply.data)
      processed = 1'b1;
    else if (!(!reply.header_seen && !reply.data_seen) &&
             !(reply.header_seen && reply.data_seen && reply.header_out === reply.header &&
               reply.data_out === reply.data))
      fail($sformatf("ring release: message at the 1st edge after the release processed in part (%s)",
                     reply_text(reply)));
    reply = ring_replies.pop_front();
    check_reply(reply, 1'b1, "read of ID at the 8th edge after a ring release");
    if (reply.data_out !== ID_VALUE)
      fail($sformatf("ID read %h at the 8th edge after a ring release", reply.data_out));

    before_q22 = shadow_value[ADDRESS_Q22 - ADDRESS_SHADOW];
    before_origin = shadow_value[ADDRESS_ORIGIN - ADDRESS_SHADOW];
    ring_read(ADDRESS_Q22, value);
    if (processed && value !== (HEADER_LOOKALIKE & 16'h0FFF))
      fail($sformatf("ring release: Q22 read %h after its write was forwarded with done", value));
    if (!processed && shadow_known && value !== before_q22)
      fail($sformatf("ring release: Q22 read %h after its write was ignored, expected %h", value,
                     before_q22));
    shadow_value[ADDRESS_Q22 - ADDRESS_SHADOW] = value;
    ring_read(ADDRESS_ORIGIN, value);
    if (shadow_known && value !== before_origin)
      fail($sformatf("ring release: ORIGIN read %h, expected %h kept", value, before_origin));
    for (int index = 0; index < shadow_registers; index++)
      if (index != ADDRESS_Q22 - ADDRESS_SHADOW && index != ADDRESS_ORIGIN - ADDRESS_SHADOW)
        check_shadow(index);
    shadow_frame = -1;
    read_control(value);
    if (value !== 16'h0)
      fail($sformatf("CONTROL read %h after a ring release, expected 0", value));
    commit_outstanding = 1'b0;
    control_settled = 1'b1;
  endtask

  // OPERATION SERVERS
  // These are served like ring_access. The task NAME loads its arguments into NAME_ARGUMENT
  // variables and raises NAME_request, and the process NAME_server runs NAME_body and clears it.
`define OPERATION(NAME, DECLARATIONS, FORMALS, ACTUALS, LOADS) \
  int NAME``_request = 0; \
  DECLARATIONS \
  initial begin : NAME``_server \
    forever begin \
      wait (NAME``_request != 0); \
      NAME``_body ACTUALS; \
      NAME``_request = 0; \
    end \
  end \
  task automatic NAME FORMALS; \
    LOADS \
    NAME``_request = 1; \
    wait (NAME``_request == 0); \
  endtask

`define OPERATION_0(NAME) \
  `OPERATION(NAME, , (), (), )

`define OPERATION_1(NAME, TYPE_1, ARGUMENT_1) \
  `OPERATION(NAME, TYPE_1 NAME``_``ARGUMENT_1;, (input TYPE_1 ARGUMENT_1), (NAME``_``ARGUMENT_1), \
             NAME``_``ARGUMENT_1 = ARGUMENT_1;)

`define OPERATION_2(NAME, TYPE_1, ARGUMENT_1, TYPE_2, ARGUMENT_2) \
  `OPERATION(NAME, TYPE_1 NAME``_``ARGUMENT_1; TYPE_2 NAME``_``ARGUMENT_2;, \
             (input TYPE_1 ARGUMENT_1, input TYPE_2 ARGUMENT_2), \
             (NAME``_``ARGUMENT_1, NAME``_``ARGUMENT_2), \
             NAME``_``ARGUMENT_1 = ARGUMENT_1; NAME``_``ARGUMENT_2 = ARGUMENT_2;)

`define OPERATION_3(NAME, TYPE_1, ARGUMENT_1, TYPE_2, ARGUMENT_2, TYPE_3, ARGUMENT_3) \
  `OPERATION(NAME, TYPE_1 NAME``_``ARGUMENT_1; TYPE_2 NAME``_``ARGUMENT_2; TYPE_3 NAME``_``ARGUMENT_3;, \
             (input TYPE_1 ARGUMENT_1, input TYPE_2 ARGUMENT_2, input TYPE_3 ARGUMENT_3), \
             (NAME``_``ARGUMENT_1, NAME``_``ARGUMENT_2, NAME``_``ARGUMENT_3), \
             NAME``_``ARGUMENT_1 = ARGUMENT_1; NAME``_``ARGUMENT_2 = ARGUMENT_2; \
             NAME``_``ARGUMENT_3 = ARGUMENT_3;)

  `OPERATION_0(ring_noise)
  `OPERATION_1(load_shadow, int, frame)
  `OPERATION_2(check_counters, int, frame, bit, allow_previous)
  `OPERATION_3(ring_reset_pulse, real, offset_ns, bit, core_too, int, release_order)
  `OPERATION_2(await_ack, int, frame, bit, allow_previous)
  `OPERATION_1(commit_frame, int, frame)
  `OPERATION_1(commit_normal, int, frame)
  `OPERATION_1(commit_late, int, frame)
  `OPERATION_0(settle_control)
  `OPERATION_0(check_pending_refusals)
  `OPERATION_1(check_counter_copy, string, after)
  `OPERATION_1(ring_open, real, offset_ns)
  `OPERATION_1(core_reset_after_commit, int, offset)
  `OPERATION_1(core_reset_at_frame_start, int, delay)
  `OPERATION_1(core_reset_outcome, int, frame)
  `OPERATION_1(core_reset_midstream, int, limit)
  `OPERATION_2(both_reset_after_commit, int, steps, int, release_order)

`undef OPERATION_3
`undef OPERATION_2
`undef OPERATION_1
`undef OPERATION_0
`undef OPERATION

  // TESTS
  task automatic run_normal();
    power_up_normal();
    await_ack(0, 1'b0);
    for (int frame = 1; frame < frame_count; frame++) begin
      commit_normal(frame);
      await_ack(frame, 1'b0);
    end
    finish_case();
  endtask

  // At frame 2's swap the core clock is slowed to 40 ns, so that the acknowledge stays
  // seen long enough for a commit to meet it.
  task automatic run_frames();
    logic [15:0] value;
    ring_reply_t reply;
    power_up_normal();
    await_ack(0, 1'b0);
    for (int frame = 1; frame < frame_count; frame++) begin
      if (frame % 2 == 1 && frame < frame_count - 1) begin
        commit_late(frame);
        await_ack(frame, 1'b0);
      end else if (frame == 2) begin
        commit_normal(frame);
        while (post_index < frame_first[frame] - 48)
          idle_or_noise();
        core_period_ns = 40.0;
        read_control(value);
        while (value[0])
          read_control(value);
        if (value !== 16'h0002)
          fail($sformatf("CONTROL read %h right after the flag cleared, expected the acknowledge seen (0002)", value));
        ring_send(1'b1, NODE_ID, ADDRESS_CONTROL, 16'h0001, 0, -1);
        ring_receive(reply);
        check_reply(reply, 1'b0, "commit while the acknowledge is still seen");
        read_control(value);
        if (value[0])
          fail($sformatf("CONTROL read %h: a refused commit set the flag", value));
        core_period_ns = nominal_period_ns;
        commit_outstanding = 1'b0;
        check_counters(frame, 1'b0);
      end else begin
        commit_normal(frame);
        await_ack(frame, 1'b0);
      end
    end
    finish_case();
  endtask

  // CORE RESET NEAR A FRAME START
  // Offsets count from edge T, at which the frame start's first beat transfers, and the
  // pin falls inside the cycle after edge T + offset. A fall before T can only be aimed,
  // from the edges between the commit and T in the last trial that reached T.
  int commit_edge = -1;              // core_cycle at the ring_clk edge after the commit's data word
  int commit_to_start = -1;
  int aimed_offset = 0;
  int offset_trials [0:13];          // trials by offset, T - 6 to T + 7

  task automatic core_reset_in_cycle();
    #(real'(draw_range(STREAM_PLAN, 20, 860)) / 1000.0);
    core_reset_pulse(16.0 * core_period_ns + 0.001);
  endtask

  // Frame 0's beat waits at the port for its commit
  task automatic core_reset_after_commit_body(input int offset);
    int restarts;
    int measured;
    prepare_frame_zero();
    for (int index = 0; index < counter_registers; index++)
      ring_read(ADDRESS_COUNTER + 8'(index), counter_copy[index]);
    counter_copy_known = 1'b1;
    counters_stable = 1'b0;
    restart_commits = 0;
    restart_permit = 0;
    extra_wait[0] = 1;
    frame_start_edge = -1;
    aimed_offset = offset;
    restarts = core_restarts + 1;
    ring_idle(draw_range(STREAM_PLAN, 0, 7));

    fork
      begin
        int target;
        @(commit_driven);
        @(posedge ring_clk);
        @(posedge ring_clk);
        commit_edge = core_cycle;
        if (offset >= 0 || commit_to_start < 0) begin
          wait (frame_start_edge >= 0);
          target = frame_start_edge + offset;
        end else begin
          target = commit_edge + commit_to_start + offset;
        end
        wait (core_cycle >= target);
        core_reset_in_cycle();
      end
    join_none
    commit_frame(0);
    while (core_restarts < restarts)
      ring_idle(1);

    if (frame_start_edge >= 0) begin
      measured = frame_start_edge - commit_edge;
      if (commit_to_start >= 0 && measured != commit_to_start)
        $display("NOTE frame start %0d core_clk edges after the commit, %0d in the trial before",
                 measured, commit_to_start);
      commit_to_start = measured;
    end
    core_reset_outcome(0);
  endtask

  // Frame 1's beat waits at the port behind frame 0's last measurement, with its commit
  // pending. The commit carries frame 0's set, so a commit left pending serves frame 0
  // after the reset.
  task automatic core_reset_at_frame_start_body(input int delay);
    int restarts;
    while (post_index < frame_first[1] - 2000)
      idle_or_noise();
    if (shadow_frame != 0)
      load_shadow(0);
    commit_frame(1);
    check_pending_refusals();
    restart_commits = 0;
    restart_permit = 0;
    extra_wait[1] = 0;
    frame_start_edge = -1;
    aimed_offset = 100;
    restarts = core_restarts + 1;
    frame_permit = 2;

    fork
      begin
        int target;
        wait (meas_index >= frame_first[1]);
        target = meas_edge[frame_first[1] - 1] + delay;
        wait (core_cycle >= target);
        core_reset_in_cycle();
      end
    join_none
    while (core_restarts < restarts)
      ring_idle(1);

    $display("RESET core %0d core_clk edges after frame 0's last measurement", core_fall_edge -
             meas_edge[frame_first[1] - 1]);
    core_reset_outcome(1);
  endtask

  // The table of the commit's outcome, then the first frame after the reset. Frame 0's
  // beat is held until CONTROL has been read, because its own swap would clear the flag.
  task automatic core_reset_outcome_body(input int frame);
    logic [15:0] value;
    int offset;
    int expected;
    int reads;
    int target;
    int late;
    bit pending;
    string place;
    string outcome;
    string names [0:2];
    names = '{"consumed", "pending", "pending or consumed"};

    if (frame_start_edge >= 0) begin
      offset = core_fall_edge - frame_start_edge;
      place = $sformatf("after edge T%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    end else begin
      offset = aimed_offset;
      if (aimed_offset < 100)
        place = $sformatf("after edge T-%0d (aimed, no transfer)", -offset);
      else
        place = "with no transfer";
    end
    // The first frame start after a core reset swaps at T - 3, not T - 4, so its edges are one later
    late = frame_start_first;
    expected = frame_start_edge < 0 || offset < 4 + late ? 1 : offset == 4 + late ? 2 : 0;
    if (frame == 0 && offset >= -6 && offset <= 7)
      offset_trials[offset + 6]++;

    while (!core_rst_n || core_high_edges <= 128)
      ring_idle(1);
    read_control(value);
    pending = value[0];
    outcome = names[pending];
    $display("RESET core %s of frame %0d's start: CONTROL %h, commit %s, expected %s",
             place, frame, value, outcome, names[expected]);
    if (expected < 2 && pending != expected[0])
      fail($sformatf("core reset %s of frame %0d's start: commit %s, expected %s", place, frame,
                     outcome, names[expected]));
    reads = 0;
    while (value[1] && reads < 16) begin
      ring_idle(1);
      read_control(value);
      reads++;
    end
    if (value[1])
      fail($sformatf("CONTROL read %h: acknowledge still seen long after a core reset", value));
    if (value[0] != pending)
      fail($sformatf("CONTROL read %h after a core reset, bit 0 was %0d", value, pending));
    control_settled = !pending;
    restart_permit = 1;

    if (pending) begin
      // No snapshot copied
      check_counter_copy_body("a core reset left the commit pending");
      commit_outstanding = 1'b1;
      frames_commit_driven = 1;
      extra_wait[0] = 0;
      frame_permit = 1;
      target = core_cycle + 200;
      while (state_index == 0 && core_cycle < target)
        ring_idle(1);
      if (state_index == 0) begin
        fail("frame 0 not admitted on the commit that the core reset left pending");
        finish_run("frame start not admitted");
      end
      await_ack(0, 1'b0);

      // Two rows of posteriors on the same set
      while (post_index < 256)
        idle_or_noise();
    end else begin
      // Handshake completed, so the consumed swap's snapshot was copied
      commit_outstanding = 1'b0;
      check_counters(frame, 1'b0);
      frames_commit_driven = 0;
      extra_wait[0] = 1;
      frame_permit = 1;
      wait_core_cycles(300);
      if (state_index != 0)
        fail("frame 0 started after the core reset consumed the commit, without a new commit");
      commit_frame(0);
      await_ack(0, 1'b0);
    end
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_midstream_body(input int limit);
    int target;
    target = draw_range(STREAM_PLAN, 1, limit);
    while (post_index < target && post_index < beat_count) begin
      if (!commit_outstanding && frames_commit_driven < frame_count &&
          state_index >= frame_first[frames_commit_driven] && frames_commit_driven > 0) begin
        commit_normal(frames_commit_driven);
      end else if (commit_outstanding) begin
        await_ack(frames_commit_driven - 1, 1'b0);
      end else begin
        idle_or_noise();
      end
    end
    while (commit_outstanding)
      await_ack(frames_commit_driven - 1, 1'b0);
    #(real'(draw_range(STREAM_PLAN, 0, 9000)) / 1000.0);
    restart_bookkeeping(0);
    extra_wait[0] = 1;
    core_reset_pulse(16.0 * core_period_ns + 0.001);
    ring_idle(2);
  endtask

  // Whole case after a restart
  task automatic run_deferred(input bit commit_first);
    if (commit_first) begin
      prepare_frame_zero();
      commit_frame(0);
      await_ack(0, 1'b0);
    end
    for (int frame = 1; frame < frame_count; frame++) begin
      commit_deferred(frame);
      await_ack(frame, 1'b0);
    end
    finish_case();
  endtask

  task automatic run_reset_core();
    int offsets [0:13];
    int delays [0:11];
    int pick;
    int swap;

    // Offsets in random order, the first at or after T so that it calibrates the aim
    for (int index = 0; index < 14; index++)
      offsets[index] = index - 6;
    for (int index = 0; index < 12; index++)
      delays[index] = 14 + index;
    for (int index = 13; index > 0; index--) begin
      pick = draw_range(STREAM_PLAN, 0, index);
      swap = offsets[index];
      offsets[index] = offsets[pick];
      offsets[pick] = swap;
    end
    for (int index = 11; index > 0; index--) begin
      pick = draw_range(STREAM_PLAN, 0, index);
      swap = delays[index];
      delays[index] = delays[pick];
      delays[pick] = swap;
    end
    pick = 0;
    while (offsets[pick] < 0)
      pick++;
    swap = offsets[0];
    offsets[0] = offsets[pick];
    offsets[pick] = swap;
    for (int index = 0; index < 14; index++)
      offset_trials[index] = 0;

    power_up_normal();
    await_ack(0, 1'b0);
    core_reset_midstream(frame_first[1] + 2000);
    for (int iteration = 0; iteration < core_iterations; iteration++) begin
      core_reset_after_commit(offsets[iteration]);
      if (iteration < frame_start_iterations) begin
        core_reset_at_frame_start(delays[iteration]);
        core_reset_midstream(1000);
      end else begin
        core_reset_midstream(frame_first[1] + 1500);
      end
    end
    for (int index = 0; index < 14; index++)
      if (offset_trials[index] == 0)
        fail($sformatf("no core reset fell after edge T%s%0d of a frame start", index < 6 ? "-" : "+",
                       index < 6 ? 6 - index : index - 6));
    run_deferred(frames_commit_driven != 1);
  endtask

  // Both resets at a swept delay after frame 0's commit
  task automatic both_reset_after_commit_body(input int steps, input int release_order);
    prepare_frame_zero();
    extra_wait[0] = 1;
    commit_frame(0);
    ring_idle(steps);
    restart_bookkeeping(0);
    extra_wait[0] = 1;
    ring_reset_pulse(real'(draw_range(STREAM_PLAN, 100, 4800)) / 1000.0, 1'b1, release_order);
    wait_core_release();
  endtask

  task automatic run_reset_both();
    // Power-up at minimum lengths
    restart_bookkeeping(0);
    extra_wait[0] = 1;
    core_resets++;
    fork
      begin
        #(16.0 * core_period_ns + 0.001);
        core_rst_n = 1'b1;
      end
    join_none
    ring_strict = 1'b0;
    while (ring_low_edges < 17)
      ring_idle(1);
    ring_open(real'(draw_range(STREAM_PLAN, 100, 4800)) / 1000.0);
    for (int iteration = 0; iteration < both_iterations; iteration++)
      both_reset_after_commit(iteration, iteration % 3);

    // Mid-traffic in frame 1
    prepare_frame_zero();
    commit_frame(0);
    await_ack(0, 1'b0);
    commit_deferred(1);
    await_ack(1, 1'b0);
    while (post_index < frame_first[1] + draw_range(STREAM_PLAN, 100, 3000))
      idle_or_noise();
    restart_bookkeeping(0);
    extra_wait[0] = 1;
    ring_reset_pulse(real'(draw_range(STREAM_PLAN, 100, 4800)) / 1000.0, 1'b1, 2);
    wait_core_release();
    run_deferred(1'b1);
  endtask

  // Ring reset alone
  task automatic run_reset_ring();
    bit taken;
    int step_delay;
    int target;
    string outcome;
    power_up_normal();
    await_ack(0, 1'b0);

    // Frame 1's commit withdrawn in mid-traffic
    load_shadow(1);
    commit_frame(1);
    check_pending_refusals();
    while (post_index < draw_range(STREAM_PLAN, 200, frame_first[1] / 2))
      idle_or_noise();
    if (state_index > frame_first[1])
      fail("frame 1 started before the test could withdraw its commit");
    ring_reset_pulse(real'(draw_range(STREAM_PLAN, 100, 4800)) / 1000.0, 1'b0, 0);
    check_counter_copy("a ring reset");
    frames_commit_driven = 1;
    frame_permit = 2;
    extra_wait[1] = 1;
    while (post_index < frame_first[1])
      idle_or_noise();
    wait_core_cycles(300);
    if (shadow_frame != 1)
      load_shadow(1);
    commit_frame(1);
    await_ack(1, 1'b0);

    for (int frame = 2; frame < frame_count; frame++) begin
      hold_commit(frame);
      extra_wait[frame] = 1;
      taken = 1'b0;
      step_delay = frame == 2 ? -1 : 2 * (frame - 3) + seed % 2;
      while (!taken) begin
        if (shadow_frame != frame)
          load_shadow(frame);
        settle_control();
        if (step_delay < 0) begin
          // Commit cut after its header
          ring_step(1'b1, ring_header(1'b1, NODE_ID, ADDRESS_CONTROL), ROLE_HEADER);
        end else begin
          ring_send(1'b1, NODE_ID, ADDRESS_CONTROL, 16'h0001, 0, frame + 1);
          ring_idle(step_delay);
        end
        ring_reset_pulse(real'(draw_range(STREAM_PLAN, 100, 4800)) / 1000.0, 1'b0, 0);

        // A started frame shows within a few rows
        target = core_cycle + 4000;
        while (post_index <= frame_first[frame] && core_cycle < target)
          idle_or_noise();
        taken = post_index > frame_first[frame];
        outcome = taken ? "taken" : "withdrawn";
        $display("RESET ring %0d ring_clk cycles after frame %0d's commit: commit %s", step_delay, frame,
                 outcome);
        if (!taken) begin
          frames_commit_driven = frame;
          step_delay++;
        end
      end
      check_counters(frame, 1'b1);
    end
    finish_case();
  endtask

  // SETUP
  task automatic load_case();
    string root;
    int kind;
    root = {case_root, "/", case_name, "/"};
    for (int index = 0; index < 3; index++)
      meta_memory[index] = 32'h0;
    $readmemh({root, "meta.hex"}, meta_memory);
    frame_count = int'(meta_memory[0]);
    beat_count = int'(meta_memory[2]);
    if (frame_count < 2 || frame_count > FRAME_LIMIT || beat_count < 128 || beat_count > CASE_DEPTH ||
        meta_memory[1] != meta_memory[2]) begin
      fail($sformatf("case %s: meta.hex unreadable or out of range (%0d frames, %0d state, %0d measurement beats)",
                     case_name, meta_memory[0], meta_memory[1], meta_memory[2]));
      finish_run("case files");
      return;
    end
    $readmemh({root, "coeff.hex"}, coeff_memory, 0, frame_count * 24 - 1);
    $readmemh({root, "counters.hex"}, counter_memory, 0, frame_count * 12 - 1);
    $readmemh({root, "state.hex"}, state_memory, 0, beat_count - 1);
    $readmemh({root, "meas.hex"}, meas_memory, 0, beat_count - 1);
    $readmemh({root, "post.hex"}, post_memory, 0, beat_count - 1);

    // Frames and stripes follow post.hex, whose tuser carries no planted errors.
    frame_first[0] = 0;
    stripe_count = 0;
    kind = 0;
    for (int index = 0; index < beat_count; index++) begin
      beat_kind[index] = post_memory[index][66:65];
      if (beat_kind[index] == 2'd2 || (index == 0 && beat_kind[index] != 2'd3)) begin
        fail($sformatf("case %s: posterior %0d has tuser %0d", case_name, index, beat_kind[index]));
        finish_run("case files");
        return;
      end
      if (beat_kind[index] == 2'd3) begin
        frame_first[kind] = index;
        kind++;
      end
      if (beat_kind[index] != 2'd0) begin
        if (index % 128 != 0 || stripe_count >= STRIPE_LIMIT) begin
          fail($sformatf("case %s: stripe start at beat %0d", case_name, index));
          finish_run("case files");
          return;
        end
        stripe_first[stripe_count] = index;
        stripe_count++;
      end
      beat_frame[index] = kind - 1;
    end
    frame_first[kind] = beat_count;
    stripe_first[stripe_count] = beat_count;
    if (kind != frame_count) begin
      fail($sformatf("case %s: %0d frame starts in post.hex, meta.hex says %0d", case_name, kind, frame_count));
      finish_run("case files");
      return;
    end
    $display("CASE %s: %0d frames, %0d stripes, %0d beats", case_name, frame_count, stripe_count, beat_count);
  endtask

  task automatic report_figures();
    int least;
    int span;
    int value;
    if (latency_cells > 0) begin
      $display("LATENCY %0d cells, %0d to %0d core_clk edges from measurement to posterior",
               latency_cells, latency_min, latency_max);
      if (latency_max != latency_min)
        fail($sformatf("latency differs between cells: %0d to %0d", latency_min, latency_max));
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d exceeds %0d", latency_max, LATENCY_LIMIT));
      if (latency_max != LATENCY_SPECIFIED || latency_min != LATENCY_SPECIFIED)
        $display("NOTE latency differs from the specified %0d", LATENCY_SPECIFIED);
    end else if (!pressure_on) begin
      fail("no latency was measured");
    end
    if (figures_on) begin
      least = 1 << 30;
      for (int stripe = 0; stripe < stripe_seen && stripe < STRIPE_LIMIT; stripe++) begin
        span = stripe_last_edge[stripe] - stripe_first_edge[stripe] + 1;
        value = int'((longint'(stripe_beats[stripe]) * 1000) / longint'(span));
        $display("STRIPE %0d: %0d posteriors over %0d cycles", stripe, stripe_beats[stripe], span);
        if (value < least)
          least = value;
      end
      $display("FIGURE cells_per_kcycle %0d", least);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      $display("FIGURE cycles %0d", last_post_edge - first_release_edge);
    end
  endtask

  // SEQUENCER
  initial begin : sequencer
    for (int frame = 0; frame < FRAME_LIMIT; frame++)
      extra_wait[frame] = 0;
    for (int index = 0; index < 24; index++)
      shadow_value[index] = 16'h0;
    for (int index = 0; index < 12; index++)
      counter_copy[index] = 16'h0;
    for (int stage = 0; stage < RING_DELAY; stage++)
      ring_roles[stage] = ROLE_IDLE;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", nominal_period_ns))
      core_period_ns = nominal_period_ns;
    for (int stream = 0; stream < 5; stream++)
      random_state[stream] = (unsigned'(seed) * 32'h9E3779B9) ^ (unsigned'(stream + 1) * 32'h85EBCA6B) | 32'h1;

    gaps_on = test_name == "gaps";
    pressure_on = test_name == "gaps";
    void'($value$plusargs("pressure=%d", pressure_on));
    drain_mode = test_name == "drain";
    garbage_bits = test_name == "frames" || test_name == "gaps";
    figures_on = test_name == "workload";
    $display("RUN test=%s case=%s seed=%0d period_ns=%0.3f gaps=%0d pressure=%0d drain=%0d",
             test_name, case_name, seed, nominal_period_ns, gaps_on, pressure_on, drain_mode);
    load_case();
    if (run_finished)
      wait (1'b0);

    case (test_name)
      "workload", "stream", "gaps", "drain": run_normal();
      "frames": run_frames();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run("unknown test");
      end
    endcase

    wait_core_cycles(64);
    if (state_index != beat_count || meas_index != beat_count || post_index != beat_count)
      fail($sformatf("case incomplete: %0d state, %0d measurement and %0d posterior beats of %0d",
                     state_index, meas_index, post_index, beat_count));
    if (mismatch_count > 0)
      fail($sformatf("%0d posteriors differ from post.hex", mismatch_count));
    report_figures();
    finish_run("");
  end

endmodule
