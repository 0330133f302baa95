// Four-state check that no control output of the design is unknown once reset has acted
`timescale 1ns/1ps

`ifndef TMUX_LANES
`define TMUX_LANES 12
`endif

module xprop_tb;

  localparam int LANES = `TMUX_LANES;
  localparam int GROUPS = LANES / 4;
  localparam int ORBIT = 3564;
  localparam int CROSSING_CYCLES = 28;
  localparam real CORE_PERIOD_NS = 0.891;
  localparam real RX_PERIOD_NS = 1.782;
  localparam real PCLK_PERIOD_NS = 10.0;
  // Shortest reset of every domain
  localparam real RESET_NS = 40.0;
  localparam real RUN_NS = 2500.0;
  localparam int REPORT_LIMIT = 10;

  logic [GROUPS-1:0] rx_fclk;
  logic [GROUPS-1:0] rx_rst_n;
  logic [16*LANES-1:0] rx_data;
  wire [127:0] slot0_data;
  wire [127:0] slot1_data;
  wire [127:0] slot2_data;
  wire [127:0] slot3_data;
  wire slot0_valid;
  wire slot1_valid;
  wire slot2_valid;
  wire slot3_valid;
  wire [11:0] slot0_xing;
  wire [11:0] slot1_xing;
  wire [11:0] slot2_xing;
  wire [11:0] slot3_xing;
  logic core_clk;
  logic core_rst_n;
  logic xing_strobe;
  logic [11:0] xing_number;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  berounka_tmux dut (
    .rx_fclk     (rx_fclk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .slot0_data  (slot0_data),
    .slot0_valid (slot0_valid),
    .slot0_xing  (slot0_xing),
    .slot1_data  (slot1_data),
    .slot1_valid (slot1_valid),
    .slot1_xing  (slot1_xing),
    .slot2_data  (slot2_data),
    .slot2_valid (slot2_valid),
    .slot2_xing  (slot2_xing),
    .slot3_data  (slot3_data),
    .slot3_valid (slot3_valid),
    .slot3_xing  (slot3_xing),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .xing_strobe (xing_strobe),
    .xing_number (xing_number),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The rx clocks run at one phase per group, as the links have no relation to core_clk.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_rx_clock
    initial begin
      rx_fclk[g] = 1'b0;
      #(0.37 * (g + 1));
      forever #(RX_PERIOD_NS / 2.0) rx_fclk[g] = !rx_fclk[g];
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  // Links
  // Each lane sends back-to-back frames of random candidates for consecutive crossings,
  // with its own lane number as sector ID and a good CRC, so every lane locks and writes.
  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [15:0] word);
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_link
    logic [15:0] frame [14];
    int word_index;
    int crossing;

    task automatic build_frame();
      logic [15:0] crc;
      frame[0] = {12'(crossing), 4'(l)};
      for (int candidate = 0; candidate < 3; candidate++) begin
        logic [63:0] bits;
        bits = {$urandom, $urandom};
        if ($urandom_range(3) == 0) bits[63:60] = 4'd0;
        for (int w = 0; w < 4; w++) frame[2 + 4 * candidate + w] = bits[63 - 16 * w -: 16];
      end
      crc = 16'hFFFF;
      crc = crc_word(crc, frame[0]);
      for (int w = 2; w < 14; w++) crc = crc_word(crc, frame[w]);
      frame[1] = crc;
    endtask

    initial begin
      crossing = 100;
      word_index = 0;
      build_frame();
      rx_data[16 * l +: 16] = 16'h0000;
    end

    always @(posedge rx_fclk[l / 4]) begin
      rx_data[16 * l +: 16] <= #0.4 frame[word_index];
      if (word_index == 13) begin
        word_index <= 0;
        crossing <= (crossing + 1) % ORBIT;
        #0.1 build_frame();
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

  // Crossing strobe, one core cycle in every 28
  int core_cycle;
  int strobe_crossing;
  initial begin
    core_cycle = 0;
    strobe_crossing = 96;
    xing_strobe = 1'b0;
    xing_number = '0;
  end
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle % CROSSING_CYCLES == 0) begin
      xing_strobe <= #0.1 1'b1;
      xing_number <= #0.1 12'(strobe_crossing);
      strobe_crossing <= (strobe_crossing + 1) % ORBIT;
    end else begin
      xing_strobe <= #0.1 1'b0;
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Resets and traffic
  initial begin
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(RESET_NS);
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h008, 32'd3);
    apb_access(1'b1, 12'h004, 32'd1);
    apb_access(1'b0, 12'h014, 32'h0);
    apb_access(1'b0, 12'h018, 32'h0);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b0, 12'h038, 32'h0);
    repeat (50) apb_access(1'b0, 12'h01C, 32'h0);
  end

  // Checks
  // Every output but scan_out is checked on the falling edge of its clock from the end of the
  // shortest reset on. The slot data buses are held to it as well, because a core reset clears
  // them and they keep their value while valid is low. scan_out is left out, because in a
  // netlist it carries the last flop of a chain, which has no value in functional mode.
  localparam int OUTPUTS = 15;
  string output_names [OUTPUTS];
  int checks;
  int unknowns;
  int unknown_count [OUTPUTS];

  task automatic expect_known(input int index, input logic [127:0] value);
    checks++;
    if ((^value) === 1'bx) begin
      unknowns++;
      unknown_count[index]++;
      if (unknowns <= REPORT_LIMIT) $display("UNKNOWN %s = %h at %0.3f ns", output_names[index], value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if ($realtime >= RESET_NS) begin
      expect_known(0, 128'(slot0_valid));
      expect_known(1, 128'(slot1_valid));
      expect_known(2, 128'(slot2_valid));
      expect_known(3, 128'(slot3_valid));
      expect_known(4, 128'(slot0_xing));
      expect_known(5, 128'(slot1_xing));
      expect_known(6, 128'(slot2_xing));
      expect_known(7, 128'(slot3_xing));
      expect_known(8, slot0_data);
      expect_known(9, slot1_data);
      expect_known(10, slot2_data);
      expect_known(11, slot3_data);
    end
  end

  always @(negedge pclk) begin
    if ($realtime >= RESET_NS) begin
      expect_known(12, 128'(pready));
      expect_known(13, 128'(pslverr));
      expect_known(14, 128'(prdata));
    end
  end

  // Activity, so that a run that never leaves reset cannot pass
  int valid_cycles;
  int ready_cycles;
  int candidate_beats;
  always @(negedge core_clk) begin
    valid_cycles += (slot0_valid === 1'b1) + (slot1_valid === 1'b1) + (slot2_valid === 1'b1) + (slot3_valid === 1'b1);
    candidate_beats += (slot0_valid === 1'b1 && slot0_data !== '0) + (slot1_valid === 1'b1 && slot1_data !== '0)
      + (slot2_valid === 1'b1 && slot2_data !== '0) + (slot3_valid === 1'b1 && slot3_data !== '0);
  end
  always @(negedge pclk) ready_cycles += (pready === 1'b1);

  initial begin
    output_names = '{"slot0_valid", "slot1_valid", "slot2_valid", "slot3_valid", "slot0_xing", "slot1_xing",
      "slot2_xing", "slot3_xing", "slot0_data", "slot1_data", "slot2_data", "slot3_data", "pready", "pslverr", "prdata"};
    checks = 0;
    unknowns = 0;
    valid_cycles = 0;
    ready_cycles = 0;
    candidate_beats = 0;
    #(RUN_NS);
    for (int index = 0; index < OUTPUTS; index++) $display("COUNT %s %0d", output_names[index], unknown_count[index]);
    $display("XPROP DONE checks %0d unknowns %0d valid_cycles %0d candidate_beats %0d ready_cycles %0d", checks, unknowns,
             valid_cycles, candidate_beats, ready_cycles);
    $finish;
  end

endmodule
