// Lane FIFO, four entries with Gray pointers. The write side, the storage and the read multiplexer
// run on rx_clk, and only the read pointer and the head entry belong to core_clk. A reset of either
// side empties the FIFO. The core side holds its read side empty and requests a write-side reset until
// the write side reports that reset, and the read side stays empty until that report is withdrawn.
// Both synchronisers into the core run on sync_clk, the half-rate copy of core_clk, and the read side
// runs on read_clk, a copy gated by read_active of this lane and its bank neighbour.
module tmux_lane_fifo (
  input  logic                              rx_clk,
  input  logic                              rx_reset,
  input  logic                              push,
  input  logic [tmux_pkg::ENTRY_BITS-1:0]   push_entry,

  input  logic                              read_clk,
  input  logic                              core_reset,
  input  logic                              sync_clk,
  output logic                              read_active,
  output logic                              fifo_valid,
  output logic [tmux_pkg::ENTRY_BITS-1:0]   fifo_entry,
  input  logic                              fifo_pop
);

  localparam int DEPTH = 4;
  localparam int CANDIDATE_BITS = 64;
  localparam int STATUS_BITS = tmux_pkg::ENTRY_BITS - CANDIDATE_BITS;

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [1:0] gray_index(input logic [2:0] gray);
    return {gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic       reset_request_q;
  logic       reset_request_rx;
  logic [2:0] read_gray_q;
  logic [2:0] read_gray_rx;

  // reset request into rx_clk, single bit
  tmux_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_reset_request (
    .clk (rx_clk),
    .d   (reset_request_q),
    .q   (reset_request_rx)
  );

  // read pointer into rx_clk, Gray code
  tmux_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_sync_read_pointer (
    .clk (rx_clk),
    .d   (read_gray_q),
    .q   (read_gray_rx)
  );

  // Write-side reset sequence
  logic       write_reset;
  logic [2:0] reset_delay_q;
  logic       clear_pointer;
  logic       reset_ack_q;

  assign write_reset = rx_reset || reset_request_rx;
  assign clear_pointer = reset_delay_q[1];

  // The pointer is cleared two rx cycles after the acknowledge rises, and the acknowledge falls two
  // rx cycles after the last clear. The pointer jump is not a Gray step, so the core must be holding
  // its read side empty from before the jump until the synchronised pointer has settled at zero.
  // These flops need no reset of their own because write_reset drives them to a known state.
  always_ff @(posedge rx_clk) begin
    reset_delay_q <= {reset_delay_q[1:0], write_reset};
    reset_ack_q <= write_reset || reset_delay_q != 3'b000;
  end

  // Write side and storage
  // A push that finds the FIFO full or the pointer being cleared is lost. The next entry written
  // carries gap, so that the bank writer never joins it to a frame that it opened before the loss.
  tmux_pkg::fifo_entry_t       entry_in;
  logic                        lost_q;
  logic [2:0]                  write_gray_q;
  logic [1:0]                  write_index;
  logic                        full;
  logic                        write;
  logic [CANDIDATE_BITS-1:0]   candidate_q [DEPTH];
  logic [STATUS_BITS-1:0]      status_q [DEPTH];

  always_comb begin
    entry_in = push_entry;
    entry_in.gap = lost_q;
  end

  assign write_index = gray_index(write_gray_q);
  assign full = write_gray_q == {~read_gray_rx[2:1], read_gray_rx[0]};
  assign write = push && !full && !clear_pointer;

  always_ff @(posedge rx_clk) begin
    lost_q <= clear_pointer || (push && !write) || (lost_q && !write);
  end

  always_ff @(posedge rx_clk) begin
    if (clear_pointer) begin
      write_gray_q <= '0;
    end else if (write) begin
      write_gray_q <= gray_increment(write_gray_q);
    end
  end

  // Status-only entries leave the candidate field untouched to save its clock.
  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_index == 2'(i)) begin
        status_q[i] <= entry_in[tmux_pkg::ENTRY_BITS-1:CANDIDATE_BITS];
        if (entry_in.has_candidate) begin
          candidate_q[i] <= entry_in.candidate;
        end
      end
    end
  end

  // Back into core_clk
  logic [2:0] write_gray_core;
  logic       reset_ack_core;

  // write pointer into core_clk, Gray code
  tmux_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_sync_write_pointer (
    .clk (sync_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  // write-side reset acknowledge into core_clk, single bit
  tmux_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_reset_ack (
    .clk (sync_clk),
    .d   (reset_ack_q),
    .q   (reset_ack_core)
  );

  // Read side
  // Both registers change only while the read side is held or an entry waits, and read_active
  // tells the bank's read-side gate so.
  logic       read_hold;
  logic [1:0] read_index;

  assign read_hold = core_reset || reset_request_q || reset_ack_core;
  assign read_active = read_hold || fifo_valid;

  always_ff @(posedge read_clk) begin
    if (core_reset) begin
      reset_request_q <= 1'b1;
    end else if (reset_ack_core) begin
      reset_request_q <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_gray_q <= '0;
    end else if (fifo_pop && fifo_valid) begin
      read_gray_q <= gray_increment(read_gray_q);
    end
  end

  assign fifo_valid = !read_hold && read_gray_q != write_gray_core;

  // Read multiplexer, placed with the storage in the rx cluster
  // The head entry is held data for the bank, qualified by fifo_valid from the write pointer.
  assign read_index = gray_index(read_gray_q);
  assign fifo_entry = {status_q[read_index], candidate_q[read_index]};

endmodule
