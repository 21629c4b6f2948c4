// One window row memory with its read bypass, candidate compare and write control.
module kf_window_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        splat_read,           // broadcast candidate targets this row
  input  logic [6:0]  splat_column,
  input  logic [62:0] candidate_entry,      // that candidate below its occupied flag, one cycle after its broadcast
  input  logic [12:0] candidate_disparity,
  input  logic        update_read,
  input  logic [6:0]  update_column,
  output logic [63:0] read_entry,           // read data with bypass, valid the cycle after a read
  output logic        collision
);

  // READ PORT
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        read_was_splat;
  logic        read_was_update;
  logic [6:0]  read_column;
  logic        read_column_clk;

  assign read_enable = splat_read | update_read;
  assign read_address = splat_read ? splat_column : update_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_was_splat <= 1'b0;
      read_was_update <= 1'b0;
    end else begin
      read_was_splat <= splat_read;
      read_was_update <= update_read;
    end
  end

  kf_clock_gate u_read_column_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_column_clk)
  );

  always_ff @(posedge read_column_clk) begin
    read_column <= read_address;
  end

  // Copies of the splat flag, each selecting a quarter of the write data
  (* keep *) logic [3:0] splat_write_select;

  always_ff @(posedge clk) begin
    splat_write_select <= {4{splat_read}};
  end

  // MEMORY
  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  kf_window_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // BYPASS
  // The write register lands in the memory at the next edge and the last write landed at the
  // edge of this read, which returns the old word, so both are compared with every read.
  logic        last_valid;
  logic [6:0]  last_address;
  logic [63:0] last_data;
  logic        hit_write;
  logic        hit_last;

  assign hit_write = write_valid && (write_address == read_column);
  assign hit_last = last_valid && (last_address == read_column);

  always_comb begin
    if (hit_write) begin
      read_entry = write_data;
    end else if (hit_last) begin
      read_entry = last_data;
    end else begin
      read_entry = read_data;
    end
  end

  // COMPARE
  logic occupied;
  logic candidate_wins;

  assign occupied = read_entry[63];
  assign candidate_wins = !occupied || (candidate_disparity >= read_entry[12:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      collision <= 1'b0;
    end else begin
      collision <= read_was_splat && occupied;
    end
  end

  // WRITE REGISTER
  // An update read clears its entry one cycle later through the same register and bypass.
  logic write_clk;
  logic last_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_valid <= read_was_update || (read_was_splat && candidate_wins);
      last_valid <= write_valid;
    end
  end

  kf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_was_splat | read_was_update),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // A candidate is always occupied, so its flag is set here rather than carried from the predictor.
  logic [63:0] candidate_word;

  assign candidate_word = {1'b1, candidate_entry};

  always_ff @(posedge write_clk) begin
    write_address <= read_column;
    for (int quarter = 0; quarter < 4; quarter++) begin
      write_data[quarter*16 +: 16] <= candidate_word[quarter*16 +: 16] & {16{splat_write_select[quarter]}};
    end
  end

  kf_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_address <= write_address;
    last_data <= write_data;
  end

endmodule
