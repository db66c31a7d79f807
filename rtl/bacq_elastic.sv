// Elastic buffer

module bacq_elastic
  import bacq_pkg::*;
(
  // Write side
  input  logic                 lane_clk,
  input  logic                 lane_rst_n,
  input  logic [WORD_BITS-1:0] write_data,

  // Read side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic [WORD_BITS-1:0] read_data,
  output logic                 read_valid,
  output logic                 slip_event
);

  localparam int DEPTH = 8;

  logic                 lane_sync_rst_n;
  logic [3:0]           write_pointer;
  logic [3:0]           write_gray;
  logic [WORD_BITS-1:0] storage [DEPTH];

  logic                 lane_core_rst_n;
  logic [3:0]           write_history1;
  logic [3:0]           write_history2;
  logic                 writer_running;
  logic [3:0]           write_gray_core;
  logic [3:0]           write_binary_core;
  logic [3:0]           read_pointer;
  logic [DEPTH-1:0]     normal_select;
  logic [DEPTH-1:0]     skip_select;
  logic                 centred;
  logic                 read_enable;
  logic [3:0]           fill;
  logic                 repeat_word;
  logic                 skip_word;
  logic [3:0]           read_pointer_next;
  logic [WORD_BITS-1:0] normal_word;
  logic [WORD_BITS-1:0] skip_word_data;

  // Synchronize the lane reset
  bacq_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_sync_rst_n)
  );

  // Advance the write pointer
  always_ff @(posedge lane_clk) begin
    if (!lane_sync_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  // Store one word per lane cycle
  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (lane_sync_rst_n && write_pointer[2:0] == i[2:0])
        storage[i] <= write_data;
    end
  end

  // Bring the lane reset and the write pointer into core_clk
  bacq_reset_sync u_lane_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_core_rst_n)
  );

  bacq_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Convert the synchronized pointer to binary
  always_comb begin
    write_binary_core[3] = write_gray_core[3];
    write_binary_core[2] = write_binary_core[3] ^ write_gray_core[2];
    write_binary_core[1] = write_binary_core[2] ^ write_gray_core[1];
    write_binary_core[0] = write_binary_core[1] ^ write_gray_core[0];
  end

  // Wait for a running writer
  // Centring needs two single steps of the synchronized pointer in a row, so
  // it never lands on a writer that is still held in reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_history1 <= '0;
      write_history2 <= '0;
    end else begin
      write_history1 <= write_binary_core;
      write_history2 <= write_history1;
    end
  end

  assign writer_running = (write_binary_core == write_history1 + 4'd1) && (write_history1 == write_history2 + 4'd1);

  // Classify the seen fill
  assign read_enable = core_rst_n && lane_core_rst_n;
  assign fill = write_binary_core - read_pointer;
  assign repeat_word = (fill == 4'd0) || (fill >= 4'd9);
  assign skip_word = (fill >= 4'd4) && (fill <= 4'd8);

  always_comb begin
    if (!centred)
      read_pointer_next = write_binary_core - 4'd1;
    else if (repeat_word)
      read_pointer_next = read_pointer;
    else if (skip_word)
      read_pointer_next = read_pointer + 4'd2;
    else
      read_pointer_next = read_pointer + 4'd1;
  end

  // Select both candidate words ahead of the fill decision
  always_comb begin
    normal_word = '0;
    skip_word_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      normal_word = normal_word | (storage[i] & {WORD_BITS{normal_select[i]}});
      skip_word_data = skip_word_data | (storage[i] & {WORD_BITS{skip_select[i]}});
    end
  end

  // Update the read side
  always_ff @(posedge core_clk) begin
    if (!read_enable) begin
      centred <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
      slip_event <= 1'b0;
    end else if (!centred) begin
      centred <= writer_running;
      read_valid <= 1'b0;
      read_data <= '0;
      slip_event <= 1'b0;
    end else begin
      read_valid <= 1'b1;
      slip_event <= repeat_word || skip_word;
      if (skip_word)
        read_data <= skip_word_data;
      else if (!repeat_word)
        read_data <= normal_word;
    end
  end

  // Keep the pointer and its decoded slots together
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      normal_select <= '0;
      skip_select <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      for (int i = 0; i < DEPTH; i++) begin
        normal_select[i] <= read_pointer_next[2:0] == i[2:0];
        skip_select[i] <= read_pointer_next[2:0] + 3'd1 == i[2:0];
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the check once the lane reset has acted
  // Benches may start every flop at random, and the pointer before the first
  // reset is no state that the writer can reach.
  logic write_reset_seen = 1'b0;

  always @(posedge lane_clk) begin
    if (!lane_sync_rst_n) begin
      write_reset_seen <= 1'b1;
    end
  end

  // Check the write pointer crossing
  // The Gray code is checked where it is made, because a faster lane clock
  // can step the synchronized copy twice in one core cycle.
  property write_gray_one_step;
    @(posedge lane_clk) disable iff (!lane_sync_rst_n || !write_reset_seen)
      $onehot0(write_gray ^ $past(write_gray));
  endproperty

  assert property (write_gray_one_step);
`endif

endmodule
