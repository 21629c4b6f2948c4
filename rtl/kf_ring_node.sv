// Register ring node holding the shadow coefficient bank and the counter read-out.
module kf_ring_node #(
  parameter logic [5:0] NODE_ID = 6'h15
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [15:0]  in_data,
  input  logic         acknowledge,
  input  logic [191:0] snapshot,
  output logic         out_valid,
  output logic [15:0]  out_data,
  output logic [383:0] shadow,
  output logic         commit_flag
);

  // REGISTER MAP
  localparam logic [15:0] IDENTITY = 16'h4B46;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_REVISION = 8'h02;
  localparam logic [15:0] REVISION = 16'h0010;  // base layers B (1), metal revision 0
  localparam logic [7:0] SHADOW_BASE = 8'h10;
  localparam logic [7:0] COUNTER_BASE = 8'h30;
  localparam int SHADOW_WORDS = 24;
  localparam int COUNTER_WORDS = 12;

  // One select bit per readable register
  localparam int SELECT_ID = 0;
  localparam int SELECT_CONTROL = 1;
  localparam int SELECT_SHADOW = 2;
  localparam int SELECT_COUNTER = SELECT_SHADOW + SHADOW_WORDS;
  localparam int SELECT_REVISION = SELECT_COUNTER + COUNTER_WORDS;
  localparam int SELECTS = SELECT_REVISION + 1;

  // Stored bits of each shadow word, the rest read as zero
  function automatic int shadow_width(input int word);
    if (word < 16) begin
      return 16;
    end
    if (word == 19) begin
      return 16;
    end
    if (word == 23) begin
      return 2;
    end
    return 12;
  endfunction

  // INPUT REGISTERS
  // The data pins are registered three times: one copy feeds the forward path and the header decode,
  // and each of the others one half of the shadow bank, so that no copy drives more than 12 shadow words.
  // Each copy has its own process marked keep, because synthesis merges equal registers otherwise.
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic [15:0] write_data_low;   // shadow words 0x10 to 0x1B
  logic [15:0] write_data_high;  // shadow words 0x1C to 0x27

  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write_data_low <= in_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write_data_high <= in_data;
  end

  // MESSAGE PHASE
  logic phase;                   // 0 header, 1 data word
  logic header_strobe;
  logic data_strobe;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      phase <= 1'b0;
    end else if (in_valid_q) begin
      phase <= ~phase;
    end
  end

  assign header_strobe = in_valid_q & ~phase;
  assign data_strobe = in_valid_q & phase;

  // ACKNOWLEDGE CROSSING
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic acknowledge_rise;

  kf_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign acknowledge_rise = acknowledge_sync & ~acknowledge_seen & ~reset;

  // HEADER DECODE
  logic [7:0]         header_address;
  logic               header_write;
  logic               for_this_node;
  logic [SELECTS-1:0] address_select;
  logic               shadow_address;
  logic               commit_allowed;
  logic               write_allowed;
  logic               accept_read;
  logic               accept_write;

  assign header_address = in_data_q[7:0];
  assign header_write = in_data_q[15];

  // A message that already carries done is passed on untouched.
  assign for_this_node = (in_data_q[13:8] == NODE_ID) & ~in_data_q[14];

  always_comb begin
    address_select = '0;
    address_select[SELECT_ID] = header_address == ADDRESS_ID;
    address_select[SELECT_CONTROL] = header_address == ADDRESS_CONTROL;
    for (int word = 0; word < SHADOW_WORDS; word++) begin
      address_select[SELECT_SHADOW + word] = header_address == SHADOW_BASE + 8'(word);
    end
    for (int word = 0; word < COUNTER_WORDS; word++) begin
      address_select[SELECT_COUNTER + word] = header_address == COUNTER_BASE + 8'(word);
    end
    address_select[SELECT_REVISION] = header_address == ADDRESS_REVISION;
  end

  assign shadow_address = |address_select[SELECT_SHADOW +: SHADOW_WORDS];
  assign commit_allowed = ~commit_flag & ~acknowledge_seen;

  always_comb begin
    if (address_select[SELECT_CONTROL]) begin
      write_allowed = commit_allowed;
    end else begin
      write_allowed = shadow_address & ~commit_flag;
    end
  end

  assign accept_read = for_this_node & ~header_write & (|address_select);
  assign accept_write = for_this_node & header_write & write_allowed;

  // ACCESS STATE
  // The outcome of an access is fixed at its header, because done has left by the time the data word arrives.
  logic               read_accepted;
  logic               write_accepted;
  logic               select_clock;
  logic [SELECTS-1:0] select;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_accepted <= 1'b0;
      write_accepted <= 1'b0;
    end else if (header_strobe) begin
      read_accepted <= accept_read;
      write_accepted <= accept_write;
    end
  end

  kf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (header_strobe),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select <= address_select;
  end

  // COMMIT FLAG
  logic write_strobe;
  logic commit_request;

  assign write_strobe = data_strobe & write_accepted;
  assign commit_request = write_strobe & select[SELECT_CONTROL] & in_data_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_flag <= 1'b0;
    end else if (acknowledge_rise) begin
      commit_flag <= 1'b0;
    end else if (commit_request) begin
      commit_flag <= 1'b1;
    end
  end

  // SHADOW BANK
  for (genvar word = 0; word < SHADOW_WORDS; word++) begin : shadow_bank
    localparam int WIDTH = shadow_width(word);
    logic             word_clock;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] value;

    kf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_strobe & select[SELECT_SHADOW + word]),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    assign data = (word < 12) ? write_data_low[WIDTH-1:0] : write_data_high[WIDTH-1:0];

    always_ff @(posedge word_clock) begin
      value <= data;
    end

    assign shadow[16*word +: 16] = 16'(value);
  end

  // COUNTER COPY
  logic         copy_clock;
  logic [191:0] counter_copy;

  kf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (acknowledge_rise),
    .test_enable (test_enable),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    counter_copy <= snapshot;
  end

  // READ SELECT
  // An AND-OR over one-hot selects, so each select bit loads only the 16 bits of its own register.
  logic [15:0] register_value [SELECTS];
  logic [15:0] read_value;

  assign register_value[SELECT_ID] = IDENTITY;
  assign register_value[SELECT_CONTROL] = {14'b0, acknowledge_seen, commit_flag};
  assign register_value[SELECT_REVISION] = REVISION;

  for (genvar word = 0; word < SHADOW_WORDS; word++) begin : shadow_read
    assign register_value[SELECT_SHADOW + word] = shadow[16*word +: 16];
  end

  for (genvar word = 0; word < COUNTER_WORDS; word++) begin : counter_read
    assign register_value[SELECT_COUNTER + word] = counter_copy[16*word +: 16];
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < SELECTS; index++) begin
      read_value = read_value | (register_value[index] & {16{select[index]}});
    end
  end

  // OUTPUT REGISTERS
  logic        output_clock;
  logic [15:0] forward_word;

  always_comb begin
    if (phase & read_accepted) begin
      forward_word = read_value;
    end else begin
      forward_word = in_data_q;
      forward_word[14] = in_data_q[14] | (~phase & (accept_read | accept_write));
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid_q;
    end
  end

  kf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= forward_word;
  end

endmodule
