// Lane front end. We capture the lane at the pin and test one assumed frame position at a time by
// comparing the CRC of words 0 and 2 to 13 with word 1. A bad frame in hunt or presync slips the
// position by one word, three good frames in a row bring the lane into sync, and four bad frames in
// a row take it out again. In sync, every present candidate is pushed into the lane FIFO when its
// last word is in, and the last entry of each frame carries the frame status.
module tmux_lane_rx (
  input  logic                    rx_clk,
  input  logic                    rx_reset,
  input  logic [15:0]             rx_data,
  output logic                    push,
  output logic [tmux_pkg::ENTRY_BITS-1:0] push_entry,
  output logic                    in_sync,
  output logic                    alive_toggle
);

  localparam logic [3:0] LAST_WORD = 4'd13;
  localparam logic [3:0] SLIP_WORD = 4'd14;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = next[15] ^ data[i];
      next = {next[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
    return next;
  endfunction

  // Capture at the pin
  logic [15:0] data_q;

  always_ff @(posedge rx_clk) begin
    data_q <= rx_data;
  end

  // Word position in the assumed frame
  logic [3:0] word_q;
  logic [3:0] word_offset;
  logic       frame_end;
  logic       in_candidate;
  logic [1:0] rank;
  logic [1:0] position;

  assign frame_end = word_q == LAST_WORD;
  assign in_candidate = word_q >= 4'd2 && word_q <= LAST_WORD;
  assign word_offset = word_q - 4'd2;
  assign rank = word_offset[3:2];
  assign position = word_offset[1:0];

  // CRC over words 0 and 2 to 13
  logic [15:0] crc_q;
  logic [15:0] received_crc_q;
  logic [15:0] crc_next;
  logic        frame_good;

  assign crc_next = crc_update(word_q == 4'd0 ? CRC_INIT : crc_q, data_q);
  assign frame_good = crc_next == received_crc_q;

  // Every data flop below is written before it is read, so only the control flops are reset.
  always_ff @(posedge rx_clk) begin
    if (word_q != 4'd1) begin
      crc_q <= crc_next;
    end
    if (word_q == 4'd1) begin
      received_crc_q <= data_q;
    end
  end

  // Alignment state
  logic       in_sync_q;
  logic       presync_q;
  logic [1:0] frame_count_q;
  logic       slip;

  assign slip = frame_end && !frame_good && !in_sync_q;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      word_q <= '0;
    end else if (slip) begin
      word_q <= SLIP_WORD;
    end else if (frame_end || word_q == SLIP_WORD) begin
      word_q <= '0;
    end else begin
      word_q <= word_q + 4'd1;
    end
  end

  // frame_count_q counts good frames in presync and bad frames in sync
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      in_sync_q <= 1'b0;
      presync_q <= 1'b0;
      frame_count_q <= '0;
    end else if (frame_end) begin
      if (in_sync_q) begin
        if (frame_good) begin
          frame_count_q <= '0;
        end else if (frame_count_q == 2'd3) begin
          in_sync_q <= 1'b0;
          frame_count_q <= '0;
        end else begin
          frame_count_q <= frame_count_q + 2'd1;
        end
      end else if (presync_q) begin
        if (!frame_good) begin
          presync_q <= 1'b0;
          frame_count_q <= '0;
        end else if (frame_count_q == 2'd1) begin
          presync_q <= 1'b0;
          in_sync_q <= 1'b1;
          frame_count_q <= '0;
        end else begin
          frame_count_q <= frame_count_q + 2'd1;
        end
      end else if (frame_good) begin
        presync_q <= 1'b1;
        frame_count_q <= '0;
      end
    end
  end

  assign in_sync = in_sync_q;

  // Header and candidate assembly
  logic [15:0] header_q;
  logic [2:0]  present_q;
  logic [15:0] part_q [3];
  logic        present_now;
  logic [15:0] candidate_word;

  assign present_now = position == 2'd0 ? data_q[15:12] != 4'd0 : present_q[rank];

  // Zero without a present candidate, so that idle payload toggles stay off the part registers and
  // the FIFO storage inputs.
  assign candidate_word = present_now ? data_q : 16'h0000;

  always_ff @(posedge rx_clk) begin
    if (in_sync_q && word_q == 4'd0) begin
      header_q <= data_q;
    end
    if (in_sync_q && in_candidate && position == 2'd0) begin
      present_q[rank] <= present_now;
    end
    for (int i = 0; i < 3; i++) begin
      if (in_sync_q && in_candidate && present_now && position == 2'(i)) begin
        part_q[i] <= candidate_word;
      end
    end
  end

  // FIFO push
  tmux_pkg::fifo_entry_t entry;
  logic        last;

  assign last = rank == 2'd2;
  assign push = in_sync_q && in_candidate && position == 2'd3 && (present_now || last);

  always_comb begin
    entry.gap = 1'b0;
    entry.candidate = {part_q[0], part_q[1], part_q[2], candidate_word};
    entry.crossing = header_q[15:4];
    entry.sector = header_q[3:0];
    entry.rank = rank;
    entry.has_candidate = present_now;
    entry.last = last;
    entry.crc_ok = last && frame_good;
    entry.mask = last ? present_q : 3'b000;
  end

  assign push_entry = entry;

  // Divided rx clock for the alive detection in the core
  logic [2:0] divider_q;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      divider_q <= '0;
    end else begin
      divider_q <= divider_q + 3'd1;
    end
  end

  assign alive_toggle = divider_q[2];

endmodule
