// Berounka-TMUX, Lane time-multiplexing input demultiplexer

// Lane count of the build, set by the design description of each level
`ifndef TMUX_LANES
`define TMUX_LANES 12
`endif

module berounka_tmux #(
  parameter int LANES = `TMUX_LANES
) (
  // West edge
  input  logic [LANES/4-1:0]    rx_fclk,
  input  logic [LANES/4-1:0]    rx_rst_n,
  input  logic [16*LANES-1:0]   rx_data,

  // East edge
  output logic [127:0]          slot0_data,
  output logic                  slot0_valid,
  output logic [11:0]           slot0_xing,
  output logic [127:0]          slot1_data,
  output logic                  slot1_valid,
  output logic [11:0]           slot1_xing,
  output logic [127:0]          slot2_data,
  output logic                  slot2_valid,
  output logic [11:0]           slot2_xing,
  output logic [127:0]          slot3_data,
  output logic                  slot3_valid,
  output logic [11:0]           slot3_xing,

  // South edge
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  xing_strobe,
  input  logic [11:0]           xing_number,

  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // Scan chains are stitched in the flow, so scan_in has no reader in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  localparam int GROUPS = LANES / 4;
  localparam int BANKS = LANES / 2;
  localparam int SLOTS = 4;
  localparam int ENTRY_BITS = tmux_pkg::ENTRY_BITS;

  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic apb_reset;
  logic core_reset_pclk;
  logic apb_reset_core;
  logic [GROUPS-1:0] rx_reset;

  tmux_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  tmux_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  tmux_reset_sync u_core_reset_pclk_sync (
    .clk        (pclk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_pclk)
  );

  tmux_reset_sync u_pclk_reset_core_sync (
    .clk        (core_clk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset_core)
  );

  logic [GROUPS-1:0] rx_reset_n_core;
  logic [LANES-1:0] lane_reset;

  // Half-rate synchroniser clock
  // The core-side synchronisers of the FIFO pointers, the FIFO reset acknowledge and the lane
  // status sample on every second core_clk edge, which leaves each stage a full 1782 ps to
  // settle. The phase is held high in a core reset, so the gate then passes every edge.
  logic sync_phase_q;
  logic sync_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sync_phase_q <= 1'b1;
    end else begin
      sync_phase_q <= !sync_phase_q;
    end
  end

  tmux_clock_gate u_gate_sync (
    .clk         (core_clk),
    .enable      (sync_phase_q),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tmux_reset_sync u_rx_reset_sync (
      .clk        (rx_fclk[g]),
      .reset_n_in (rx_rst_n[g]),
      .test_mode  (test_mode),
      .reset      (rx_reset[g])
    );

    // rx reset into core_clk, single bit
    // An rx reset cuts the frames in its lane FIFOs, so the bank writers drop their
    // frame tracking for the four lanes while it lasts. The 40 ns pulse spans many
    // edges of the half-rate clock.
    tmux_sync #(
      .WIDTH  (1),
      .STAGES (2)
    ) u_sync_rx_reset (
      .clk (sync_clk),
      .d   (rx_rst_n[g]),
      .q   (rx_reset_n_core[g])
    );

    assign lane_reset[4*g +: 4] = {4{!rx_reset_n_core[g]}};
  end

  // Lane front ends and FIFOs
  logic [BANKS-1:0] fifo_read_clk;
  logic [LANES-1:0] fifo_read_active;
  logic [LANES-1:0] lane_in_sync;
  // Only lane 4g's divided clock is watched, the other lanes of the group share its clock.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_alive_toggle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0] group_alive_toggle;
  logic [LANES-1:0] fifo_valid;
  logic [ENTRY_BITS*LANES-1:0] fifo_entry;
  logic [LANES-1:0] fifo_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic push;
    logic [ENTRY_BITS-1:0] push_entry;

    tmux_lane_rx u_lane_rx (
      .rx_clk       (rx_fclk[l/4]),
      .rx_reset     (rx_reset[l/4]),
      .rx_data      (rx_data[16*l +: 16]),
      .push         (push),
      .push_entry   (push_entry),
      .in_sync      (lane_in_sync[l]),
      .alive_toggle (lane_alive_toggle[l])
    );

    tmux_lane_fifo u_lane_fifo (
      .rx_clk      (rx_fclk[l/4]),
      .rx_reset    (rx_reset[l/4]),
      .push        (push),
      .push_entry  (push_entry),
      .read_clk    (fifo_read_clk[l/2]),
      .core_reset  (core_reset),
      .sync_clk    (sync_clk),
      .read_active (fifo_read_active[l]),
      .fifo_valid  (fifo_valid[l]),
      .fifo_entry  (fifo_entry[ENTRY_BITS*l +: ENTRY_BITS]),
      .fifo_pop    (fifo_pop[l])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_alive
    assign group_alive_toggle[g] = lane_alive_toggle[4*g];
  end

  // Register file and APB bridge
  logic request_toggle;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic response_toggle;
  logic [31:0] response_rdata;
  logic response_error;
  logic [4:0] staged_depth;
  logic [11:0] staged_orbit;
  logic [63:0] staged_order;
  logic apply_request;
  logic apply_pending;
  logic order_not_permutation;
  logic running;
  logic strobe_ignored_event;
  logic resync_event;
  logic [LANES-1:0] lane_enable;
  logic [4*LANES-1:0] expected_sector;
  logic [LANES-1:0] crc_error_event;
  logic [LANES-1:0] corrupt_event;
  logic [LANES-1:0] late_event;
  logic [LANES-1:0] early_event;
  logic [LANES-1:0] incomplete_event;

  tmux_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .core_reset      (core_reset_pclk),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  tmux_regs #(
    .LANES (LANES)
  ) u_regs (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .apb_reset             (apb_reset_core),
    .test_enable           (scan_en),
    .sync_clk              (sync_clk),
    .request_toggle        (request_toggle),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_wdata         (request_wdata),
    .response_toggle       (response_toggle),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .staged_depth          (staged_depth),
    .staged_orbit          (staged_orbit),
    .staged_order          (staged_order),
    .apply_request         (apply_request),
    .apply_pending         (apply_pending),
    .order_not_permutation (order_not_permutation),
    .running               (running),
    .strobe_ignored_event  (strobe_ignored_event),
    .resync_event          (resync_event),
    .lane_enable           (lane_enable),
    .expected_sector       (expected_sector),
    .crc_error_event       (crc_error_event),
    .corrupt_event         (corrupt_event),
    .late_event            (late_event),
    .early_event           (early_event),
    .incomplete_event      (incomplete_event),
    .lane_in_sync          (lane_in_sync),
    .alive_toggle          (group_alive_toggle)
  );

  // Crossing sequencer
  tmux_pkg::bank_control_t bank_control;
  logic [63:0] order;
  logic select_load;
  logic [2:0] select_beat;
  logic beat_load;
  logic first_beat;
  logic [SLOTS-1:0] slot_select;
  logic [11:0] slot_crossing;

  tmux_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .xing_strobe           (xing_strobe),
    .xing_number           (xing_number),
    .staged_depth          (staged_depth),
    .staged_orbit          (staged_orbit),
    .staged_order          (staged_order),
    .apply_request         (apply_request),
    .apply_pending         (apply_pending),
    .order_not_permutation (order_not_permutation),
    .running               (running),
    .strobe_ignored_event  (strobe_ignored_event),
    .resync_event          (resync_event),
    .bank_control          (bank_control),
    .order                 (order),
    .select_load           (select_load),
    .select_beat           (select_beat),
    .beat_load             (beat_load),
    .first_beat            (first_beat),
    .slot_select           (slot_select),
    .slot_crossing         (slot_crossing)
  );

  // Banks
  logic [64*LANES-1:0] lane_data;
  logic [LANES-1:0] lane_present;
  logic [BANKS-1:0] bank_crossing_present;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // FIFO read sides of the bank's two lanes
    tmux_clock_gate u_gate_fifo_read (
      .clk         (core_clk),
      .enable      (fifo_read_active[2*b +: 2] != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (fifo_read_clk[b])
    );

    tmux_bank u_bank (
      .clk              (core_clk),
      .reset            (core_reset),
      .test_enable      (scan_en),
      .fifo_valid       (fifo_valid[2*b +: 2]),
      .fifo_entry       (fifo_entry[2*ENTRY_BITS*b +: 2*ENTRY_BITS]),
      .fifo_pop         (fifo_pop[2*b +: 2]),
      .lane_enable      (lane_enable[2*b +: 2]),
      .lane_reset       (lane_reset[2*b +: 2]),
      .expected_sector  (expected_sector[8*b +: 8]),
      .control          (bank_control),
      .lane_data        (lane_data[128*b +: 128]),
      .lane_present     (lane_present[2*b +: 2]),
      .crossing_present (bank_crossing_present[b]),
      .crc_error_event  (crc_error_event[2*b +: 2]),
      .corrupt_event    (corrupt_event[2*b +: 2]),
      .late_event       (late_event[2*b +: 2]),
      .early_event      (early_event[2*b +: 2]),
      .incomplete_event (incomplete_event[2*b +: 2])
    );
  end

  // Crossbar and slot ports
  logic [127:0] beat_data;
  logic [1:0] beat_present;
  logic [127:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [11:0] slot_xing [SLOTS];

  tmux_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk              (core_clk),
    .test_enable      (scan_en),
    .lane_data        (lane_data),
    .lane_present     (lane_present),
    .crossing_present (bank_crossing_present != '0),
    .order            (order),
    .select_load      (select_load),
    .select_beat      (select_beat),
    .beat_data        (beat_data),
    .beat_present     (beat_present)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    tmux_slot_port u_slot_port (
      .clk          (core_clk),
      .reset        (core_reset),
      .test_enable  (scan_en),
      .selected     (slot_select[s]),
      .beat_load    (beat_load),
      .first_beat   (first_beat),
      .crossing     (slot_crossing),
      .beat_data    (beat_data),
      .beat_present (beat_present),
      .slot_data    (slot_data[s]),
      .slot_valid   (slot_valid[s]),
      .slot_xing    (slot_xing[s])
    );
  end

  assign slot0_data = slot_data[0];
  assign slot0_valid = slot_valid[0];
  assign slot0_xing = slot_xing[0];
  assign slot1_data = slot_data[1];
  assign slot1_valid = slot_valid[1];
  assign slot1_xing = slot_xing[1];
  assign slot2_data = slot_data[2];
  assign slot2_valid = slot_valid[2];
  assign slot2_xing = slot_xing[2];
  assign slot3_data = slot_data[3];
  assign slot3_valid = slot_valid[3];
  assign slot3_xing = slot_xing[3];

endmodule
