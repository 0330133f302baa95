// Self-checking top-level testbench of Berounka-TMUX
`timescale 1ns/1ps

module berounka_tmux_tb;
  import tmux_model_pkg::*;

  // Link content of a lane
  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_ALTERNATE = 3;
  localparam int MODE_ONE = 4;
  localparam int MODE_COMPLETE = 5;

  localparam real FIRST_EDGE_NS = 1.0;
  localparam real DRIVE_NS = 0.45;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam real NEVER_NS = 1.0e15;
  localparam longint TICK_BASE = 60;
  localparam int HOLD_NUMBER = 4095;

  // Bounds of the delay from the last word of an entry to the moment its bank
  // writer judges it against the read crossing, and of the FIFO reset
  // handshake after a core reset. The design takes about 7.8 to 8.9 ns under full
  // traffic, and the bounds leave room for the sequencer's own pipeline.
  localparam real ENTRY_MIN_NS = 3.0;
  localparam real ENTRY_MAX_NS = 12.0;
  localparam real FIFO_SETTLE_NS = 30.0;

  // The writers see an rx reset at most 6 core cycles after the pin falls, and
  // judge an entry at least 8 core cycles after the edge that samples its last
  // word. An entry sampled later than 2 core cycles before the fall therefore
  // belongs to a frame cut by the reset.
  localparam int RX_RESET_SEEN_CYCLES = 6;
  localparam int ENTRY_JUDGED_CYCLES = 8;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real rx_period_ns;
  int errors;

  // Design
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

  wire [127:0] slot_data [SLOTS];
  wire slot_valid [SLOTS];
  wire [11:0] slot_xing [SLOTS];
  assign slot_data[0] = slot0_data;
  assign slot_data[1] = slot1_data;
  assign slot_data[2] = slot2_data;
  assign slot_data[3] = slot3_data;
  assign slot_valid[0] = slot0_valid;
  assign slot_valid[1] = slot1_valid;
  assign slot_valid[2] = slot2_valid;
  assign slot_valid[3] = slot3_valid;
  assign slot_xing[0] = slot0_xing;
  assign slot_xing[1] = slot1_xing;
  assign slot_xing[2] = slot2_xing;
  assign slot_xing[3] = slot3_xing;

  // Reference model
  sequencer_model sequencer;
  lane_model lanes[LANES];

  // Failures

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t ns: %s", $realtime, text);
    if (errors >= 8) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Core clock
  longint cycle;
  real edge_ns;

  initial begin
    core_clk = 1'b0;
    #(FIRST_EDGE_NS);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(period_ns - core_high_ns);
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    edge_ns = $realtime;
  end

  function automatic real edge_time(longint edge_index);
    return FIRST_EDGE_NS + real'(edge_index - 1) * period_ns;
  endfunction

  // APB clock, with an optional longer low phase to move its edges
  real pclk_stretch_ns;

  initial begin
    pclk = 1'b0;
    #2.0;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
    end
  end

  // Receive clocks, which a run can stop
  logic rx_raw [GROUPS];
  logic rx_clock [GROUPS];
  bit rx_gate [GROUPS];
  bit rx_gate_next [GROUPS];

  function automatic real rx_offset(int group);
    return 1.3 + 0.37 * real'(group);
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_rx_clock
    assign rx_fclk[g] = rx_clock[g];

    initial begin
      rx_raw[g] = 1'b0;
      rx_clock[g] = 1'b0;
      #(rx_offset(g));
      forever begin
        rx_raw[g] = 1'b1;
        rx_clock[g] = rx_gate[g];
        #(rx_period_ns / 2.0);
        rx_raw[g] = 1'b0;
        rx_clock[g] = 1'b0;
        rx_gate[g] = rx_gate_next[g];
        #(rx_period_ns / 2.0);
      end
    end

    always @(posedge rx_raw[g]) begin
      #(DRIVE_NS);
      link_word(g);
    end
  end

  // Bunch counter and strobe plan
  int bx;
  int tick_number;
  longint next_tick;
  int link_orbit;
  int link_shift;
  int tick_delay_once;
  bit strobes_on;
  int strobe_advance_once;
  int strobe_number_offset;
  int strobe_number_step;
  bit bad_number_once;
  int extra_strobe_after;
  bit extra_strobe_always;
  int strobe_hold_once;
  bit strobe_hold_same;
  int plan [longint];
  longint hold_first;
  longint hold_last;
  real quiet_from_ns;
  real quiet_to_ns;
  longint strobe_edge;
  int strobe_value;

  function automatic void plan_tick();
    int number;
    longint strobe_at;
    next_tick = next_tick + CROSSING_CYCLES + tick_delay_once;
    tick_delay_once = 0;
    tick_number = (bx + 1) % link_orbit;
    if (!strobes_on) return;
    strobe_number_offset += strobe_number_step;
    number = wrap(tick_number + strobe_number_offset, link_orbit);
    if (bad_number_once) begin
      number = link_orbit + 7;
      bad_number_once = 1'b0;
    end
    strobe_at = next_tick - strobe_advance_once;
    strobe_advance_once = 0;
    plan[strobe_at] = number;

    // Strobe stuck high while the crossing counter runs on, or with its number
    // frozen. A frozen hold across the next tick makes that tick repeat the number,
    // and the ticks after it count on from there.
    for (int k = 1; k <= strobe_hold_once; k++)
      plan[strobe_at + k] = strobe_hold_same ? number : (number + k / CROSSING_CYCLES) % link_orbit;
    if (strobe_hold_same && strobe_hold_once >= CROSSING_CYCLES) strobe_number_offset--;
    strobe_hold_once = 0;
    strobe_hold_same = 1'b0;

    if (extra_strobe_after > 0) begin
      plan[next_tick + extra_strobe_after] = (number + 1) % link_orbit;
      if (!extra_strobe_always) extra_strobe_after = 0;
    end
  endfunction

  function automatic bit quiet(longint edge_index);
    real at = edge_time(edge_index);
    return at >= quiet_from_ns && at <= quiet_to_ns;
  endfunction

  function automatic void drive_strobe(longint edge_index);
    if (edge_index >= hold_first && edge_index <= hold_last) begin
      xing_strobe = 1'b1;
      xing_number = 12'(HOLD_NUMBER);
      strobe_edge = edge_index;
      strobe_value = HOLD_NUMBER;
    end else if (plan.exists(edge_index) && !quiet(edge_index)) begin
      xing_strobe = 1'b1;
      xing_number = 12'(plan[edge_index]);
      strobe_edge = edge_index;
      strobe_value = plan[edge_index];
    end else begin
      xing_strobe = 1'b0;
      xing_number = 12'($urandom);
    end
    if (plan.exists(edge_index)) plan.delete(edge_index);
  endfunction

  // Core reset as the model sees it
  int core_gap [LANES];
  real core_reset_from_ns;
  real core_reset_to_ns;
  real core_reset_history_from [$];
  real core_reset_history_to [$];

  function automatic bit core_reset_overlaps(real lo_ns, real hi_ns);
    foreach (core_reset_history_from[i])
      if (core_reset_history_from[i] <= hi_ns && core_reset_history_to[i] >= lo_ns) return 1'b1;
    return 1'b0;
  endfunction

  // Strobes waiting for their first beat, and crossings on the slots
  typedef struct {
    int id;
    longint edge_index;
    real time_ns;
  } pending_t;

  pending_t pending [$];
  crossing_job jobs [$];
  int strobe_count;
  int accepted_count;
  longint outputs_free_until;
  bit [127:0] hold_data [SLOTS];
  bit [11:0] hold_xing [SLOTS];
  longint last_first_beat;
  bit measuring;
  int crossing_cycles;
  int crossings_checked;

  function automatic void handle_strobe(longint edge_index, int number);
    real at = edge_time(edge_index);
    pending_t item;
    if (at >= core_reset_from_ns && at <= core_reset_to_ns + 6.0 * period_ns) begin
      if (at >= core_reset_to_ns - period_ns)
        fail($sformatf("strobe at edge %0d too close to a core reset release", edge_index));
      return;
    end
    strobe_count++;
    sequencer.strobe(strobe_count, edge_index, at, number);
    item.id = strobe_count;
    item.edge_index = edge_index;
    item.time_ns = at;
    pending.push_back(item);
  endfunction

  function automatic bit job_on(int slot, longint edge_index);
    foreach (jobs[j])
      if (jobs[j].slot == slot && edge_index >= jobs[j].first_edge && edge_index < jobs[j].first_edge + BEATS)
        return 1'b1;
    return 1'b0;
  endfunction

  // The first beat tells which landing of the APB writes the design took
  function automatic void resolve(pending_t item, longint edge_index);
    int fresh [$];
    sequencer_state kept [$];
    sequencer_state first;
    bit accepted;
    for (int s = 0; s < SLOTS; s++)
      if (slot_valid[s] === 1'b1 && !job_on(s, edge_index)) fresh.push_back(s);
    foreach (sequencer.states[i]) begin
      sequencer_state state = sequencer.states[i];
      bit taken = state.result_accepted[item.id];
      int read = state.result_read[item.id];
      bit match;
      if (taken) match = fresh.size() == 1 && fresh[0] == read % SLOTS && slot_xing[read % SLOTS] === 12'(read);
      else match = fresh.size() == 0;
      if (match) kept.push_back(state);
    end
    if (kept.size() == 0) begin
      first = sequencer.states[0];
      fail($sformatf("strobe at edge %0d: expected %s crossing %0d on slot %0d, got %0d new slots (slot %0d xing %0d)",
                     item.edge_index, first.result_accepted[item.id] ? "accepted" : "ignored",
                     first.result_read[item.id], first.result_read[item.id] % SLOTS, fresh.size(),
                     fresh.size() > 0 ? fresh[0] : -1, fresh.size() > 0 ? int'(slot_xing[fresh[0]]) : -1));
      kept.push_back(first);
    end
    sequencer.states = kept;
    first = kept[0];
    accepted = first.result_accepted[item.id];
    foreach (kept[i])
      if (kept[i].result_accepted[item.id] != accepted || kept[i].result_read[item.id] != first.result_read[item.id]
          || kept[i].result_resync[item.id] != first.result_resync[item.id] || kept[i].orbit != first.orbit)
        fail($sformatf("strobe at edge %0d: bench cannot tell which configuration the design used", item.edge_index));
    if (!accepted) begin
      sequencer.forget(item.id);
      return;
    end
    accepted_count++;
    begin
      strobe_t taken;
      crossing_job job = new();
      taken.id = item.id;
      taken.time_ns = item.time_ns;
      taken.resync = first.result_resync[item.id];
      taken.read_crossing = first.result_read[item.id];
      taken.page = accepted_count % PAGES;
      taken.orbit = first.orbit;
      foreach (lanes[l]) begin
        lanes[l].strobe(taken);
        if (lanes[l].overflowed()) fail($sformatf("lane %0d: model has too many open cases", l));
      end
      job.strobe_id = item.id;
      job.first_edge = edge_index;
      job.slot = taken.read_crossing % SLOTS;
      job.read_crossing = taken.read_crossing;
      job.resync = taken.resync;
      foreach (kept[i]) begin
        bit seen = 1'b0;
        foreach (job.orders[o]) if (job.orders[o] == kept[i].result_order[item.id]) seen = 1'b1;
        if (!seen) job.orders.push_back(kept[i].result_order[item.id]);
      end
      jobs.push_back(job);
    end
    if (last_first_beat > 0 && measuring && edge_index - last_first_beat > crossing_cycles)
      crossing_cycles = int'(edge_index - last_first_beat);
    last_first_beat = edge_index;
  endfunction

  function automatic string value_list(bit [63:0] values[$]);
    string text = "";
    foreach (values[v]) text = {text, $sformatf(" %h", values[v])};
    return text;
  endfunction

  // A position that names a lane the block does not have is sent empty
  function automatic void position_values(bit [63:0] order, int sector, int strobe_id, int rank,
                                          ref bit [63:0] values[$]);
    int lane = order_lane(order, sector);
    values.delete();
    if (lane < LANES) lanes[lane].values_of(strobe_id, rank, values);
    else values.push_back(64'd0);
  endfunction

  function automatic void check_half(crossing_job job, int beat, int half, logic [63:0] actual);
    int position = 2 * beat + half;
    int rank = position / POSITIONS;
    int sector = position % POSITIONS;
    bit [63:0] kept [$];
    bit [63:0] values [$];
    if (job.resync) begin
      if (actual !== 64'd0)
        fail($sformatf("slot %0d crossing %0d beat %0d half %0d: resync crossing must be empty, got %h",
                       job.slot, job.read_crossing, beat, half, actual));
      return;
    end
    foreach (job.orders[o]) begin
      position_values(job.orders[o], sector, job.strobe_id, rank, values);
      foreach (values[v])
        if (values[v] === actual) begin
          kept.push_back(job.orders[o]);
          break;
        end
    end
    if (kept.size() == 0) begin
      int lane = order_lane(job.orders[0], sector);
      position_values(job.orders[0], sector, job.strobe_id, rank, values);
      fail($sformatf("slot %0d crossing %0d beat %0d position %0d (lane %0d rank %0d): expected%s, got %h",
                     job.slot, job.read_crossing, beat, position, lane, rank, value_list(values), actual));
      return;
    end
    job.orders = kept;
    if (kept.size() == 1 && order_lane(kept[0], sector) < LANES)
      lanes[order_lane(kept[0], sector)].keep_value(job.strobe_id, rank, actual);
  endfunction

  function automatic void finish_job(crossing_job job, int slot);
    sequencer_state kept [$];
    hold_data[slot] = slot_data[slot];
    hold_xing[slot] = 12'(job.read_crossing);
    foreach (sequencer.states[i]) begin
      bit match = !sequencer.states[i].result_order.exists(job.strobe_id);
      foreach (job.orders[o])
        if (sequencer.states[i].result_order.exists(job.strobe_id)
            && sequencer.states[i].result_order[job.strobe_id] == job.orders[o]) match = 1'b1;
      if (match) kept.push_back(sequencer.states[i]);
    end
    if (kept.size() > 0) sequencer.states = kept;
    sequencer.forget(job.strobe_id);
    foreach (lanes[l]) lanes[l].retire(job.strobe_id);
    crossings_checked++;
  endfunction

  function automatic void check_outputs(longint edge_index);
    if (edge_index < outputs_free_until) return;
    while (pending.size() > 0 && pending[0].edge_index + FIRST_BEAT < edge_index) void'(pending.pop_front());
    while (pending.size() > 0 && pending[0].edge_index + FIRST_BEAT == edge_index) resolve(pending.pop_front(), edge_index);
    for (int s = 0; s < SLOTS; s++) begin
      int found = -1;
      foreach (jobs[j])
        if (jobs[j].slot == s && edge_index >= jobs[j].first_edge && edge_index < jobs[j].first_edge + BEATS) found = j;
      if (found >= 0) begin
        crossing_job job = jobs[found];
        int beat = int'(edge_index - job.first_edge);
        if (slot_valid[s] !== 1'b1 || slot_xing[s] !== 12'(job.read_crossing))
          fail($sformatf("slot %0d beat %0d of crossing %0d: valid %b xing %0d", s, beat, job.read_crossing,
                         slot_valid[s], slot_xing[s]));
        check_half(job, beat, 0, slot_data[s][63:0]);
        check_half(job, beat, 1, slot_data[s][127:64]);
        if (beat == BEATS - 1) begin
          finish_job(job, s);
          jobs.delete(found);
        end
      end else begin
        if (slot_valid[s] !== 1'b0)
          fail($sformatf("slot %0d valid %b at edge %0d with no crossing due", s, slot_valid[s], edge_index));
        if (slot_data[s] !== hold_data[s] || slot_xing[s] !== hold_xing[s])
          fail($sformatf("slot %0d idle at edge %0d: data %h xing %0d, expected held %h xing %0d", s, edge_index,
                         slot_data[s], slot_xing[s], hold_data[s], hold_xing[s]));
      end
    end
  endfunction

  // Core side of every edge. A start from random or all-ones values gives
  // core_clk a falling edge at time zero, before the bench state is set, so
  // edges before the first rising one are skipped.
  always @(negedge core_clk) begin
    if ($realtime > FIRST_EDGE_NS) begin
      if (cycle == next_tick) begin
        bx = tick_number;
        plan_tick();
      end
      if (strobe_edge == cycle) handle_strobe(cycle, strobe_value);
      check_outputs(cycle);
      drive_strobe(cycle + 1);
    end
  end

  // Links
  int lane_mode [LANES];
  int one_shot [LANES];
  int crc_errors [LANES];
  int crc_burst [LANES];
  bit [7:0] crc_pattern [LANES];
  int sector_sent [LANES];
  int sector_once [LANES];
  int label_once [LANES];
  int offset_once [LANES];
  int repeat_label [LANES];
  bit bad_crc_word_once [LANES];
  int twin_frames [LANES];
  bit twin_good_crc;
  int forced_mask_frames [LANES];
  bit [2:0] forced_mask [LANES];
  int last_label [LANES];
  bit [15:0] words [LANES][FRAME_WORDS];
  int lane_shift [LANES];
  int lane_word [LANES];
  int lane_frame [LANES];
  bit link_running [GROUPS];
  bit stop_request [GROUPS];
  bit restart_request [GROUPS];
  real restart_ns [GROUPS];
  real last_edge_ns [GROUPS];

  function automatic void make_frame(int lane, real start);
    bit [63:0] candidates [RANKS];
    bit [2:0] present;
    int label;
    int sector;
    frame_t frame;
    case (lane_mode[lane])
      MODE_FULL: present = $urandom_range(99) < 85 ? 3'b111 : 3'($urandom);
      MODE_RANDOM: present = 3'($urandom);
      MODE_ALTERNATE: present = bx % 2 == 0 ? 3'b111 : 3'b000;
      MODE_COMPLETE: present = 3'b111;
      MODE_ONE: begin
        present = 3'b000;
        if (one_shot[lane] > 0) begin
          present[$urandom_range(2)] = 1'b1;
          one_shot[lane]--;
        end
      end
      default: present = 3'b000;
    endcase
    if (forced_mask_frames[lane] > 0) begin
      present = forced_mask[lane];
      forced_mask_frames[lane]--;
    end
    for (int r = 0; r < RANKS; r++) candidates[r] = present[r] ? random_candidate() : empty_candidate();

    // Each crossing sent twice, the first copy with a bad CRC word unless both are to be good
    if (twin_frames[lane] > 0) begin
      if (twin_frames[lane] % 2 == 0) bad_crc_word_once[lane] = !twin_good_crc;
      else repeat_label[lane] = 1;
      twin_frames[lane]--;
    end
    label = wrap(bx + link_shift + lane_shift[lane] + offset_once[lane], link_orbit);
    offset_once[lane] = 0;
    if (label_once[lane] >= 0) begin
      label = label_once[lane];
      label_once[lane] = -1;
    end
    if (repeat_label[lane] > 0) begin
      label = last_label[lane];
      repeat_label[lane]--;
    end
    last_label[lane] = label;
    sector = sector_sent[lane];
    if (sector_once[lane] >= 0) begin
      sector = sector_once[lane];
      sector_once[lane] = -1;
    end
    encode_frame(label, sector, candidates, words[lane]);
    if (crc_errors[lane] > 0 || crc_pattern[lane][0] || crc_burst[lane] % 4 != 0) begin
      int word = $urandom_range(FRAME_WORDS - 1);
      int bit_index = $urandom_range(15);
      words[lane][word][bit_index] = ~words[lane][word][bit_index];
      if (crc_errors[lane] > 0) crc_errors[lane]--;
    end
    if (crc_burst[lane] > 0) crc_burst[lane]--;

    // A bad CRC word that leaves the header and candidates as sent
    if (bad_crc_word_once[lane]) begin
      words[lane][1] = ~words[lane][1];
      bad_crc_word_once[lane] = 1'b0;
    end
    crc_pattern[lane] = crc_pattern[lane] >> 1;
    frame = new(lane, start, words[lane]);
    lane_frame[lane] = lanes[lane].add_frame(frame);
  endfunction

  // Each lane keeps its own frame phase. The words only advance on edges that
  // reach the design, so a stopped clock pauses every frame where it is, and an
  // entry is timed from the edge that captures its last word.
  function automatic void link_word(int group);
    bit visible = rx_clock[group] === 1'b1;
    last_edge_ns[group] = $realtime - DRIVE_NS;
    if (stop_request[group]) begin
      rx_gate_next[group] = 1'b0;
      stop_request[group] = 1'b0;
    end
    if (restart_request[group]) begin
      rx_gate_next[group] = 1'b1;
      restart_request[group] = 1'b0;
    end
    if (!visible) return;
    if (!link_running[group]) restart_ns[group] = $realtime;
    link_running[group] = 1'b1;
    for (int l = 4 * group; l < 4 * group + 4; l++) begin
      int previous = wrap(lane_word[l] - 1, FRAME_WORDS);
      if (lane_frame[l] >= 0 && (previous == 5 || previous == 9 || previous == 13))
        lanes[l].add_entry(lane_frame[l], (previous - 5) / 4, $realtime - rx_period_ns);
      if (lane_word[l] == 0) make_frame(l, $realtime);
      if (lane_frame[l] >= 0) rx_data[16 * l +: 16] = words[l][lane_word[l]];
      lane_word[l] = (lane_word[l] + 1) % FRAME_WORDS;
    end
    if (rx_gate_next[group] == 1'b0) link_running[group] = 1'b0;
  endfunction

  // APB master. One process runs the bus and the tests queue requests to it,
  // because each task call is inlined into its caller, and one copy of the bus
  // protocol per call site made the run coroutine too large to compile.

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit at_negedge;
    bit [31:0] rdata;
    bit error;
    real setup_ns;
    real done_ns;
    bit completed;
  } apb_request_t;

  apb_request_t apb_requests [$];
  apb_request_t apb_answer;
  int apb_posted;
  int apb_served;

  initial begin
    apb_request_t request;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      apb_transfer(request);
      apb_answer = request;
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit at_negedge,
                            output bit [31:0] rdata, output bit error, output real setup_ns, output real done_ns,
                            output bit completed);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.at_negedge = at_negedge;
    apb_posted++;
    ticket = apb_posted;
    apb_requests.push_back(request);
    wait (apb_served == ticket);
    rdata = apb_answer.rdata;
    error = apb_answer.error;
    setup_ns = apb_answer.setup_ns;
    done_ns = apb_answer.done_ns;
    completed = apb_answer.completed;
  endtask

  task automatic apb_cycle(input bit write, input bit [11:0] address, input bit [31:0] data, input bit at_negedge,
                           output bit [31:0] rdata, output bit error, output real setup_ns, output real done_ns,
                           output bit completed);
    int waits = 0;
    completed = 1'b0;
    rdata = 32'd0;
    error = 1'b0;
    done_ns = NEVER_NS;
    if (!at_negedge) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    setup_ns = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #(PCLK_NS / 2.0 - 1.0);
      if (presetn !== 1'b1) begin
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        if (waits == 0 && !(error && core_reset_overlaps(setup_ns - 4.0 * PCLK_NS, $realtime)))
          fail($sformatf("APB %s of %h answered with no wait state", write ? "write" : "read", address));
        if (error && rdata !== 32'd0) fail($sformatf("APB error response to %h with prdata %h", address, rdata));
        @(posedge pclk);
        done_ns = $realtime;
        completed = 1'b1;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        #(PCLK_NS / 2.0 - 1.0);
        if (pready !== 1'b0 && presetn === 1'b1) fail($sformatf("pready held high after the access to %h", address));
        return;
      end
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB %s of %h: no pready", write ? "write" : "read", address));
        $finish;
      end
      @(negedge pclk);
    end
  endtask

  // While the APB domain is in reset its outputs are low
  int apb_reset_edges;

  always @(posedge pclk) apb_reset_edges = presetn === 1'b0 ? apb_reset_edges + 1 : 0;

  always @(negedge pclk)
    if (apb_reset_edges >= 4 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0))
      fail($sformatf("APB outputs during presetn: pready %b pslverr %b prdata %h", pready, pslverr, prdata));

  // Register file as the bench keeps it
  bit [LANES-1:0] reg_lane_enable;
  bit [63:0] reg_sector;
  bit config_error;
  bit [LANES-1:0] expect_sync;
  int loss_count [LANES];
  int sync_gap [LANES];
  real first_push_ns [LANES];

  function automatic bit mapped(bit [11:0] address);
    int word = int'(address[11:2]);
    if (word <= int'(ADDR_COUNTER_CLEAR[11:2])) return 1'b1;
    if (address >= ADDR_LANE_ERRORS && address < ADDR_LANE_ERRORS + 12'(8 * LANES)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void reset_registers();
    reg_lane_enable = '1;
    reg_sector = SECTOR_RESET;
    config_error = 1'b0;
    foreach (loss_count[l]) loss_count[l] = 0;
  endfunction

  // Model changes of one write, placed while the access runs
  int sequencer_epoch;

  typedef struct {
    int epoch;
    int sequencer_events [$];
    int lane_settings [$];
    int setting_lane [$];
  } write_effect_t;

  function automatic void plan_write(bit [11:0] address, bit [31:0] data, real lo_ns, ref write_effect_t effect);
    bit [11:0] word = {address[11:2], 2'b00};
    effect.epoch = sequencer_epoch;
    effect.sequencer_events.delete();
    effect.lane_settings.delete();
    effect.setting_lane.delete();
    case (word)
      ADDR_ALIGN_DEPTH: begin
        sequencer.add_event(EVENT_DEPTH, data, lo_ns, NEVER_NS);
        effect.sequencer_events.push_back(sequencer.events.size() - 1);
      end
      ADDR_ORBIT_LENGTH: begin
        sequencer.add_event(EVENT_ORBIT, data, lo_ns, NEVER_NS);
        effect.sequencer_events.push_back(sequencer.events.size() - 1);
      end
      ADDR_SECTOR_ORDER0: begin
        sequencer.add_event(EVENT_ORDER0, data, lo_ns, NEVER_NS);
        effect.sequencer_events.push_back(sequencer.events.size() - 1);
      end
      ADDR_SECTOR_ORDER1: begin
        sequencer.add_event(EVENT_ORDER1, data, lo_ns, NEVER_NS);
        effect.sequencer_events.push_back(sequencer.events.size() - 1);
      end
      ADDR_APPLY: begin
        sequencer.add_event(EVENT_APPLY, data, lo_ns, NEVER_NS);
        effect.sequencer_events.push_back(sequencer.events.size() - 1);
      end
      ADDR_COUNTER_CLEAR: begin
        sequencer.add_event(EVENT_CLEAR_STROBES, data, lo_ns, NEVER_NS);
        effect.sequencer_events.push_back(sequencer.events.size() - 1);
        for (int l = 0; l < LANES; l++)
          if (data[l]) begin
            effect.lane_settings.push_back(lanes[l].add_setting(lo_ns, NEVER_NS, 1'b0, 1'b0, 1'b0, 0, 1'b1));
            effect.setting_lane.push_back(l);
          end
      end
      ADDR_LANE_ENABLE:
        for (int l = 0; l < LANES; l++)
          if (data[l] != reg_lane_enable[l]) begin
            effect.lane_settings.push_back(lanes[l].add_setting(lo_ns, NEVER_NS, 1'b1, data[l], 1'b0, 0, 1'b0));
            effect.setting_lane.push_back(l);
          end
      ADDR_SECTOR_ID0, ADDR_SECTOR_ID1: begin
        int base = word == ADDR_SECTOR_ID0 ? 0 : 8;
        for (int l = base; l < base + 8 && l < LANES; l++)
          if (data[4 * (l - base) +: 4] != reg_sector[4 * l +: 4]) begin
            effect.lane_settings.push_back(lanes[l].add_setting(lo_ns, NEVER_NS, 1'b0, 1'b0, 1'b1,
                                                                int'(data[4 * (l - base) +: 4]), 1'b0));
            effect.setting_lane.push_back(l);
          end
      end
      default: ;
    endcase
  endfunction

  function automatic void land_write(bit [11:0] address, bit [31:0] data, real hi_ns, ref write_effect_t effect);
    bit [11:0] word = {address[11:2], 2'b00};
    if (effect.epoch != sequencer_epoch) return;
    foreach (effect.sequencer_events[i]) sequencer.set_event_end(effect.sequencer_events[i], hi_ns);
    foreach (effect.lane_settings[i]) lanes[effect.setting_lane[i]].set_landing_end(effect.lane_settings[i], hi_ns);
    case (word)
      ADDR_ORBIT_LENGTH: if (data[11:0] < ORBIT_MIN) config_error = 1'b1;
      ADDR_STATUS: if (data[2]) config_error = 1'b0;
      ADDR_LANE_ENABLE: reg_lane_enable = data[LANES-1:0];
      ADDR_SECTOR_ID0: reg_sector[31:0] = data & LANE_NIBBLES[31:0];
      ADDR_SECTOR_ID1: reg_sector[63:32] = data & LANE_NIBBLES[63:32];
      ADDR_COUNTER_CLEAR:
        for (int l = 0; l < LANES; l++) if (data[l]) loss_count[l] = 0;
      default: ;
    endcase
  endfunction

  function automatic void cancel_write(ref write_effect_t effect);
    foreach (effect.lane_settings[i]) lanes[effect.setting_lane[i]].neutralize(effect.lane_settings[i]);
    if (effect.epoch != sequencer_epoch) return;
    foreach (effect.sequencer_events[i]) sequencer.void_event(effect.sequencer_events[i]);
  endfunction

  // One transfer with its checks and its effect on the model
  task automatic apb_transfer(inout apb_request_t request);
    write_effect_t effect;
    if (request.write) plan_write(request.address, request.data, $realtime, effect);
    apb_cycle(request.write, request.address, request.data, request.at_negedge, request.rdata, request.error,
              request.setup_ns, request.done_ns, request.completed);
    if (!request.completed) begin
      if (request.write) cancel_write(effect);
      return;
    end
    if (request.error) begin
      if (mapped(request.address) && !core_reset_overlaps(request.setup_ns - 4.0 * PCLK_NS, request.done_ns))
        fail($sformatf("APB %s of %h answered with pslverr", request.write ? "write" : "read", request.address));
      if (request.write) cancel_write(effect);
      return;
    end
    if (!mapped(request.address)) fail($sformatf("APB access to unmapped %h accepted", request.address));
    if (!request.write) return;
    if (core_reset_overlaps(request.setup_ns, request.done_ns)) begin
      cancel_write(effect);
      return;
    end
    land_write(request.address, request.data, request.done_ns - PCLK_NS, effect);
  endtask

  // Write with every check; returns 0 when the master gave up in a reset
  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit at_negedge, output bit completed);
    bit [31:0] rdata;
    bit error;
    real setup_ns;
    real done_ns;
    apb_access(1'b1, address, data, at_negedge, rdata, error, setup_ns, done_ns, completed);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit completed;
    apb_write(address, data, 1'b0, completed);
    if (!completed) fail($sformatf("APB write to %h abandoned", address));
  endtask

  task automatic apb_read(input bit [11:0] address, input bit at_negedge, output bit [31:0] data, output bit error,
                          output bit completed);
    real setup_ns;
    real done_ns;
    apb_access(1'b0, address, 32'd0, at_negedge, data, error, setup_ns, done_ns, completed);
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit completed;
    apb_read(address, 1'b0, data, error, completed);
    if (!completed || error) fail($sformatf("APB read of %h failed", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  // Waiting on the core clock

  task automatic wait_crossings(int count);
    repeat (count * CROSSING_CYCLES) @(posedge core_clk);
  endtask

  task automatic wait_tick();
    longint target = next_tick;
    while (cycle < target) @(posedge core_clk);
  endtask

  // Lanes in sync, as LANE_SYNC shows
  task automatic wait_sync(bit [LANES-1:0] wanted, int limit_crossings);
    bit [31:0] data;
    real give_up = $realtime + real'(limit_crossings) * CROSSING_CYCLES * period_ns;
    forever begin
      read_register(ADDR_LANE_SYNC, data);
      if ((data[LANES-1:0] & wanted) == wanted) break;
      if ($realtime > give_up) begin
        fail($sformatf("lanes %h not in sync (LANE_SYNC %h)", wanted, data));
        $finish;
      end
    end
    for (int l = 0; l < LANES; l++)
      if (wanted[l]) begin
        if (sync_gap[l] >= 0) lanes[l].set_resume_end(sync_gap[l], $realtime + FRAME_WORDS * rx_period_ns);
        sync_gap[l] = -1;
        expect_sync[l] = 1'b1;
      end
  endtask

  // Resets

  task automatic core_reset_start();
    real at = $realtime;
    core_rst_n = 1'b0;
    core_reset_from_ns = at;
    core_reset_to_ns = NEVER_NS;
    core_reset_history_from.push_back(at);
    core_reset_history_to.push_back(NEVER_NS);
    sequencer.reset();
    sequencer_epoch++;
    jobs.delete();
    pending.delete();
    outputs_free_until = cycle + 8;
    for (int s = 0; s < SLOTS; s++) begin
      hold_data[s] = '0;
      hold_xing[s] = '0;
    end
    last_first_beat = 0;
    reset_registers();
    for (int l = 0; l < LANES; l++) begin
      int gap = lanes[l].add_skip(at - ENTRY_MAX_NS, at + 5.0, NEVER_NS, NEVER_NS, 1'b0, 1'b1);
      core_gap[l] = gap;
    end
  endtask

  task automatic core_reset_end();
    real at = $realtime;
    core_rst_n = 1'b1;
    core_reset_to_ns = at;
    core_reset_history_to[core_reset_history_to.size() - 1] = at;
    for (int l = 0; l < LANES; l++) begin
      if (core_gap[l] >= 0 && link_running[l / 4]) lanes[l].set_resume(core_gap[l], at - 5.0, at + FIFO_SETTLE_NS);
      lanes[l].core_reset();
    end
  endtask

  // Keeps strobes away from the release, where acceptance is undecided
  function automatic void quiet_release(real release_ns);
    quiet_from_ns = release_ns - 3.0 * period_ns;
    quiet_to_ns = release_ns + 9.0 * period_ns;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    quiet_release($realtime + length_ns);
    core_reset_start();
    #(length_ns);
    core_reset_end();
  endtask

  task automatic rx_reset_start(int group);
    real at = $realtime;
    real sampled_from = at - real'(ENTRY_JUDGED_CYCLES - RX_RESET_SEEN_CYCLES) * period_ns;
    rx_rst_n[group] = 1'b0;

    // An entry is timed by the drive of its last word, which the next rx edge samples
    for (int l = 4 * group; l < 4 * group + 4; l++) begin
      sync_gap[l] = lanes[l].add_skip(at - ENTRY_MAX_NS, sampled_from - rx_period_ns + DRIVE_NS, NEVER_NS, NEVER_NS,
                                      1'b1, 1'b0);
      if (expect_sync[l]) loss_count[l] = saturate(loss_count[l] + 1);
      expect_sync[l] = 1'b0;
    end
  endtask

  task automatic rx_reset_end(int group);
    rx_rst_n[group] = 1'b1;
    for (int l = 4 * group; l < 4 * group + 4; l++) begin
      first_push_ns[l] = first_push_after_release(l) + 0.5;
      lanes[l].set_resume(sync_gap[l], first_push_ns[l] - 0.5, NEVER_NS);
    end
  endtask

  // Three good frames bring a lane into sync, so the earliest frame that it can
  // push is the fourth one whose words all arrive after the release.
  function automatic real first_push_after_release(int lane);
    real start = frame_start_after(lane, 0);
    if (start - FRAME_WORDS * rx_period_ns >= $realtime - rx_period_ns) start -= FRAME_WORDS * rx_period_ns;
    return start + 3.0 * FRAME_WORDS * rx_period_ns - 0.5;
  endfunction

  // Start of every run: links up, resets released, lanes in sync
  task automatic bring_up(bit [31:0] depth, bit [31:0] orbit, bit apply);
    #70.0;
    @(negedge pclk);
    quiet_release($realtime);
    rx_rst_n = '1;
    presetn = 1'b1;
    for (int l = 0; l < LANES; l++) lanes[l].set_resume(sync_gap[l], first_push_after_release(l), NEVER_NS);
    core_reset_end();
    repeat (4) @(negedge pclk);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    if (depth != DEPTH_RESET) write_register(ADDR_ALIGN_DEPTH, depth);
    if (orbit != ORBIT_RESET) write_register(ADDR_ORBIT_LENGTH, orbit);
    if (apply) write_register(ADDR_APPLY, 32'd1);
    wait_sync('1, 80);
  endtask

  task automatic set_modes(int mode);
    foreach (lane_mode[l]) lane_mode[l] = mode;
  endtask

  // End of every run: every register against the model

  task automatic check_sequencer_field(input bit [11:0] address, input string name, input int field);
    bit [31:0] data;
    bit [31:0] expected [$];
    sequencer_state kept [$];
    sequencer.settle($realtime);
    read_register(address, data);
    foreach (sequencer.states[i]) begin
      sequencer_state state = sequencer.states[i];
      bit [31:0] value;
      case (field)
        0: value = {31'd0, state.apply_pending};
        1: value = 32'(state.staged_depth);
        2: value = 32'(state.staged_orbit);
        3: value = state.staged_order[31:0];
        4: value = state.staged_order[63:32];
        5: value = {28'd0, state.running, config_error, !order_is_permutation(state.order), state.apply_pending};
        default: value = {16'd0, 8'(state.resyncs), 8'(state.ignored)};
      endcase
      expected.push_back(value);
      if (value == data) kept.push_back(state);
    end
    if (kept.size() == 0) fail($sformatf("%s reads %h, expected %h", name, data, expected[0]));
    else sequencer.states = kept;
  endtask

  task automatic check_lane_counters(int lane);
    bit [31:0] data;
    int counted;
    lanes[lane].flush($realtime - ENTRY_MAX_NS);
    read_register(ADDR_LANE_ERRORS + 12'(8 * lane), data);
    counted = int'(data[7:0]) + int'(data[15:8]) + int'(data[23:16]) + int'(data[31:24]);
    if (!lanes[lane].keep_counts(COUNT_CRC, int'(data[7:0])))
      fail($sformatf("lane %0d CRC errors %0d, expected one of%s", lane, data[7:0], lanes[lane].count_choices(COUNT_CRC)));
    if (!lanes[lane].keep_counts(COUNT_CORRUPT, int'(data[15:8])))
      fail($sformatf("lane %0d corrupt frames %0d, expected one of%s", lane, data[15:8],
                     lanes[lane].count_choices(COUNT_CORRUPT)));
    if (!lanes[lane].keep_counts(COUNT_LATE, int'(data[23:16])))
      fail($sformatf("lane %0d late frames %0d, expected one of%s", lane, data[23:16], lanes[lane].count_choices(COUNT_LATE)));
    if (!lanes[lane].keep_counts(COUNT_EARLY, int'(data[31:24])))
      fail($sformatf("lane %0d early frames %0d, expected one of%s", lane, data[31:24],
                     lanes[lane].count_choices(COUNT_EARLY)));
    read_register(ADDR_LANE_ERRORS + 12'(8 * lane + 4), data);
    counted += int'(data[7:0]);
    if (!lanes[lane].keep_counts(COUNT_INCOMPLETE, int'(data[7:0])))
      fail($sformatf("lane %0d incomplete frames %0d, expected one of%s", lane, data[7:0],
                     lanes[lane].count_choices(COUNT_INCOMPLETE)));
    if (data[31:8] !== {16'd0, 8'(loss_count[lane])})
      fail($sformatf("lane %0d LANE_ERRORS1 %h, expected loss of sync %0d", lane, data, loss_count[lane]));
    if (!lanes[lane].keep_total(counted)) begin
      if (counted < COUNTER_MAX) fail($sformatf("lane %0d counted %0d dropped frames in all, expected one of%s",
                                                lane, counted, lanes[lane].total_choices()));
    end
  endtask

  task automatic final_check();
    bit [31:0] data;
    bit error;
    bit completed;
    bit [LANES-1:0] alive;
    for (int l = 0; l < LANES; l++) alive[l] = link_running[l / 4];
    expect_register(ADDR_ID, ID_VALUE, "ID");
    check_sequencer_field(ADDR_APPLY, "APPLY", 0);
    check_sequencer_field(ADDR_ALIGN_DEPTH, "ALIGN_DEPTH", 1);
    check_sequencer_field(ADDR_ORBIT_LENGTH, "ORBIT_LENGTH", 2);
    check_sequencer_field(ADDR_SECTOR_ORDER0, "SECTOR_ORDER0", 3);
    check_sequencer_field(ADDR_SECTOR_ORDER1, "SECTOR_ORDER1", 4);
    check_sequencer_field(ADDR_STATUS, "STATUS", 5);
    check_sequencer_field(ADDR_STROBE_COUNTS, "STROBE_COUNTS", 6);
    expect_register(ADDR_LANE_ENABLE, 32'(reg_lane_enable), "LANE_ENABLE");
    expect_register(ADDR_LANE_SYNC, 32'(expect_sync), "LANE_SYNC");
    expect_register(ADDR_LANE_ALIVE, 32'(alive), "LANE_ALIVE");
    expect_register(ADDR_SECTOR_ID0, reg_sector[31:0], "SECTOR_ID0");
    expect_register(ADDR_SECTOR_ID1, reg_sector[63:32], "SECTOR_ID1");
    expect_register(ADDR_COUNTER_CLEAR, 32'd0, "COUNTER_CLEAR");
    for (int l = 0; l < LANES; l++) check_lane_counters(l);

    // Unmapped, read-only and unaligned addresses
    apb_read(12'h038, 1'b0, data, error, completed);
    if (!error) fail("read of 038 accepted");
    for (int l = LANES; l <= POSITIONS; l++)
      for (int word = 0; word < 2; word++) begin
        apb_read(ADDR_LANE_ERRORS + 12'(8 * l + 4 * word), 1'b0, data, error, completed);
        if (!error) fail($sformatf("read of the counters of lane %0d accepted", l));
      end
    write_register(ADDR_LANE_ERRORS + 12'(8 * LANES), 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_LANE_SYNC, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_LANE_ENABLE | 12'h003, 32'(reg_lane_enable), "LANE_ENABLE at an unaligned address");
    wait_crossings(2);
  endtask

  // Runs

  task automatic run_sustained();
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    set_modes(MODE_FULL);
    wait_crossings(12);
    $display("FIGURE sustained_start_ns %0d", int'($realtime));
    measuring = 1'b1;
    wait_crossings(240);
    measuring = 1'b0;
    $display("FIGURE sustained_end_ns %0d", int'($realtime));
    $display("FIGURE crossing_cycles %0d", crossing_cycles);
    if (crossing_cycles != CROSSING_CYCLES) fail($sformatf("crossing cycles %0d, expected 28", crossing_cycles));
  endtask

  task automatic run_idle();
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    wait_crossings(4);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_crossings(100);
    $display("FIGURE idle_end_ns %0d", int'($realtime));

    // Both lanes of bank 1 and lane 6 disabled for six idle crossings. Their
    // entries must still be drained, or the four left in each FIFO would be
    // judged late after the enable.
    write_register(ADDR_LANE_ENABLE, LANE_BITS & ~32'h004C);
    wait_crossings(6);
    write_register(ADDR_LANE_ENABLE, LANE_BITS);
    wait_crossings(4);
    check_lane_counters(2);
    check_lane_counters(3);
    check_lane_counters(6);

    foreach (one_shot[l]) one_shot[l] = 1;
    set_modes(MODE_ONE);
    wait_crossings(12);
    set_modes(MODE_ALTERNATE);
    wait_crossings(70);
    set_modes(MODE_IDLE);
    wait_crossings(10);
  endtask

  // Every position value once, so the lanes that the block does not have land
  // in random positions
  function automatic bit [63:0] random_permutation();
    int lanes_left [$];
    bit [63:0] order;
    for (int l = 0; l < POSITIONS; l++) lanes_left.push_back(l);
    for (int k = 0; k < POSITIONS; k++) begin
      int pick = $urandom_range(lanes_left.size() - 1);
      order[4 * k +: 4] = 4'(lanes_left[pick]);
      lanes_left.delete(pick);
    end
    return order;
  endfunction

  // The lanes of the block in random positions, and repeats of them in the rest
  function automatic bit [63:0] random_lane_order();
    int positions_left [$];
    bit [63:0] order;
    for (int k = 0; k < POSITIONS; k++) positions_left.push_back(k);
    for (int l = 0; l < LANES; l++) begin
      int pick = $urandom_range(positions_left.size() - 1);
      order[4 * positions_left[pick] +: 4] = 4'(l);
      positions_left.delete(pick);
    end
    foreach (positions_left[k]) order[4 * positions_left[k] +: 4] = 4'($urandom_range(LANES - 1));
    return order;
  endfunction

  task automatic program_order(bit [63:0] order);
    write_register(ADDR_SECTOR_ORDER0, order[31:0]);
    write_register(ADDR_SECTOR_ORDER1, order[63:32]);
    write_register(ADDR_APPLY, 32'd1);
  endtask

  // Lines the next APB setup edge up with cycle `offset` of a crossing
  task automatic align_pclk(int offset);
    real tick_at;
    real target;
    real next_fall;
    @(posedge pclk);
    next_fall = $realtime + PCLK_NS / 2.0;
    tick_at = edge_time(next_tick) + real'(offset) * period_ns;
    target = tick_at - PCLK_NS;
    while (target < next_fall + PCLK_NS / 2.0) target += CROSSING_CYCLES * period_ns;
    pclk_stretch_ns = target - next_fall - PCLK_NS / 2.0;
  endtask

  task automatic run_orders();
    bit [63:0] reversed;
    bit [63:0] scrambled;
    bit [63:0] dropped;
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    set_modes(MODE_FULL);
    for (int k = 0; k < POSITIONS; k++) reversed[4 * k +: 4] = 4'(POSITIONS - 1 - k);
    program_order(order_identity());
    wait_crossings(3);
    program_order(reversed);
    wait_crossings(3);
    program_order(random_permutation());
    wait_crossings(3);
    program_order(random_lane_order());
    wait_crossings(3);
    check_sequencer_field(ADDR_STATUS, "STATUS with every lane in some position", 5);
    for (int k = 0; k < POSITIONS; k++) scrambled[4 * k +: 4] = 4'($urandom);
    scrambled[3:0] = scrambled[7:4];
    program_order(scrambled);
    wait_crossings(3);
    check_sequencer_field(ADDR_STATUS, "STATUS with a repeating order", 5);

    // The last lane dropped from the reset order
    dropped = ORDER_RESET;
    dropped[4 * (LANES - 1) +: 4] = 4'(LANES % POSITIONS);
    program_order(dropped);
    wait_crossings(3);
    check_sequencer_field(ADDR_STATUS, "STATUS with a lane dropped", 5);
    program_order(random_permutation());
    wait_crossings(2);

    // A staged write, then the apply, in every cycle of a crossing
    for (int offset = 0; offset < CROSSING_CYCLES; offset++) begin
      bit completed;
      bit [63:0] order = random_permutation();
      align_pclk(offset);
      apb_write(ADDR_SECTOR_ORDER0, order[31:0], 1'b0, completed);
      align_pclk(offset);
      apb_write(ADDR_APPLY, 32'd1, 1'b0, completed);
    end
    write_register(ADDR_SECTOR_ORDER1, reversed[63:32]);
    wait_crossings(3);
  endtask

  int open_frame_stops [2] = '{34, 45};

  task automatic run_orbit();
    bring_up(3, ORBIT_RESET, 1'b1);
    set_modes(MODE_FULL);
    while (bx != 4) @(posedge core_clk);

    // Orbit writes below the minimum are refused
    write_register(ADDR_ORBIT_LENGTH, 63);
    check_sequencer_field(ADDR_STATUS, "STATUS after an orbit of 63", 5);
    write_register(ADDR_STATUS, 32'hB);
    check_sequencer_field(ADDR_STATUS, "STATUS after writing zero to config_error", 5);
    write_register(ADDR_STATUS, 32'h4);
    check_sequencer_field(ADDR_STATUS, "STATUS after clearing config_error", 5);

    // Short orbit, deepest alignment
    write_register(ADDR_ORBIT_LENGTH, ORBIT_MIN);
    write_register(ADDR_ALIGN_DEPTH, 31);
    write_register(ADDR_APPLY, 32'd1);
    link_orbit = ORBIT_MIN;
    while (bx != ORBIT_MIN - 2) @(posedge core_clk);
    wait_crossings(8);

    // Shallowest alignment, with the links one crossing ahead
    write_register(ADDR_ALIGN_DEPTH, 1);
    write_register(ADDR_APPLY, 32'd1);
    link_shift = 2;
    wait_crossings(ORBIT_MIN);
    write_register(ADDR_ALIGN_DEPTH, 3);
    write_register(ADDR_APPLY, 32'd1);
    link_shift = 0;
    wait_crossings(4);
    label_once[3] = ORBIT_MIN;
    label_once[LANES - 4] = ORBIT_MIN + 1;

    // A pause of one whole orbit after crossing 63, resuming at crossing 0
    while (bx != ORBIT_MIN - 2) @(posedge core_clk);
    strobes_on = 1'b0;
    while (bx != 0) @(posedge core_clk);
    while (bx != ORBIT_MIN - 2) @(posedge core_clk);
    strobes_on = 1'b1;
    wait_crossings(12);

    // Group 1 stopped after rank 1 of a frame on lane 4, once into the late
    // region and once until the frame's crossing number is back in the window.
    // The ranks written before the stop belong to a crossing read long ago, so
    // the frame must not complete on them.
    foreach (open_frame_stops[k]) begin
      while (lane_word[4] != 11) @(posedge core_clk);
      stop_request[1] = 1'b1;
      while (link_running[1]) @(posedge core_clk);
      wait_crossings(open_frame_stops[k]);
      restart_request[1] = 1'b1;
      while (!link_running[1]) @(posedge core_clk);
      wait_crossings(6);
      for (int l = 4; l < 8; l++) check_lane_counters(l);
    end
  endtask

  task automatic run_window();
    bring_up(31, ORBIT_RESET, 1'b1);
    link_shift = 1;
    set_modes(MODE_FULL);
    for (int step = 0; step < FRAME_WORDS; step++) begin
      tick_delay_once = 2;
      wait_crossings(3);
    end
    write_register(ADDR_ALIGN_DEPTH, 1);
    write_register(ADDR_APPLY, 32'd1);
    for (int step = 0; step < FRAME_WORDS; step++) begin
      tick_delay_once = 2;
      wait_crossings(3);
    end
    set_modes(MODE_IDLE);
    wait_crossings(3);
  endtask

  int strobe_holds [9] = '{28, 29, 33, 40, 47, 55, 56, 57, 60};

  task automatic run_strobes();
    bit [63:0] tail_order;
    stagger_lanes();
    bring_up(3, ORBIT_RESET, 1'b1);
    set_modes(MODE_FULL);
    wait_crossings(3);

    // The strobe one core cycle later each time, so reads meet the writes at every phase
    for (int step = 0; step < CROSSING_CYCLES; step++) begin
      tick_delay_once = 1;
      wait_crossings(5);
    end

    for (int early = 1; early < CROSSING_CYCLES; early++) begin
      strobe_advance_once = early;
      wait_crossings(2);
    end
    extra_strobe_after = 5;
    wait_crossings(3);
    strobe_number_offset = 5;
    wait_crossings(4);
    strobe_number_offset = 0;
    wait_crossings(4);
    bad_number_once = 1'b1;
    wait_crossings(3);
    tick_delay_once = 1;
    wait_crossings(3);
    write_register(ADDR_ALIGN_DEPTH, 2);
    write_register(ADDR_APPLY, 32'd1);
    wait_crossings(3);
    write_register(ADDR_ALIGN_DEPTH, 3);
    write_register(ADDR_APPLY, 32'd1);
    wait_crossings(3);
    write_register(ADDR_ALIGN_DEPTH, 5);
    write_register(ADDR_APPLY, 32'd1);
    wait_crossings(8);

    // Strobe held high after an on-time strobe, with the number counting on.
    // The writer must not stall for the ignored cycles, or an entry in stage B
    // would be judged against a read crossing two strobes old.
    foreach (strobe_holds[k]) begin
      strobe_hold_once = strobe_holds[k];
      wait_crossings(5);
    end

    // Lanes 3 and 7 in positions 14 and 15, then a strobe held high with its
    // number for 33 cycles, so the next strobe repeats the number and resyncs.
    // The last select before the resync names lanes 3 and 7, and the crossing
    // sent empty after it must show neither.
    tail_order = ORDER_RESET;
    tail_order[4 * 3 +: 4] = 4'd14;
    tail_order[4 * 7 +: 4] = 4'd15;
    tail_order[4 * 14 +: 4] = 4'd3;
    tail_order[4 * 15 +: 4] = 4'd7;
    program_order(tail_order);
    wait_crossings(3);
    strobe_hold_same = 1'b1;
    strobe_hold_once = 33;
    wait_crossings(12);
    strobe_number_offset = 0;
    wait_crossings(4);
    for (int l = 0; l < LANES; l++) check_lane_counters(l);
    check_sequencer_field(ADDR_STROBE_COUNTS, "STROBE_COUNTS after held strobes", 6);
    hold_writers();
    lost_entries();

    // A shorter orbit applied while the numbers are above it: strobes above
    // the pending orbit are ignored until the numbers wrap
    while (bx < 2 * ORBIT_MIN) @(posedge core_clk);
    write_register(ADDR_ORBIT_LENGTH, ORBIT_MIN);
    write_register(ADDR_APPLY, 32'd1);
    wait_crossings(2);
    link_orbit = ORBIT_MIN;
    wait_crossings(8);
  endtask

  // A strobe held high with a number outside the orbit makes every writer
  // wait, so the lane FIFOs fill and drop entries. With three candidates a
  // frame, a hold that starts before rank 0 of a frame reaches its writer
  // leaves five waiting entries that end inside the next frame, and drops that
  // frame's last entry. The hold ends before rank 1 of the third frame after
  // that is pushed, so the lane's next entry is for another crossing and the
  // open frame counts as incomplete, as does the new frame if its rank 0 was
  // lost. Every lane's counters are held to the model as well, once the
  // strobes are back and frames are no longer counted early.
  localparam real HOLD_START_NS = 9.5;
  localparam real HOLD_END_NS = 86.0;
  localparam real HOLD_SPREAD_NS = 2.0;

  function automatic longint edge_at(real at_ns);
    return longint'((at_ns - FIRST_EDGE_NS) / period_ns) + 1;
  endfunction

  task automatic hold_writers();
    real frame_ns = real'(FRAME_WORDS) * rx_period_ns;
    real anchor;
    longint first;
    longint last;
    bit [LANES-1:0] checked;
    strobes_on = 1'b0;
    repeat (2) wait_tick();
    foreach (forced_mask[l]) begin
      forced_mask[l] = 3'b111;
      forced_mask_frames[l] = 14;
    end
    write_register(ADDR_COUNTER_CLEAR, LANE_BITS);

    anchor = frame_start_after(LANES / 2, 2);
    first = edge_at(anchor + HOLD_START_NS);
    last = edge_at(anchor + HOLD_END_NS);

    // No strobe has been accepted for two crossings, so the writers wait from the first held edge
    plan_writer_hold(first - CROSSING_CYCLES, first, last);

    // Lanes at the frame phase of the middle lane
    for (int l = 0; l < LANES; l++) begin
      real offset = anchor - frame_start_after(l, 0);
      offset -= frame_ns * real'(int'(offset / frame_ns));
      checked[l] = offset <= HOLD_SPREAD_NS && offset >= -HOLD_SPREAD_NS;
    end
    $display("writers held for %0d cycles, lanes checked %b", last - first + 1, checked);
    while (cycle <= last) @(posedge core_clk);
    wait_crossings(3);

    for (int l = 0; l < LANES; l++)
      if (checked[l]) begin
        bit [31:0] data;
        read_register(ADDR_LANE_ERRORS + 12'(8 * l + 4), data);
        if (data[7:0] != 8'd1 && data[7:0] != 8'd2)
          fail($sformatf("lane %0d incomplete frames %0d after the held strobe, expected 1 or 2", l, data[7:0]));
      end
    strobes_on = 1'b1;
    wait_crossings(4);
    for (int l = 0; l < LANES; l++) check_lane_counters(l);
  endtask

  // Strobe held high on edges first to last with a number beyond the orbit,
  // after the strobe accepted at edge `accepted`. Stage C waits from the first
  // held edge that is 28 cycles or more after that strobe.
  function automatic void plan_writer_hold(longint accepted, longint first, longint last);
    hold_t hold;
    longint stall = first > accepted + CROSSING_CYCLES ? first : accepted + CROSSING_CYCLES;
    real stop_ns = edge_time(stall + 1);
    real end_ns = edge_time(last + 1);
    hold_first = first;
    hold_last = last;
    if (strobes_on)
      for (longint tick = next_tick; tick <= last + 4; tick += CROSSING_CYCLES)
        if (tick > last) fail($sformatf("strobe at edge %0d too close to the end of a writer hold", tick));

    // Entries that wait
    hold.before_ns = stop_ns - ENTRY_MAX_NS;
    hold.held_ns = stop_ns - (rx_period_ns - DRIVE_NS) - real'(ENTRY_JUDGED_CYCLES) * period_ns;

    // The writers of a bank judge their lanes' first waiting entries 2 and 3
    // cycles after the last held edge. The window opens half a cycle early, so
    // that a judgement on a strobe's own edge counts before it, and closes one
    // cycle late. Each judgement pops the next entry. A lane's next judgements
    // follow every 3 cycles, or up to 6 with strobe stalls, and the resync that
    // follows a hold cancels stages A and B and stops issue for up to 8 more.
    // A push is written two rx cycles after the drive of its last word, and
    // its write side sees a pop 2 to 3 rx cycles late.
    hold.restart_ns = end_ns + 0.5 * period_ns;
    hold.first_act_ns = end_ns + 3.0 * period_ns;
    hold.seen_from_ns = end_ns + period_ns + DRIVE_NS;
    hold.seen_by_ns = hold.first_act_ns + rx_period_ns + DRIVE_NS;
    hold.pop_min_ns = 3.0 * period_ns;
    hold.pop_max_ns = 6.0 * period_ns;
    hold.pause_ns = 8.0 * period_ns;
    foreach (lanes[l]) lanes[l].add_hold(hold);
  endfunction

  // Each crossing sent twice while a held strobe makes the lane FIFOs drop
  // entries, so that the first entry kept after a loss can belong to the
  // same crossing as the frame left open. The lanes run one word apart, and
  // every step moves the strobes 5 cycles later against the frames, so the
  // losses fall on every rank. The writers wait for the cycles listed here,
  // and the last step sends both copies with a good CRC.
  int lost_stalls [6] = '{52, 52, 46, 40, 58, 52};

  task automatic lost_entries();
    set_modes(MODE_COMPLETE);
    wait_crossings(3);
    foreach (lanes[l]) lanes[l].forget_resumed();
    foreach (lost_stalls[step]) begin
      longint accepted;
      tick_delay_once = 5;
      wait_crossings(2);
      wait_tick();
      repeat (2) @(posedge core_clk);
      accepted = next_tick;
      twin_good_crc = step == $size(lost_stalls) - 1;
      foreach (twin_frames[l]) twin_frames[l] = 8;
      plan_writer_hold(accepted, accepted + 18, accepted + CROSSING_CYCLES + lost_stalls[step] - 1);
      $display("step %0d: strobe held on edges %0d to %0d", step, hold_first, hold_last);
      while (cycle <= hold_last) @(posedge core_clk);
      wait_crossings(12);
      for (int l = 0; l < LANES; l++) check_lane_counters(l);
    end
    set_modes(MODE_FULL);
  endtask

  // Core reset released at every rx cycle of a frame
  task automatic run_core_reset();
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    set_modes(MODE_FULL);
    wait_crossings(2);
    for (int step = 0; step < FRAME_WORDS; step++) begin
      real release_at;
      bit [31:0] data;
      bit error;
      bit completed;
      wait_tick();
      release_at = edge_time(next_tick) + 3.0 + real'(step) * rx_period_ns;
      while ($realtime < release_at - RESET_MIN_NS - 5.0) @(negedge pclk);
      quiet_release(release_at);
      core_reset_start();
      #(release_at - $realtime);
      core_reset_end();
      @(negedge pclk);
      apb_read(ADDR_ALIGN_DEPTH, 1'b1, data, error, completed);
      if (!error && data !== DEPTH_RESET) fail($sformatf("ALIGN_DEPTH right after a core reset reads %h", data));
      wait_crossings(11);
      check_lane_counters(step % LANES);
    end
  endtask

  // APB with each reset asserted in each cycle of an access
  task automatic run_apb_reset();
    set_modes(MODE_RANDOM);
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    for (int offset = 0; offset < 7; offset++) begin
      bit [31:0] data;
      bit error;
      bit completed;
      bit [31:0] value = $urandom;

      // Core reset during a staged write, then a read in the first cycle after it
      fork
        begin
          bit done;
          apb_write(ADDR_SECTOR_ORDER1, value, 1'b0, done);
        end
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          #1.0;
          quiet_release($realtime + RESET_MIN_NS);
          core_reset_start();
          #(RESET_MIN_NS);
          core_reset_end();
        end
      join
      @(negedge pclk);
      apb_read(ADDR_SECTOR_ORDER1, 1'b1, data, error, completed);
      if (!error && data !== ORDER_RESET[63:32])
        fail($sformatf("SECTOR_ORDER1 right after a core reset reads %h", data));
      check_sequencer_field(ADDR_SECTOR_ORDER1, "SECTOR_ORDER1 after a core reset", 4);
      wait_crossings(2);

      // presetn during a staged write, then a read in the first cycle after it
      value = {27'd0, 5'($urandom)};
      fork
        begin
          bit done;
          apb_write(ADDR_ALIGN_DEPTH, value, 1'b0, done);
        end
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          #1.0;
          presetn = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
        end
      join
      @(negedge pclk);
      while (presetn !== 1'b1) @(negedge pclk);
      apb_read(ADDR_ALIGN_DEPTH, 1'b1, data, error, completed);
      if (error || !completed) fail("read right after presetn failed");
      sequencer.settle($realtime);
      if (data[4:0] == value[4:0] && data[4:0] != 5'(sequencer.states[0].staged_depth)) begin
        sequencer.add_event(EVENT_DEPTH, value, $realtime - 100.0, $realtime);
        sequencer.settle($realtime);
      end
      check_sequencer_field(ADDR_ALIGN_DEPTH, "ALIGN_DEPTH after presetn", 1);
      wait_crossings(2);
    end

    // Every reset at its minimum length, together, from wherever the traffic is
    repeat (2) begin
      wait_crossings($urandom_range(6, 2));
      #($urandom_range(24000) / 1000.0);
      quiet_release($realtime + RESET_MIN_NS);
      presetn = 1'b0;
      for (int g = 0; g < GROUPS; g++) rx_reset_start(g);
      core_reset_start();
      foreach (loss_count[l]) loss_count[l] = 0;
      #(RESET_MIN_NS);
      presetn = 1'b1;
      for (int g = 0; g < GROUPS; g++) rx_reset_end(g);
      core_reset_end();
      wait_sync('1, 80);
      wait_crossings(10);
    end
  endtask

  // Each rx clock stopped across a core reset
  int fastest [LANES];

  task automatic run_rx_stop();
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    set_modes(MODE_FULL);
    wait_crossings(2);
    for (int g = 0; g < GROUPS; g++) begin
      bit [31:0] data;
      bit [LANES-1:0] alive = '1;
      #($urandom_range(25000) / 1000.0);
      stop_request[g] = 1'b1;
      while (link_running[g]) @(posedge core_clk);
      wait_crossings(3);
      alive[4 * g +: 4] = 4'b0000;
      expect_register(ADDR_LANE_ALIVE, 32'(alive), "LANE_ALIVE with a stopped clock");
      pulse_core_reset(50.0);
      wait_crossings(12);
      restart_request[g] = 1'b1;
      while (!link_running[g]) @(posedge core_clk);
      for (int l = 4 * g; l < 4 * g + 4; l++) lanes[l].set_resume(core_gap[l], restart_ns[g], restart_ns[g] + 60.0);
      wait_crossings(12);
      expect_register(ADDR_LANE_ALIVE, LANE_BITS, "LANE_ALIVE after the restart");
      for (int l = 4 * g; l < 4 * g + 4; l++) check_lane_counters(l);
    end

    // rx resets released at every word of a frame, so each lane once finds its
    // frame at the first word after the release
    // Once the hunt starts on the right word, three good frames must bring the
    // lane into sync, so the fourth frame is pushed.
    // Every frame carries all three candidates here. An idle or partly empty
    // fourth frame can look at the outputs like the fifth, and the model then
    // cannot tell which one the lane took, so that step would not count.
    set_modes(MODE_COMPLETE);
    write_register(ADDR_ALIGN_DEPTH, 3);
    write_register(ADDR_APPLY, 32'd1);
    foreach (fastest[l]) fastest[l] = FRAME_WORDS;
    for (int step = 0; step < FRAME_WORDS; step++) begin
      real release_at;
      wait_tick();
      release_at = edge_time(next_tick) + RESET_MIN_NS + real'(step) * rx_period_ns;
      for (int g = 0; g < GROUPS; g++) rx_reset_start(g);
      #(release_at - $realtime);
      for (int g = 0; g < GROUPS; g++) rx_reset_end(g);
      wait_sync('1, 80);
      wait_crossings(5);
      for (int l = 0; l < LANES; l++) begin
        real start = lanes[l].resumed_start();
        if (start > 0.0) begin
          int late_frames = int'((start - first_push_ns[l]) / (FRAME_WORDS * rx_period_ns));
          if (late_frames < fastest[l]) fastest[l] = late_frames;
        end
      end
    end
    for (int l = 0; l < LANES; l++)
      if (fastest[l] != 0)
        fail($sformatf("lane %0d: at best the frame %0d frames after the fourth one was pushed after an rx reset",
                       l, fastest[l]));

    // rx reset falling 0, 1 and 2 rx cycles after the edge that samples word 13
    // of a frame, while the frame's last entry is still on its way to the writer.
    // The frame is cut, so it must commit and count nothing, also with rank 2
    // alone in its mask, where that one entry would complete it. Each step
    // moves the fall a quarter of a nanosecond later in its rx cycle.
    for (int step = 0; step < 6; step++) begin
      int group = step % GROUPS;
      int lane = 4 * group + step % 4;
      bit rank_2_alone = step >= 3;
      real sampled_at;
      write_register(ADDR_COUNTER_CLEAR, 32'hF << (4 * group));

      // The next frame is the one cut
      while (lane_word[lane] != 1) @(posedge core_clk);
      if (rank_2_alone)
        for (int l = 4 * group; l < 4 * group + 4; l++) begin
          forced_mask[l] = 3'b100;
          forced_mask_frames[l] = 1;
        end
      while (lane_word[lane] != 0) @(posedge core_clk);
      while (lane_word[lane] == 0) @(posedge core_clk);
      while (lane_word[lane] != 0) @(posedge core_clk);
      sampled_at = last_edge_ns[group] + rx_period_ns;

      #(sampled_at + real'(step % 3) * rx_period_ns + 0.2 + 0.25 * real'(step) - $realtime);
      rx_reset_start(group);
      #(RESET_MIN_NS);
      rx_reset_end(group);
      wait_sync('1, 80);
      wait_crossings(2);
      expect_register(ADDR_LANE_ERRORS + 12'(8 * lane + 4), 32'h0000_0100,
                      $sformatf("LANE_ERRORS1 of lane %0d after its frame was cut", lane));
      for (int l = 4 * group; l < 4 * group + 4; l++) check_lane_counters(l);
    end
  endtask

  // Drive time of word 0 of the frame that starts `count` frames after now
  function automatic real frame_start_after(int lane, int count);
    int edges = wrap(-lane_word[lane], FRAME_WORDS) + FRAME_WORDS * count;
    return last_edge_ns[lane / 4] + real'(edges + 1) * rx_period_ns + DRIVE_NS;
  endfunction

  // Odd lanes run one crossing ahead, so the two lanes of a bank differ
  function automatic void stagger_lanes();
    foreach (lane_shift[l]) lane_shift[l] = l % 2;
  endfunction

  int early_offsets [9] = '{26, 58, 122, 250, 506, 1018, 2042, ORBIT_RESET / 2 - 20, ORBIT_RESET / 2 + 6};

  task automatic run_errors();
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);
    set_modes(MODE_FULL);
    wait_crossings(2);

    // Bad frames that keep sync, and frames with a wrong header
    for (int l = 0; l < 4; l++) crc_errors[l] = 1;
    crc_errors[4] = 2;
    crc_errors[5] = 3;
    sector_once[6] = 3;
    label_once[7] = ORBIT_RESET;
    label_once[LANES - 3] = ORBIT_RESET + 1;
    label_once[LANES - 2] = 4095;
    repeat_label[8] = 1;
    wait_crossings(14);

    // Four bad frames lose sync, and a bad frame in presync sends the lane back to hunting
    crc_pattern[9] = 8'b0010_1111;
    loss_count[9]++;
    expect_sync[9] = 1'b0;
    sync_gap[9] = lanes[9].add_skip_at(frame_start_after(9, 4) - 0.1, frame_start_after(9, 9) - 0.5, NEVER_NS, 1'b1);
    wait_crossings(5);
    wait_sync(16'h0200, 80);
    wait_crossings(10);

    // Every other lane loses sync too, and needs three good frames before it pushes again
    for (int l = 0; l < LANES; l++)
      if (l != 9) begin
        crc_errors[l] = 4;
        loss_count[l]++;
        expect_sync[l] = 1'b0;
        sync_gap[l] = lanes[l].add_skip_at(frame_start_after(l, 4) - 0.1, frame_start_after(l, 7) - 0.5, NEVER_NS, 1'b1);
      end
    wait_crossings(5);
    wait_sync('1, 80);
    wait_crossings(10);

    // Lane disabled while it sends idle frames, and a sector ID that no longer matches
    lane_mode[10] = MODE_IDLE;
    wait_crossings(2);
    write_register(ADDR_LANE_ENABLE, 32'hFBFF);
    lane_mode[10] = MODE_FULL;
    wait_crossings(4);
    lane_mode[10] = MODE_IDLE;
    wait_crossings(2);
    write_register(ADDR_LANE_ENABLE, 32'hFFFF);
    lane_mode[10] = MODE_FULL;
    write_register(ADDR_SECTOR_ID1, 32'hFEDC_5A98);
    wait_crossings(4);
    write_register(ADDR_SECTOR_ID1, 32'hFEDC_BA98);
    wait_crossings(10);

    // At 16 lanes the upper half of SECTOR_ID1 holds lanes 12 to 15. Each gets
    // the complement of its own ID for four crossings, so every bit is written.
    if (LANES > 12) begin
      write_register(ADDR_SECTOR_ID1, 32'h0123_BA98);
      wait_crossings(4);
      expect_register(ADDR_SECTOR_ID1, 32'h0123_BA98, "SECTOR_ID1 with lanes 12 to 15 changed");
      write_register(ADDR_SECTOR_ID1, 32'hFEDC_BA98);
      wait_crossings(10);
    end

    // A full bad frame for crossing X cut by a lane disable, then five frames
    // that repeat X with rank 0 alone, one of them cut by the enable after its
    // rank 0 was dropped. Tracking must be closed while the lane is off, or that
    // frame would commit the bad frame's rank 0. The read in between puts the
    // enable 120 ns after the disable, and the disable is moved across the bad
    // frame from step to step.
    for (int step = 0; step < 10; step++) begin
      int lane = (2 + 5 * step) % LANES;
      real write_at;
      while (lane_word[lane] != 1) @(posedge core_clk);
      bad_crc_word_once[lane] = 1'b1;
      forced_mask[lane] = 3'b111;
      forced_mask_frames[lane] = 1;
      write_at = frame_start_after(lane, 0) - 20.0 + 2.5 * real'(step);
      fork
        begin
          wait (bad_crc_word_once[lane] == 1'b0);
          repeat_label[lane] = 5;
          forced_mask[lane] = 3'b001;
          forced_mask_frames[lane] = 5;
        end
        begin
          #(write_at - $realtime);
          write_register(ADDR_LANE_ENABLE, LANE_BITS & ~(32'd1 << lane));
          expect_register(ADDR_LANE_ENABLE, LANE_BITS & ~(32'd1 << lane), "LANE_ENABLE with a lane off");
          write_register(ADDR_LANE_ENABLE, LANE_BITS);
        end
      join
      wait_crossings(6);
      check_lane_counters(lane);
    end

    // Frames ahead of the window by distances with one high bit each, and
    // on both sides of the start of the late region
    foreach (early_offsets[k]) begin
      foreach (offset_once[l]) offset_once[l] = early_offsets[k];
      wait_crossings(1);
    end
    wait_crossings(2);

    // Crossing numbers at the orbit length, on every lane
    foreach (label_once[l]) label_once[l] = ORBIT_RESET + l % 2;
    wait_crossings(3);

    // A wrong sector ID on every lane
    foreach (sector_once[l]) sector_once[l] = (l + 1) % POSITIONS;
    wait_crossings(3);

    // Counters cleared for some lanes while others keep theirs
    set_modes(MODE_IDLE);
    wait_crossings(3);
    check_lane_counters(0);
    check_lane_counters(1);
    check_lane_counters(4);
    write_register(ADDR_COUNTER_CLEAR, 32'h0000_0013);
    crc_errors[0] = 1;
    wait_crossings(12);
  endtask

  // Each reset alone in mid-traffic, then all at their minimum length
  task automatic run_resets();
    bit [31:0] data;
    bit error;
    bit completed;
    bring_up(31, ORBIT_RESET, 1'b1);
    set_modes(MODE_FULL);
    wait_crossings(3);

    #($urandom_range(20000) / 1000.0);
    pulse_core_reset(RESET_MIN_NS + real'($urandom_range(40)));
    @(negedge pclk);
    apb_read(ADDR_LANE_ENABLE, 1'b1, data, error, completed);
    if (!error && data !== LANE_BITS) fail($sformatf("LANE_ENABLE right after a core reset reads %h", data));
    write_register(ADDR_ALIGN_DEPTH, 31);
    write_register(ADDR_APPLY, 32'd1);
    wait_crossings(10);

    // The rx reset hits after two candidates of a frame, and the lane is back in
    // sync long before that crossing is read, so its frame tracking must have
    // been cleared by the FIFO reset.
    while (lane_word[8] != 11) @(posedge core_clk);
    rx_reset_start(2);
    #(RESET_MIN_NS);
    rx_reset_end(2);
    wait_sync('1, 80);
    wait_crossings(10);
    for (int l = 8; l < 12; l++) check_lane_counters(l);

    fork
      begin
        apb_read(ADDR_SECTOR_ID1, 1'b0, data, error, completed);
      end
      begin
        repeat (2) @(negedge pclk);
        #3.0;
        presetn = 1'b0;
        #(RESET_MIN_NS);
        presetn = 1'b1;
      end
    join
    @(negedge pclk);
    apb_read(ADDR_SECTOR_ID1, 1'b1, data, error, completed);
    if (error || data !== reg_sector[63:32]) fail($sformatf("SECTOR_ID1 right after presetn reads %h", data));
    wait_crossings(3);

    for (int g = 0; g < GROUPS; g++) begin
      #($urandom_range(20000) / 1000.0);
      rx_reset_start(g);
      #(RESET_MIN_NS);
      rx_reset_end(g);
    end
    wait_sync('1, 80);
    wait_crossings(4);
    #($urandom_range(20000) / 1000.0);
    pulse_core_reset(RESET_MIN_NS);
    wait_crossings(10);
  endtask

  // Saturating counters and their clear
  localparam int CRC_BURST_FRAMES = 348;

  task automatic run_registers();
    stagger_lanes();
    bring_up(DEPTH_RESET, ORBIT_RESET, 1'b0);

    // Three bad frames in every four keep each lane in sync and take its
    // CRC error counter past 255
    foreach (crc_burst[l]) crc_burst[l] = CRC_BURST_FRAMES;
    wait_crossings(2);
    strobe_number_step = 1;
    extra_strobe_after = 5;
    extra_strobe_always = 1'b1;
    wait_crossings(275);
    strobe_number_step = 0;
    strobe_number_offset = 0;
    extra_strobe_after = 0;
    extra_strobe_always = 1'b0;
    foreach (crc_burst[l])
      while (crc_burst[l] > 0) @(posedge core_clk);
    wait_crossings(12);
    for (int l = 0; l < LANES; l++) begin
      bit [31:0] data;
      read_register(ADDR_LANE_ERRORS + 12'(8 * l), data);
      if (data[7:0] !== 8'(COUNTER_MAX))
        fail($sformatf("lane %0d CRC errors %0d after %0d bad frames, expected %0d", l, data[7:0],
                       3 * CRC_BURST_FRAMES / 4, COUNTER_MAX));
    end
    check_sequencer_field(ADDR_STROBE_COUNTS, "STROBE_COUNTS saturated", 6);
    for (int l = 0; l < 4; l++) check_lane_counters(l);
    for (int l = 4; l < 8; l++) check_lane_counters(l);
    write_register(ADDR_COUNTER_CLEAR, 32'h8000_00F0);
    wait_crossings(2);
    set_modes(MODE_FULL);
    wait_crossings(4);
    crc_errors[5] = 1;
    crc_errors[LANES - 4] = 1;
    wait_crossings(12);
  endtask

  // Watchdog
  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog at %0t ns", $realtime);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    rx_period_ns = 2.0 * period_ns;

    // Bench state, explicitly, since gate-level runs start from random values
    errors = 0;
    cycle = 0;
    edge_ns = 0.0;
    pclk_stretch_ns = 0.0;
    tick_delay_once = 0;
    strobe_advance_once = 0;
    strobe_number_offset = 0;
    strobe_number_step = 0;
    bad_number_once = 1'b0;
    extra_strobe_after = 0;
    extra_strobe_always = 1'b0;
    strobe_hold_once = 0;
    strobe_hold_same = 1'b0;
    hold_first = -1;
    hold_last = -2;
    twin_good_crc = 1'b0;
    strobe_value = 0;
    strobe_count = 0;
    accepted_count = 0;
    last_first_beat = 0;
    measuring = 1'b0;
    crossing_cycles = 0;
    crossings_checked = 0;
    link_shift = 0;
    apb_posted = 0;
    apb_served = 0;
    apb_reset_edges = 0;
    sequencer_epoch = 0;
    for (int s = 0; s < SLOTS; s++) begin
      hold_data[s] = '0;
      hold_xing[s] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      stop_request[g] = 1'b0;
      restart_request[g] = 1'b0;
      restart_ns[g] = 0.0;
      last_edge_ns[g] = 0.0;
    end
    for (int l = 0; l < LANES; l++) begin
      one_shot[l] = 0;
      crc_errors[l] = 0;
      crc_pattern[l] = '0;
      crc_burst[l] = 0;
      repeat_label[l] = 0;
      bad_crc_word_once[l] = 1'b0;
      twin_frames[l] = 0;
      forced_mask_frames[l] = 0;
      forced_mask[l] = 3'b000;
      last_label[l] = 0;
      lane_shift[l] = 0;
      offset_once[l] = 0;
      first_push_ns[l] = 0.0;
      fastest[l] = 0;
    end

    // Pins at reset
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    xing_strobe = 1'b0;
    xing_number = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_data = '0;

    // Model
    sequencer = new();
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = new(l, ENTRY_MIN_NS, ENTRY_MAX_NS);
      sync_gap[l] = lanes[l].add_skip(-NEVER_NS, -NEVER_NS, NEVER_NS, NEVER_NS, 1'b1, 1'b1);
      core_gap[l] = -1;
      lane_mode[l] = MODE_IDLE;
      sector_sent[l] = l;
      sector_once[l] = -1;
      label_once[l] = -1;
    end
    reset_registers();
    expect_sync = '0;
    core_reset_from_ns = 0.0;
    core_reset_to_ns = NEVER_NS;
    core_reset_history_from.push_back(0.0);
    core_reset_history_to.push_back(NEVER_NS);
    outputs_free_until = 8;
    quiet_from_ns = -1.0;
    quiet_to_ns = -1.0;
    strobe_edge = -1;

    // Crossings, and the links a fixed phase after them
    link_orbit = ORBIT_RESET;
    bx = test_name == "orbit" ? ORBIT_RESET - 45 : $urandom_range(ORBIT_RESET - 400);
    strobes_on = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      link_running[g] = 1'b1;
      rx_gate[g] = 1'b1;
      rx_gate_next[g] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      real start_at = edge_time(TICK_BASE) + 1.6 + 1.5 * real'(l);
      int edge_index = 1;
      while (rx_offset(l / 4) + real'(edge_index - 1) * rx_period_ns + DRIVE_NS < start_at) edge_index++;
      lane_word[l] = wrap(1 - edge_index, FRAME_WORDS);
      lane_frame[l] = -1;
    end
    #0.1;
    tick_number = bx;
    bx = wrap(bx - 1, link_orbit);
    next_tick = TICK_BASE;
    plan[TICK_BASE] = tick_number;

    case (test_name)
      "sustained": run_sustained();
      "idle": run_idle();
      "orders": run_orders();
      "orbit": run_orbit();
      "window": run_window();
      "strobes": run_strobes();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "rx_stop": run_rx_stop();
      "errors": run_errors();
      "resets": run_resets();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_check();

    $display("crossings checked %0d, strobes %0d", crossings_checked, strobe_count);
    if (errors == 0 && crossings_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
