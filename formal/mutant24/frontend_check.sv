// One lane front end and its FIFO, checked for the entry rule that the bank miter assumes

module frontend_check (
  input wire        rx_clk,
  input wire        core_clk,
  input wire        rx_reset_in,
  input wire        core_reset_in,
  input wire [15:0] rx_data,
  input wire        fifo_pop,
  input wire        neighbour_active
);

  // Clock edges
  reg rx_clk_past = 1'b1;
  reg core_clk_past = 1'b1;

  always @($global_clock) begin
    rx_clk_past <= rx_clk;
    core_clk_past <= core_clk;
  end

  wire rx_rise = rx_clk && !rx_clk_past;
  wire core_rise = core_clk && !core_clk_past;

  // core_clk runs at twice the rx rate, so it rises at least once between two rx_clk
  // rises. The rx clock may stop at any time.
`ifndef CORE_CLOCK_FREE
  reg rx_rise_seen = 1'b0;

  always @($global_clock) begin
    if (core_rise) rx_rise_seen <= 1'b0;
    else if (rx_rise) rx_rise_seen <= 1'b1;
  end

  always @* begin
    if (rx_rise && !core_rise) assume (!rx_rise_seen);
  end
`endif

  // Resets as their synchronisers deliver them. At power-up each domain is reset for its
  // first edges (eight core, four rx), however late its clock starts. Every later reset
  // lasts at least four edges of its own clock, far less than the 40 ns pin minimum.
  reg       rx_reset = 1'b1;
  reg       core_reset = 1'b1;
  reg [2:0] rx_reset_edges = 3'd0;
  reg [2:0] core_reset_edges = 3'd0;
  reg [2:0] rx_start_edges = 3'd0;
  reg [3:0] core_start_edges = 4'd0;

  wire rx_start = rx_start_edges != 3'd4;
  wire core_start = core_start_edges != 4'd8;

  always @(posedge rx_clk) begin
    rx_reset <= rx_reset_in || rx_start;
    rx_reset_edges <= !rx_reset ? 3'd0 : rx_reset_edges == 3'd4 ? 3'd4 : rx_reset_edges + 3'd1;
    if (rx_start) rx_start_edges <= rx_start_edges + 3'd1;
  end

  always @(posedge core_clk) begin
    core_reset <= core_reset_in || core_start;
    core_reset_edges <= !core_reset ? 3'd0 : core_reset_edges == 3'd4 ? 3'd4 : core_reset_edges + 3'd1;
    if (core_start) core_start_edges <= core_start_edges + 4'd1;
  end

  always @* begin
    if (rx_reset && rx_reset_edges != 3'd4) assume (rx_reset_in);
    if (core_reset && core_reset_edges != 3'd4) assume (core_reset_in);
  end

  // Half-rate synchroniser clock, as the top's u_gate_sync makes it: every second core_clk
  // rise, and every rise while the core is in reset. The enable is taken while core_clk is
  // low, like the latch of the clock gate cell.
  reg sync_phase = 1'b1;
  reg sync_open = 1'b1;

  always @(posedge core_clk) begin
    sync_phase <= core_reset || !sync_phase;
  end

  always @($global_clock) begin
    if (!core_clk) sync_open <= sync_phase;
  end

  wire sync_clk = core_clk && sync_open;

  // Read-side clock, as the top's u_gate_fifo_read makes it: open while this lane or the other
  // lane of its bank is active. The other lane is a free input.
  wire read_active;
  reg  read_open = 1'b1;

  always @($global_clock) begin
    if (!core_clk) read_open <= read_active || neighbour_active;
  end

  wire read_clk = core_clk && read_open;

  // Lane
  wire        push;
  wire [88:0] push_entry;
  wire        fifo_valid;
  wire [88:0] fifo_entry;

  tmux_lane_rx u_lane_rx (
    .rx_clk       (rx_clk),
    .rx_reset     (rx_reset),
    .rx_data      (rx_data),
    .push         (push),
    .push_entry   (push_entry),
    .in_sync      (),
    .alive_toggle ()
  );

  tmux_lane_fifo u_lane_fifo (
    .rx_clk      (rx_clk),
    .rx_reset    (rx_reset),
    .push        (push),
    .push_entry  (push_entry),
    .read_clk    (read_clk),
    .core_reset  (core_reset),
    .sync_clk    (sync_clk),
    .read_active (read_active),
    .fifo_valid  (fifo_valid),
    .fifo_entry  (fifo_entry),
    .fifo_pop    (fifo_pop)
  );

  // Entry rule at the read side, in every global step after the start:
  // entry fields gap [88], mask [87:85], last [79], has_candidate [78], rank [77:76]
  always @* begin
    if (!core_start && fifo_valid && fifo_entry[79])
      assert (fifo_entry[77:76] == 2'd2 && fifo_entry[78] == fifo_entry[87]);
  end

endmodule
