// Miter of tmux_bank against itself with mutant 24 switched on

module bank_miter (
  input wire         reset_in,
  input wire [1:0]   fifo_valid_in,
  input wire [177:0] fifo_entry_in,
  input wire [1:0]   lane_enable_in,
  input wire [1:0]   lane_reset_in,
  input wire [7:0]   expected_sector_in,
  input wire [69:0]  control_in,
  input wire [63:0]  read_data
);

  // Core clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change only at the core clock edge, like the flops that drive them in the
  // design. The first edge resets the bank.
  reg         reset = 1'b1;
  reg [1:0]   fifo_valid;
  reg [177:0] fifo_entry;
  reg [1:0]   lane_enable;
  reg [1:0]   lane_reset;
  reg [7:0]   expected_sector;
  reg [69:0]  control;

  always @(posedge clk) begin
    reset <= reset_in;
    fifo_valid <= fifo_valid_in;
    fifo_entry <= fifo_entry_in;
    lane_enable <= lane_enable_in;
    lane_reset <= lane_reset_in;
    expected_sector <= expected_sector_in;
    control <= control_in;
  end

  // Entry rule of the lane front end, on every entry that the bank can take out of reset:
  // entry fields gap [88], mask [87:85], last [79], has_candidate [78], rank [77:76], 89 bits a lane
`ifndef FREE_ENTRY
  always @* begin
    if (!reset && fifo_valid[0] && fifo_entry[79])
      assume (fifo_entry[77:76] == 2'd2 && fifo_entry[78] == fifo_entry[87]);
    if (!reset && fifo_valid[1] && fifo_entry[89 + 79])
      assume (fifo_entry[89 + 77:89 + 76] == 2'd2 && fifo_entry[89 + 78] == fifo_entry[89 + 87]);
  end
`endif

  // Two copies
  wire [1:0]   original_pop;
  wire [127:0] original_lane_data;
  wire [1:0]   original_lane_present;
  wire         original_crossing_present;
  wire [9:0]   original_events;
  wire         original_sram_clk;
  wire         original_sram_ce;
  wire         original_sram_we;
  wire [7:0]   original_sram_addr;
  wire [63:0]  original_sram_wdata;

  wire [1:0]   mutated_pop;
  wire [127:0] mutated_lane_data;
  wire [1:0]   mutated_lane_present;
  wire         mutated_crossing_present;
  wire [9:0]   mutated_events;
  wire         mutated_sram_clk;
  wire         mutated_sram_ce;
  wire         mutated_sram_we;
  wire [7:0]   mutated_sram_addr;
  wire [63:0]  mutated_sram_wdata;

  tmux_bank original (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (1'b0),
    .mutant                 (1'b0),
    .fifo_valid             (fifo_valid),
    .fifo_entry             (fifo_entry),
    .fifo_pop               (original_pop),
    .lane_enable            (lane_enable),
    .lane_reset             (lane_reset),
    .expected_sector        (expected_sector),
    .control                (control),
    .lane_data              (original_lane_data),
    .lane_present           (original_lane_present),
    .crossing_present       (original_crossing_present),
    .crc_error_event        (original_events[1:0]),
    .corrupt_event          (original_events[3:2]),
    .late_event             (original_events[5:4]),
    .early_event            (original_events[7:6]),
    .incomplete_event       (original_events[9:8]),
    .\u_sram.u_ram.clk      (original_sram_clk),
    .\u_sram.u_ram.ce_in    (original_sram_ce),
    .\u_sram.u_ram.we_in    (original_sram_we),
    .\u_sram.u_ram.addr_in  (original_sram_addr),
    .\u_sram.u_ram.wd_in    (original_sram_wdata),
    .\u_sram.u_ram.rd_out   (read_data)
  );

  tmux_bank mutated (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (1'b0),
    .mutant                 (1'b1),
    .fifo_valid             (fifo_valid),
    .fifo_entry             (fifo_entry),
    .fifo_pop               (mutated_pop),
    .lane_enable            (lane_enable),
    .lane_reset             (lane_reset),
    .expected_sector        (expected_sector),
    .control                (control),
    .lane_data              (mutated_lane_data),
    .lane_present           (mutated_lane_present),
    .crossing_present       (mutated_crossing_present),
    .crc_error_event        (mutated_events[1:0]),
    .corrupt_event          (mutated_events[3:2]),
    .late_event             (mutated_events[5:4]),
    .early_event            (mutated_events[7:6]),
    .incomplete_event       (mutated_events[9:8]),
    .\u_sram.u_ram.clk      (mutated_sram_clk),
    .\u_sram.u_ram.ce_in    (mutated_sram_ce),
    .\u_sram.u_ram.we_in    (mutated_sram_we),
    .\u_sram.u_ram.addr_in  (mutated_sram_addr),
    .\u_sram.u_ram.wd_in    (mutated_sram_wdata),
    .\u_sram.u_ram.rd_out   (read_data)
  );

  // Both copies read the same SRAM data, which stands for any SRAM only as long as both
  // drive the same SRAM pins. So the pins are compared with the outputs.
  always @* begin
    assert (mutated_pop == original_pop);
    assert (mutated_lane_data == original_lane_data);
    assert (mutated_lane_present == original_lane_present);
    assert (mutated_crossing_present == original_crossing_present);
    assert (mutated_events == original_events);
    assert (mutated_sram_clk == original_sram_clk);
    assert (mutated_sram_ce == original_sram_ce);
    assert (mutated_sram_we == original_sram_we);
    assert (mutated_sram_addr == original_sram_addr);
    assert (mutated_sram_wdata == original_sram_wdata);
  end

endmodule
