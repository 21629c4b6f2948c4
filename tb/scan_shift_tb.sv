`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int LONGEST = 4096;          // bound on a traced chain
  localparam int CYCLES_MAX = 5 * LONGEST + 64;

  // PORTS
  logic        clock = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic        state_tready;
  logic        meas_tready;
  logic [63:0] post_tdata;
  logic        post_tvalid;
  logic        post_tlast;
  logic [1:0]  post_tuser;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  always #5 clock = !clock;

  // Shift mode ties both clocks to one source, in phase.
  hollyhock_kf dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .state_tdata    (64'd0),
    .state_tvalid   (1'b0),
    .state_tready   (state_tready),
    .state_tlast    (1'b0),
    .state_tuser    (2'd0),
    .meas_tdata     (24'd0),
    .meas_tvalid    (1'b0),
    .meas_tready    (meas_tready),
    .meas_tlast     (1'b0),
    .meas_tuser     (2'd0),
    .post_tdata     (post_tdata),
    .post_tvalid    (post_tvalid),
    .post_tready    (1'b0),
    .post_tlast     (post_tlast),
    .post_tuser     (post_tuser),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .test_mode      (1'b1),
    .scan_out       (scan_out)
  );

  // CHAIN TABLE
  int flops;
  int traced;
  int length [CHAINS];
  int inversions [CHAINS];
  int latches [CHAINS];
  int source [CHAINS];
  int table_ok;

  task automatic read_table(input string path);
    int file;
    int index;
    int chain;
    int fields;
    table_ok = 1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain table %s cannot be read", path);
      table_ok = 0;
      return;
    end
    fields = $fscanf(file, "flops %d\n", flops);
    if (fields != 1) begin
      table_ok = 0;
    end
    for (index = 0; index < CHAINS; index++) begin
      fields = $fscanf(file, "chain %d %d %d %d %d\n", chain, length[index], inversions[index], latches[index],
                       source[index]);
      if (fields != 5 || chain != index || length[index] > LONGEST) begin
        table_ok = 0;
      end
    end
    fields = $fscanf(file, "traced %d\n", traced);
    if (fields != 1) begin
      table_ok = 0;
    end
    $fclose(file);
    if (!table_ok) begin
      $display("FAIL chain table %s is incomplete", path);
    end
  endtask

  // STIMULUS AND RESULTS
  logic stream [CHAINS][CYCLES_MAX];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   measured [CHAINS];
  logic flushed [CHAINS];

  int longest;
  int flush_cycles;
  int pulse_cycle;
  int random_start;
  int cycles;
  int passed;
  int failed;

  initial begin : run
    string path;
    int seed;
    int index;
    int cycle;
    int shortest_allowed;
    int longest_allowed;
    int total;
    logic [31:0] random_state;
    logic expected;
    logic observed;
    logic [11:0] sample;
    string verdict;
    string parity;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_table(path);
    if (!table_ok) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no chain table");
    end

    // Pattern: a zero flush, a walking one, a random run twice the longest chain, and a zero tail
    // that carries every random bit out.
    longest = 0;
    for (index = 0; index < CHAINS; index++) begin
      longest = length[index] > longest ? length[index] : longest;
    end
    flush_cycles = longest + 8;
    pulse_cycle = flush_cycles;
    random_start = 2 * flush_cycles + 1;
    cycles = random_start + 2 * longest + flush_cycles;
    for (index = 0; index < CHAINS; index++) begin
      random_state = 32'h9E3779B9 * (seed + index + 1);
      for (cycle = 0; cycle < cycles; cycle++) begin
        if (cycle == pulse_cycle) begin
          stream[index][cycle] = 1'b1;
        end else if (cycle >= random_start && cycle < random_start + 2 * longest) begin
          random_state = random_state ^ (random_state << 13);
          random_state = random_state ^ (random_state >> 17);
          random_state = random_state ^ (random_state << 5);
          stream[index][cycle] = random_state[0];
        end else begin
          stream[index][cycle] = 1'b0;
        end
      end
      mismatches[index] = 0;
      unknowns[index] = 0;
      measured[index] = -1;
      flushed[index] = 1'bx;
    end

    // SHIFT
    // The output is sampled and the next bit driven half a cycle away from the rising edge.
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      sample = scan_out;
      for (index = 0; index < CHAINS; index++) begin
        observed = sample[index];
        if (cycle >= flush_cycles && $isunknown(observed)) begin
          unknowns[index]++;
        end
        if (cycle == pulse_cycle) begin
          flushed[index] = observed;
        end
        if (cycle > pulse_cycle && measured[index] < 0 && observed !== flushed[index]) begin
          measured[index] = cycle - pulse_cycle;
        end
        if (cycle >= length[index] && cycle >= flush_cycles) begin
          expected = stream[index][cycle - length[index]] ^ inversions[index][0];
          if (observed !== expected) begin
            mismatches[index]++;
          end
        end
      end
      for (index = 0; index < CHAINS; index++) begin
        scan_in[index] = stream[index][cycle];
      end
    end

    // VERDICT
    passed = 0;
    failed = 0;
    shortest_allowed = flops / CHAINS;
    longest_allowed = (flops + CHAINS - 1) / CHAINS;
    total = 0;
    for (index = 0; index < CHAINS; index++) begin
      total += length[index];
      verdict = "PASS";
      if (source[index] != index || length[index] < shortest_allowed || length[index] > longest_allowed
          || measured[index] != length[index] || flushed[index] !== inversions[index][0]
          || mismatches[index] != 0 || unknowns[index] != 0) begin
        verdict = "FAIL";
      end
      parity = "even";
      if (inversions[index][0]) begin
        parity = "odd";
      end
      $display("%s chain %0d: from scan_in[%0d], %0d flops traced (%0d to %0d allowed), %0d measured, %0d inversions (%s), flush of zeros reads %b, lockup latches %0d, %0d mismatches and %0d unknowns in %0d cycles",
               verdict, index, source[index], length[index], shortest_allowed, longest_allowed, measured[index],
               inversions[index], parity, flushed[index], latches[index], mismatches[index], unknowns[index],
               cycles - flush_cycles);
      if (verdict == "PASS") begin
        passed++;
      end else begin
        failed++;
      end
    end

    verdict = (traced == flops && total == flops) ? "PASS" : "FAIL";
    $display("%s chain cover: %0d scan flops, %0d on chains, chain lengths sum to %0d", verdict, flops, traced, total);
    if (verdict == "PASS") begin
      passed++;
    end else begin
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
