// Register file in the core domain. A request from the APB bridge is seen as a change of the
// synchronised request toggle. We copy the held address and data into core flops, execute the access
// in the next cycle and answer in the cycle after, flipping response_toggle with the read data and
// error held beside it. The file also keeps the per-lane error counters and turns the lanes' sync
// levels and the groups' divided rx clocks into status bits. It sits behind its own root clock gate,
// which opens only for an access, an event to count, a sync change, a clear or a reset.
module tmux_regs #(
  parameter int LANES = 16
) (
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   apb_reset,     // presetn synchronised into core_clk
  input  logic                   test_enable,
  input  logic                   sync_clk,      // core_clk at half rate, for the rx status synchronisers

  input  logic                   request_toggle,
  input  logic [9:0]             request_address,
  input  logic                   request_write,
  input  logic [31:0]            request_wdata,
  output logic                   response_toggle,
  output logic [31:0]            response_rdata,
  output logic                   response_error,

  output logic [4:0]             staged_depth,
  output logic [11:0]            staged_orbit,
  output logic [63:0]            staged_order,
  output logic                   apply_request,
  input  logic                   apply_pending,
  input  logic                   order_not_permutation,
  input  logic                   running,
  input  logic                   strobe_ignored_event,
  input  logic                   resync_event,

  output logic [LANES-1:0]       lane_enable,
  output logic [4*LANES-1:0]     expected_sector,
  input  logic [LANES-1:0]       crc_error_event,
  input  logic [LANES-1:0]       corrupt_event,
  input  logic [LANES-1:0]       late_event,
  input  logic [LANES-1:0]       early_event,
  input  logic [LANES-1:0]       incomplete_event,

  // rx domains, synchronised here
  input  logic [LANES-1:0]       lane_in_sync,
  input  logic [LANES/4-1:0]     alive_toggle
);

  localparam int GROUPS = LANES / 4;
  localparam int COUNTERS = 6;
  localparam logic [31:0] ID_VALUE = 32'h544D_5800 + 32'(LANES);

  // Word addresses (paddr[11:2])
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_APPLY = 10'h001;
  localparam logic [9:0] ADDR_ALIGN_DEPTH = 10'h002;
  localparam logic [9:0] ADDR_ORBIT_LENGTH = 10'h003;
  localparam logic [9:0] ADDR_LANE_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_LANE_SYNC = 10'h006;
  localparam logic [9:0] ADDR_LANE_ALIVE = 10'h007;
  localparam logic [9:0] ADDR_SECTOR_ORDER0 = 10'h008;
  localparam logic [9:0] ADDR_SECTOR_ORDER1 = 10'h009;
  localparam logic [9:0] ADDR_SECTOR_ID0 = 10'h00A;
  localparam logic [9:0] ADDR_SECTOR_ID1 = 10'h00B;
  localparam logic [9:0] ADDR_STROBE_COUNTS = 10'h00C;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h00D;
  localparam logic [3:0] LANE_SPACE = 4'b0001;

  localparam logic [11:0] ORBIT_MINIMUM = 12'd64;
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic request_toggle_sync;

  // request toggle into core_clk, single bit
  // request_address, request_write and request_wdata are held data, copied only after this toggle.
  tmux_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_request (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  // Handshake
  logic        toggle_reset;
  logic [2:0]  settle_q;
  logic        response_toggle_q;
  logic        execute_q;
  logic        respond_q;
  logic        accept;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] wdata_q;

  assign toggle_reset = core_reset || apb_reset;
  assign accept = request_toggle_sync != response_toggle_q && !execute_q && !respond_q && settle_q == 3'd0;

  // Root clock gate
  // Everything below runs on regs_clk except the synchronisers (request toggle on core_clk,
  // lane status on sync_clk) and the alive detection, which must see every cycle. The enable is
  // the union of every register's own load condition, so a register never misses a cycle in
  // which it would change.
  logic             regs_clk;
  logic             regs_enable;
  logic [LANES-1:0] lane_sync_core;
  logic [LANES-1:0] lane_sync_previous_q;
  logic [LANES-1:0] lane_events;

  assign lane_events = crc_error_event | corrupt_event | late_event | early_event | incomplete_event;
  assign regs_enable = toggle_reset || settle_q != 3'd0 || accept || execute_q || respond_q
                    || lane_sync_core != lane_sync_previous_q || lane_events != '0
                    || strobe_ignored_event || resync_event;

  tmux_clock_gate u_gate_regs (
    .clk         (core_clk),
    .enable      (regs_enable),
    .test_enable (test_enable),
    .gated_clk   (regs_clk)
  );

  // The bridge clears its request toggle up to four pclk cycles after a reset reaches the pin, which
  // can be later than the end of our own reset. We ignore the request toggle for a few cycles after
  // either reset to avoid executing a stale request.
  always_ff @(posedge regs_clk) begin
    if (toggle_reset) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (toggle_reset) begin
      response_toggle_q <= 1'b0;
      execute_q <= 1'b0;
      respond_q <= 1'b0;
    end else begin
      execute_q <= accept;
      respond_q <= execute_q;
      if (respond_q) begin
        response_toggle_q <= !response_toggle_q;
      end
    end
  end

  always_ff @(posedge regs_clk) begin
    if (accept) begin
      address_q <= request_address;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
  end

  assign response_toggle = response_toggle_q;

  // Address decode
  logic       write_strobe;
  logic       lane_space;
  logic [3:0] lane_index;
  logic       lane_mapped;
  logic       mapped;

  assign write_strobe = execute_q && write_q;
  assign lane_space = address_q[9:6] == LANE_SPACE;
  assign lane_index = address_q[4:1];
  assign lane_mapped = lane_space && !address_q[5] && 32'(lane_index) < LANES;
  assign mapped = address_q <= ADDR_COUNTER_CLEAR || lane_mapped;

  // Configuration registers
  logic config_error_q;
  logic apply_request_q;

  always_ff @(posedge regs_clk) begin
    if (core_reset) begin
      staged_depth <= tmux_pkg::DEPTH_RESET;
      staged_orbit <= tmux_pkg::ORBIT_RESET;
      staged_order <= tmux_pkg::ORDER_RESET;
      lane_enable <= '1;
      config_error_q <= 1'b0;
    end else if (write_strobe) begin
      case (address_q)
        ADDR_ALIGN_DEPTH: staged_depth <= wdata_q[4:0];
        ADDR_ORBIT_LENGTH: begin
          if (wdata_q[11:0] < ORBIT_MINIMUM) begin
            config_error_q <= 1'b1;
          end else begin
            staged_orbit <= wdata_q[11:0];
          end
        end
        ADDR_LANE_ENABLE: lane_enable <= wdata_q[LANES-1:0];
        ADDR_STATUS: begin
          if (wdata_q[2]) begin
            config_error_q <= 1'b0;
          end
        end
        ADDR_SECTOR_ORDER0: staged_order[31:0] <= wdata_q;
        ADDR_SECTOR_ORDER1: staged_order[63:32] <= wdata_q;
        default: ;
      endcase
    end
  end

  // Expected sector IDs, eight lanes a word
  for (genvar l = 0; l < LANES; l++) begin : g_sector
    always_ff @(posedge regs_clk) begin
      if (core_reset) begin
        expected_sector[4*l +: 4] <= 4'(l);
      end else if (write_strobe && address_q == ADDR_SECTOR_ID0 + 10'(l / 8)) begin
        expected_sector[4*l +: 4] <= wdata_q[4*(l % 8) +: 4];
      end
    end
  end

  always_ff @(posedge regs_clk) begin
    if (core_reset) begin
      apply_request_q <= 1'b0;
    end else begin
      apply_request_q <= write_strobe && address_q == ADDR_APPLY && wdata_q[0];
    end
  end

  assign apply_request = apply_request_q;

  // Counter clears
  logic             clear_write;
  logic [LANES-1:0] lane_clear;
  logic             strobe_clear;

  assign clear_write = write_strobe && address_q == ADDR_COUNTER_CLEAR;
  assign lane_clear = clear_write ? wdata_q[LANES-1:0] : '0;
  assign strobe_clear = clear_write && wdata_q[31];

  // Lane sync state into core_clk
  logic [LANES-1:0] sync_loss;

  // lane in-sync levels into core_clk, single bits from each lane's rx domain
  tmux_sync #(
    .WIDTH  (LANES),
    .STAGES (2)
  ) u_sync_lane_sync (
    .clk (sync_clk),
    .d   (lane_in_sync),
    .q   (lane_sync_core)
  );

  always_ff @(posedge regs_clk) begin
    if (core_reset) begin
      lane_sync_previous_q <= '0;
    end else begin
      lane_sync_previous_q <= lane_sync_core;
    end
  end

  assign sync_loss = lane_sync_previous_q & ~lane_sync_core;

  // Error counters, saturating, a clear beats an increment in the same cycle
  logic [7:0] counter_q [LANES][COUNTERS];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [COUNTERS-1:0] event_in;

    assign event_in = {sync_loss[l], incomplete_event[l], early_event[l], late_event[l], corrupt_event[l], crc_error_event[l]};

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      always_ff @(posedge regs_clk) begin
        if (core_reset || lane_clear[l]) begin
          counter_q[l][c] <= '0;
        end else if (event_in[c] && counter_q[l][c] != 8'hFF) begin
          counter_q[l][c] <= counter_q[l][c] + 8'd1;
        end
      end
    end
  end

  logic [7:0] ignored_count_q;
  logic [7:0] resync_count_q;

  always_ff @(posedge regs_clk) begin
    if (core_reset || strobe_clear) begin
      ignored_count_q <= '0;
    end else if (strobe_ignored_event && ignored_count_q != 8'hFF) begin
      ignored_count_q <= ignored_count_q + 8'd1;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (core_reset || strobe_clear) begin
      resync_count_q <= '0;
    end else if (resync_event && resync_count_q != 8'hFF) begin
      resync_count_q <= resync_count_q + 8'd1;
    end
  end

  // Alive detection from the divided rx clocks
  localparam logic [4:0] IDLE_LIMIT = 5'd31;

  logic [GROUPS-1:0] alive_core;
  logic [GROUPS-1:0] alive_previous_q;
  logic [4:0]        idle_count_q [GROUPS];
  logic [LANES-1:0]  lane_alive;

  // divided rx clock toggles into core_clk, single bits from each group's rx domain
  tmux_sync #(
    .WIDTH  (GROUPS),
    .STAGES (2)
  ) u_sync_alive (
    .clk (sync_clk),
    .d   (alive_toggle),
    .q   (alive_core)
  );

  // A group counts as alive while a toggle has been seen within the last 32 cycles. The toggle
  // flips every 8 core cycles while the rx clock runs.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        alive_previous_q[g] <= alive_core[g];
        idle_count_q[g] <= IDLE_LIMIT;
      end else begin
        alive_previous_q[g] <= alive_core[g];
        if (alive_core[g] != alive_previous_q[g]) begin
          idle_count_q[g] <= '0;
        end else if (idle_count_q[g] != IDLE_LIMIT) begin
          idle_count_q[g] <= idle_count_q[g] + 5'd1;
        end
      end
    end

    assign lane_alive[4*g +: 4] = {4{idle_count_q[g] != IDLE_LIMIT}};
  end

  // Read multiplexer
  logic [31:0] read_data;
  logic [63:0] sector_word;

  assign sector_word = 64'(expected_sector);

  always_comb begin
    read_data = '0;
    case (address_q)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_APPLY: read_data[0] = apply_pending;
      ADDR_ALIGN_DEPTH: read_data[4:0] = staged_depth;
      ADDR_ORBIT_LENGTH: read_data[11:0] = staged_orbit;
      ADDR_LANE_ENABLE: read_data[LANES-1:0] = lane_enable;
      ADDR_STATUS: read_data[3:0] = {running, config_error_q, order_not_permutation, apply_pending};
      ADDR_LANE_SYNC: read_data[LANES-1:0] = lane_sync_core;
      ADDR_LANE_ALIVE: read_data[LANES-1:0] = lane_alive;
      ADDR_SECTOR_ORDER0: read_data = staged_order[31:0];
      ADDR_SECTOR_ORDER1: read_data = staged_order[63:32];
      ADDR_SECTOR_ID0: read_data = sector_word[31:0];
      ADDR_SECTOR_ID1: read_data = sector_word[63:32];
      ADDR_STROBE_COUNTS: read_data[15:0] = {resync_count_q, ignored_count_q};
      default: ;
    endcase
  end

  // The counter words are selected one-hot a cycle after the decode, because a binary select
  // would fan out to every counter bit in the channel.
  logic [2*LANES-1:0] counter_select;
  logic [2*LANES-1:0] counter_select_q;
  logic [31:0]        read_data_q;
  logic               error_q;
  logic [31:0]        counter_word;

  always_comb begin
    for (int i = 0; i < 2 * LANES; i++) begin
      counter_select[i] = lane_mapped && {lane_index, address_q[0]} == 5'(i);
    end
  end

  always_ff @(posedge regs_clk) begin
    if (execute_q) begin
      counter_select_q <= write_q ? '0 : counter_select;
      read_data_q <= write_q ? '0 : read_data;
      error_q <= !mapped;
    end
  end

  always_comb begin
    counter_word = '0;
    for (int l = 0; l < LANES; l++) begin
      counter_word = counter_word | ({counter_q[l][3], counter_q[l][2], counter_q[l][1], counter_q[l][0]} & {32{counter_select_q[2*l]}});
      counter_word = counter_word | ({16'h0000, counter_q[l][5], counter_q[l][4]} & {32{counter_select_q[2*l+1]}});
    end
  end

  // Response, held for the bridge until the next request
  always_ff @(posedge regs_clk) begin
    if (respond_q) begin
      response_rdata <= read_data_q | counter_word;
      response_error <= error_q;
    end
  end

endmodule
