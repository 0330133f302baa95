// Miter of the readout path against itself with mutant 106 switched on in one sequencer

// Crossbar and slot ports, wired as in berounka_tmux
module readout_tail (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire [767:0] lane_data,
  input  wire [11:0]  lane_present,
  input  wire         crossing_present,
  input  wire [63:0]  order,
  input  wire         select_load,
  input  wire [2:0]   select_beat,
  input  wire         beat_load,
  input  wire         first_beat,
  input  wire [3:0]   slot_select,
  input  wire [11:0]  slot_crossing,
  output wire [127:0] beat_data,
  output wire [1:0]   beat_present,
  output wire [511:0] slot_data,
  output wire [3:0]   slot_valid,
  output wire [47:0]  slot_xing
);

  tmux_crossbar u_crossbar (
    .clk              (clk),
    .test_enable      (test_enable),
    .lane_data        (lane_data),
    .lane_present     (lane_present),
    .crossing_present (crossing_present),
    .order            (order),
    .select_load      (select_load),
    .select_beat      (select_beat),
    .beat_data        (beat_data),
    .beat_present     (beat_present)
  );

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      tmux_slot_port u_slot_port (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .selected     (slot_select[s]),
        .beat_load    (beat_load),
        .first_beat   (first_beat),
        .crossing     (slot_crossing),
        .beat_data    (beat_data),
        .beat_present (beat_present),
        .slot_data    (slot_data[128*s +: 128]),
        .slot_valid   (slot_valid[s]),
        .slot_xing    (slot_xing[12*s +: 12])
      );
    end
  endgenerate

endmodule

module readout_miter (
  input wire          reset_in,
  input wire          scan_enable_in,
  input wire          strobe_in,
  input wire [11:0]   number_in,
  input wire [4:0]    staged_depth_in,
  input wire [11:0]   staged_orbit_in,
  input wire [63:0]   staged_order_in,
  input wire          apply_request_in,
  input wire [11:0]   lane_enable_in,
  input wire [11:0]   lane_reset_in,
  input wire [47:0]   expected_sector_in,
  input wire [11:0]   fifo_valid_in,
  input wire [1067:0] fifo_entry_in,
  input wire [383:0]  read_data
);

  // Core clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change only at the core clock edge, like the flops that drive them in the design.
  // The start state is free, and so is the reset in every cycle.
  reg          reset;
  reg          scan_enable;
  reg          strobe;
  reg [11:0]   number;
  reg [4:0]    staged_depth;
  reg [11:0]   staged_orbit;
  reg [63:0]   staged_order;
  reg          apply_request;
  reg [11:0]   lane_enable;
  reg [11:0]   lane_reset;
  reg [47:0]   expected_sector;
  reg [11:0]   fifo_valid;
  reg [1067:0] fifo_entry;

  always @(posedge clk) begin
    reset <= reset_in;
    scan_enable <= scan_enable_in;
    strobe <= strobe_in;
    number <= number_in;
    staged_depth <= staged_depth_in;
    staged_orbit <= staged_orbit_in;
    staged_order <= staged_order_in;
    apply_request <= apply_request_in;
    lane_enable <= lane_enable_in;
    lane_reset <= lane_reset_in;
    expected_sector <= expected_sector_in;
    fifo_valid <= fifo_valid_in;
    fifo_entry <= fifo_entry_in;
  end

  // Two sequencers
  wire        original_apply_pending;
  wire        original_not_permutation;
  wire        original_running;
  wire        original_ignored;
  wire        original_resync;
  wire [69:0] original_control;
  wire [63:0] original_order;
  wire        original_select_load;
  wire [2:0]  original_select_beat;
  wire        original_beat_load;
  wire        original_first_beat;
  wire [3:0]  original_slot_select;
  wire [11:0] original_slot_crossing;

  wire        mutated_apply_pending;
  wire        mutated_not_permutation;
  wire        mutated_running;
  wire        mutated_ignored;
  wire        mutated_resync;
  wire [69:0] mutated_control;
  wire [63:0] mutated_order;
  wire        mutated_select_load;
  wire [2:0]  mutated_select_beat;
  wire        mutated_beat_load;
  wire        mutated_first_beat;
  wire [3:0]  mutated_slot_select;
  wire [11:0] mutated_slot_crossing;

  tmux_sequencer original_sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .mutant                (1'b0),
    .xing_strobe           (strobe),
    .xing_number           (number),
    .staged_depth          (staged_depth),
    .staged_orbit          (staged_orbit),
    .staged_order          (staged_order),
    .apply_request         (apply_request),
    .apply_pending         (original_apply_pending),
    .order_not_permutation (original_not_permutation),
    .running               (original_running),
    .strobe_ignored_event  (original_ignored),
    .resync_event          (original_resync),
    .bank_control          (original_control),
    .order                 (original_order),
    .select_load           (original_select_load),
    .select_beat           (original_select_beat),
    .beat_load             (original_beat_load),
    .first_beat            (original_first_beat),
    .slot_select           (original_slot_select),
    .slot_crossing         (original_slot_crossing)
  );

  tmux_sequencer mutated_sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .mutant                (1'b1),
    .xing_strobe           (strobe),
    .xing_number           (number),
    .staged_depth          (staged_depth),
    .staged_orbit          (staged_orbit),
    .staged_order          (staged_order),
    .apply_request         (apply_request),
    .apply_pending         (mutated_apply_pending),
    .order_not_permutation (mutated_not_permutation),
    .running               (mutated_running),
    .strobe_ignored_event  (mutated_ignored),
    .resync_event          (mutated_resync),
    .bank_control          (mutated_control),
    .order                 (mutated_order),
    .select_load           (mutated_select_load),
    .select_beat           (mutated_select_beat),
    .beat_load             (mutated_beat_load),
    .first_beat            (mutated_first_beat),
    .slot_select           (mutated_slot_select),
    .slot_crossing         (mutated_slot_crossing)
  );

  // One set of banks serves both sides. It takes the original sequencer's controls, which the
  // assertions below hold equal to the mutated one's, so the mutated side sees exactly the banks
  // that its own controls would drive.
  wire [767:0] lane_data;
  wire [11:0]  lane_present;
  wire [5:0]   bank_crossing_present;

  genvar b;
  generate
    for (b = 0; b < 6; b = b + 1) begin : g_bank
      tmux_bank u_bank (
        .clk                    (clk),
        .reset                  (reset),
        .test_enable            (scan_enable),
        .fifo_valid             (fifo_valid[2*b +: 2]),
        .fifo_entry             (fifo_entry[178*b +: 178]),
        .fifo_pop               (),
        .lane_enable            (lane_enable[2*b +: 2]),
        .lane_reset             (lane_reset[2*b +: 2]),
        .expected_sector        (expected_sector[8*b +: 8]),
        .control                (original_control),
        .lane_data              (lane_data[128*b +: 128]),
        .lane_present           (lane_present[2*b +: 2]),
        .crossing_present       (bank_crossing_present[b]),
        .crc_error_event        (),
        .corrupt_event          (),
        .late_event             (),
        .early_event            (),
        .incomplete_event       (),
        .\u_sram.u_ram.clk      (),
        .\u_sram.u_ram.ce_in    (),
        .\u_sram.u_ram.we_in    (),
        .\u_sram.u_ram.addr_in  (),
        .\u_sram.u_ram.wd_in    (),
        .\u_sram.u_ram.rd_out   (read_data[64*b +: 64])
      );
    end
  endgenerate

  // The bad input banks_cut gives the crossbars free present flags in place of the banks' own.
  wire [11:0] tail_present;
  wire        tail_crossing_present;

`ifdef BANKS_CUT
  reg [11:0] free_present;
  reg        free_crossing_present;

  always @(posedge clk) begin
    free_present <= $anyseq;
    free_crossing_present <= $anyseq;
  end

  assign tail_present = free_present;
  assign tail_crossing_present = free_crossing_present;
`else
  assign tail_present = lane_present;
  assign tail_crossing_present = bank_crossing_present != 6'd0;
`endif

  // Two crossbars with their slot ports
  wire [127:0] original_beat_data;
  wire [1:0]   original_beat_present;
  wire [511:0] original_slot_data;
  wire [3:0]   original_slot_valid;
  wire [47:0]  original_slot_xing;

  wire [127:0] mutated_beat_data;
  wire [1:0]   mutated_beat_present;
  wire [511:0] mutated_slot_data;
  wire [3:0]   mutated_slot_valid;
  wire [47:0]  mutated_slot_xing;

  readout_tail original_tail (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_enable),
    .lane_data        (lane_data),
    .lane_present     (tail_present),
    .crossing_present (tail_crossing_present),
    .order            (original_order),
    .select_load      (original_select_load),
    .select_beat      (original_select_beat),
    .beat_load        (original_beat_load),
    .first_beat       (original_first_beat),
    .slot_select      (original_slot_select),
    .slot_crossing    (original_slot_crossing),
    .beat_data        (original_beat_data),
    .beat_present     (original_beat_present),
    .slot_data        (original_slot_data),
    .slot_valid       (original_slot_valid),
    .slot_xing        (original_slot_xing)
  );

  readout_tail mutated_tail (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_enable),
    .lane_data        (lane_data),
    .lane_present     (tail_present),
    .crossing_present (tail_crossing_present),
    .order            (mutated_order),
    .select_load      (mutated_select_load),
    .select_beat      (mutated_select_beat),
    .beat_load        (mutated_beat_load),
    .first_beat       (mutated_first_beat),
    .slot_select      (mutated_slot_select),
    .slot_crossing    (mutated_slot_crossing),
    .beat_data        (mutated_beat_data),
    .beat_present     (mutated_beat_present),
    .slot_data        (mutated_slot_data),
    .slot_valid       (mutated_slot_valid),
    .slot_xing        (mutated_slot_xing)
  );

  // Every sequencer output but select_load, and every slot output, in every step
  always @* begin
    assert (mutated_apply_pending == original_apply_pending);
    assert (mutated_not_permutation == original_not_permutation);
    assert (mutated_running == original_running);
    assert (mutated_ignored == original_ignored);
    assert (mutated_resync == original_resync);
    assert (mutated_control == original_control);
    assert (mutated_order == original_order);
    assert (mutated_select_beat == original_select_beat);
    assert (mutated_beat_load == original_beat_load);
    assert (mutated_first_beat == original_first_beat);
    assert (mutated_slot_select == original_slot_select);
    assert (mutated_slot_crossing == original_slot_crossing);
    assert (mutated_slot_data == original_slot_data);
    assert (mutated_slot_valid == original_slot_valid);
    assert (mutated_slot_xing == original_slot_xing);
  end

  // The crossbar outputs do differ after a core reset. They reach no slot register, and only
  // the bad input beat_data compares them.
`ifdef BEAT_DATA
  always @* begin
    assert (mutated_beat_data == original_beat_data);
    assert (mutated_beat_present == original_beat_present);
  end
`endif

endmodule
