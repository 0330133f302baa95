// Reference model of Berounka-TMUX as seen at its ports

// Lane count of the build, the same define as the design's
`ifndef TMUX_LANES
`define TMUX_LANES 12
`endif

package tmux_model_pkg;

  // Sizes and rates
  // The bench builds the design with its defaults, so LANES follows the same
  // define as the top's parameter.
  localparam int LANES = `TMUX_LANES;
  localparam int GROUPS = LANES / 4;
  localparam int POSITIONS = 16;
  localparam int SLOTS = 4;
  localparam int PAGES = 32;
  localparam int RANKS = 3;
  localparam int FRAME_WORDS = 14;
  localparam int CROSSING_CYCLES = 28;
  localparam int BEATS = 24;
  localparam int FIRST_BEAT = 6;
  localparam int ORBIT_RESET = 3564;
  localparam int ORBIT_MIN = 64;
  localparam int DEPTH_RESET = 8;
  localparam int COUNTER_MAX = 255;
  localparam int FIFO_DEPTH = 4;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_APPLY = 12'h004;
  localparam bit [11:0] ADDR_ALIGN_DEPTH = 12'h008;
  localparam bit [11:0] ADDR_ORBIT_LENGTH = 12'h00C;
  localparam bit [11:0] ADDR_LANE_ENABLE = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h014;
  localparam bit [11:0] ADDR_LANE_SYNC = 12'h018;
  localparam bit [11:0] ADDR_LANE_ALIVE = 12'h01C;
  localparam bit [11:0] ADDR_SECTOR_ORDER0 = 12'h020;
  localparam bit [11:0] ADDR_SECTOR_ORDER1 = 12'h024;
  localparam bit [11:0] ADDR_SECTOR_ID0 = 12'h028;
  localparam bit [11:0] ADDR_SECTOR_ID1 = 12'h02C;
  localparam bit [11:0] ADDR_STROBE_COUNTS = 12'h030;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h034;
  localparam bit [11:0] ADDR_LANE_ERRORS = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h544D_5800 + LANES;
  localparam bit [63:0] ORDER_RESET = 64'hFEDC_BA98_7654_3210;
  localparam bit [31:0] LANE_BITS = 32'hFFFF_FFFF >> (32 - LANES);
  localparam bit [63:0] LANE_NIBBLES = 64'hFFFF_FFFF_FFFF_FFFF >> (4 * (POSITIONS - LANES));
  localparam bit [63:0] SECTOR_RESET = ORDER_RESET & LANE_NIBBLES;

  // Per-lane frame counters kept by the bank writers
  localparam int COUNT_CRC = 0;
  localparam int COUNT_CORRUPT = 1;
  localparam int COUNT_LATE = 2;
  localparam int COUNT_EARLY = 3;
  localparam int COUNT_INCOMPLETE = 4;
  localparam int COUNTS = 5;

  function automatic int wrap(int value, int modulus);
    int result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  function automatic int saturate(int value);
    return value > COUNTER_MAX ? COUNTER_MAX : value;
  endfunction

  // Frame encoding

  function automatic bit [15:0] crc16_word(bit [15:0] crc, bit [15:0] word);
    for (int i = 15; i >= 0; i--) begin
      bit feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [15:0] frame_crc(bit [15:0] words[FRAME_WORDS]);
    bit [15:0] crc = 16'hFFFF;
    crc = crc16_word(crc, words[0]);
    for (int w = 2; w < FRAME_WORDS; w++) crc = crc16_word(crc, words[w]);
    return crc;
  endfunction

  function automatic bit candidate_present(bit [63:0] candidate);
    return candidate[63:60] != 4'd0;
  endfunction

  function automatic bit [63:0] random_candidate();
    bit [63:0] candidate;
    candidate[63:60] = 4'($urandom_range(15, 1));
    candidate[59] = 1'($urandom);
    candidate[58:50] = 9'($urandom);
    candidate[49:41] = 9'($urandom);
    candidate[40:31] = 10'($urandom);
    candidate[30:0] = 31'($urandom);
    return candidate;
  endfunction

  // An empty candidate keeps random payload bits, which the block must ignore
  function automatic bit [63:0] empty_candidate();
    bit [63:0] candidate = {$urandom, $urandom};
    candidate[63:60] = 4'd0;
    return candidate;
  endfunction

  function automatic void encode_frame(int crossing, int sector, bit [63:0] candidates[RANKS],
                                       output bit [15:0] words[FRAME_WORDS]);
    words[0] = {crossing[11:0], sector[3:0]};
    for (int r = 0; r < RANKS; r++)
      for (int q = 0; q < 4; q++)
        words[2 + 4 * r + q] = candidates[r][63 - 16 * q -: 16];
    words[1] = 16'h0000;
    words[1] = frame_crc(words);
  endfunction

  function automatic bit [63:0] order_identity();
    return ORDER_RESET;
  endfunction

  function automatic int order_lane(bit [63:0] order, int position);
    return int'(order[4 * position +: 4]);
  endfunction

  // Every lane of the block named in some position. Positions that name a
  // lane the block does not have are sent empty and count for nothing here.
  function automatic bit order_is_permutation(bit [63:0] order);
    bit [LANES-1:0] seen = '0;
    for (int k = 0; k < POSITIONS; k++)
      if (order_lane(order, k) < LANES) seen[order_lane(order, k)] = 1'b1;
    return &seen;
  endfunction

  // One frame as it was sent on a lane, decoded as the front end will see it
  class frame_t;
    int lane;
    real start_ns;
    bit [15:0] words[FRAME_WORDS];
    int crossing;
    int sector;
    bit crc_ok;
    bit [2:0] mask;
    bit [63:0] candidates[RANKS];

    function new(int lane_number, real start, bit [15:0] frame_words[FRAME_WORDS]);
      lane = lane_number;
      start_ns = start;
      words = frame_words;
      crossing = int'(words[0][15:4]);
      sector = int'(words[0][3:0]);
      crc_ok = frame_crc(words) == words[1];
      for (int r = 0; r < RANKS; r++) begin
        candidates[r] = {words[2 + 4 * r], words[3 + 4 * r], words[4 + 4 * r], words[5 + 4 * r]};
        mask[r] = candidate_present(candidates[r]);
      end
    endfunction

    function bit [63:0] output_value(int rank);
      return mask[rank] ? candidates[rank] : 64'd0;
    endfunction
  endclass

  // A FIFO entry, timed by the drive time of the word that completes it. Its
  // writer judges it between judge_lo and judge_hi, which a writer hold delays.
  typedef struct {
    int frame;
    int rank;
    bit has_candidate;
    bit last;
    bit first;
    real time_ns;
    real judge_lo;
    real judge_hi;
  } entry_t;

  // A timed change in a lane's entry stream, placed by the drive times of the
  // entries around it. Entries driven before activate_lo are taken before it,
  // entries driven after activate_hi after it. A skip (FIFO reset, loss of
  // sync, core reset) then drops entries until one driven between resume_lo
  // and resume_hi resumes the stream. A setting change alters the lane's
  // enable, expected sector or counters.
  localparam int GAP_SKIP = 0;
  localparam int GAP_SETTING = 1;

  typedef struct {
    int kind;
    real activate_lo;
    real activate_hi;
    real resume_lo;
    real resume_hi;
    bit frame_start_only;
    bit core_reset;
    bit set_enable;
    bit enable_value;
    bit set_sector;
    int sector_value;
    bit clear_counts;
  } gap_t;

  // A wait of the bank writers, while a strobe that cannot be accepted is held
  // high. Its bounds are drive times of entries, except restart_ns and
  // first_act_ns, which bound the judgement of the first waiting entry. Entries
  // driven up to before_ns are judged before the writers stop, and entries
  // driven from held_ns on wait. The entry register and the FIFO hold
  // HELD_ENTRIES of the waiting ones, and a later push is lost while the FIFO
  // looks full to its write side. After the restart the lane's writer pops one
  // entry every pop_min_ns to pop_max_ns, with one longer pause of up to
  // pause_ns for a resync. The write side can have seen the first pop from
  // seen_from_ns on and has seen it from seen_by_ns on.
  localparam int HELD_ENTRIES = FIFO_DEPTH + 1;

  typedef struct {
    real before_ns;
    real held_ns;
    real restart_ns;
    real first_act_ns;
    real seen_from_ns;
    real seen_by_ns;
    real pop_min_ns;
    real pop_max_ns;
    real pause_ns;
  } hold_t;

  // An accepted strobe as the banks see it
  typedef struct {
    int id;
    real time_ns;
    bit resync;
    int read_crossing;
    int page;
    int orbit;
  } strobe_t;

  // One possible state of a lane's bank writer and page table
  function automatic longint unsigned mix(longint unsigned value, longint unsigned word);
    return (value ^ word) * 64'h0000_0100_0000_01B3 + (value >> 29);
  endfunction

  class lane_state;
    bit enabled;
    int expected_sector;
    int page_frame[PAGES];
    bit track_active;
    int track_crossing;
    bit [2:0] track_written;
    int count_lo[COUNTS];
    int count_hi[COUNTS];
    int total_lo;
    int total_hi;
    int next_entry;
    int next_gap;
    int next_hold;
    int held;
    int seen;
    bit lost;
    int skipping[$];
    int resumed_frame;
    int snap_strobe[$];
    int snap_frame[$];

    function new(int lane);
      enabled = 1'b1;
      expected_sector = lane;
      foreach (page_frame[p]) page_frame[p] = -1;
      zero_counts();
      track_active = 1'b0;
      track_crossing = 0;
      track_written = '0;
      next_entry = 0;
      next_gap = 0;
      next_hold = 0;
      held = 0;
      seen = 0;
      lost = 1'b0;
      resumed_frame = -1;
    endfunction

    function lane_state copy();
      lane_state other = new(0);
      other.enabled = enabled;
      other.expected_sector = expected_sector;
      other.page_frame = page_frame;
      other.track_active = track_active;
      other.track_crossing = track_crossing;
      other.track_written = track_written;
      other.count_lo = count_lo;
      other.count_hi = count_hi;
      other.total_lo = total_lo;
      other.total_hi = total_hi;
      other.next_entry = next_entry;
      other.next_gap = next_gap;
      other.next_hold = next_hold;
      other.held = held;
      other.seen = seen;
      other.lost = lost;
      other.skipping = skipping;
      other.resumed_frame = resumed_frame;
      other.snap_strobe = snap_strobe;
      other.snap_frame = snap_frame;
      return other;
    endfunction

    function longint unsigned hash();
      longint unsigned value = 64'hCBF2_9CE4_8422_2325;
      value = mix(value, {enabled, 3'(0), 28'(expected_sector), 32'(next_entry)});
      value = mix(value, {32'(next_gap), track_active, 3'(track_written), 28'(track_crossing)});
      value = mix(value, 64'(resumed_frame));
      value = mix(value, {lost, 15'(held), 16'(seen), 32'(next_hold)});
      foreach (skipping[g]) value = mix(value, 64'(skipping[g]));
      foreach (page_frame[p]) value = mix(value, 64'(page_frame[p]));
      foreach (snap_frame[s]) value = mix(value, {32'(snap_strobe[s]), 32'(snap_frame[s])});
      return value;
    endfunction

    function bit same(lane_state other);
      return enabled == other.enabled && expected_sector == other.expected_sector
             && next_entry == other.next_entry && next_gap == other.next_gap
             && next_hold == other.next_hold && held == other.held && seen == other.seen
             && lost == other.lost
             && track_active == other.track_active && track_crossing == other.track_crossing
             && track_written == other.track_written
             && skipping == other.skipping && resumed_frame == other.resumed_frame && page_frame == other.page_frame
             && snap_strobe == other.snap_strobe && snap_frame == other.snap_frame;
    endfunction

    function int snapshot_of(int strobe_id);
      foreach (snap_strobe[s]) if (snap_strobe[s] == strobe_id) return snap_frame[s];
      return -2;
    endfunction

    function void clear_pages();
      foreach (page_frame[p]) page_frame[p] = -1;
      track_active = 1'b0;
      track_written = '0;
    endfunction

    function void zero_counts();
      foreach (count_lo[c]) count_lo[c] = 0;
      foreach (count_hi[c]) count_hi[c] = 0;
      total_lo = 0;
      total_hi = 0;
    endfunction

    function void bump(int counter);
      count_lo[counter] = saturate(count_lo[counter] + 1);
      count_hi[counter] = saturate(count_hi[counter] + 1);
      total_lo++;
      total_hi++;
    endfunction

    // Counts of states that agree on everything else become ranges
    function void widen(lane_state other);
      foreach (count_lo[c]) begin
        if (other.count_lo[c] < count_lo[c]) count_lo[c] = other.count_lo[c];
        if (other.count_hi[c] > count_hi[c]) count_hi[c] = other.count_hi[c];
      end
      if (other.total_lo < total_lo) total_lo = other.total_lo;
      if (other.total_hi > total_hi) total_hi = other.total_hi;
    endfunction
  endclass

  // Bank writer of one lane, with every state that the timing allows.
  // An entry reaches the writer between entry_min_ns and entry_max_ns after
  // its last word is driven, or later when a hold keeps it waiting, so an
  // entry close to a strobe is taken on both sides of it. The outputs and the
  // counters prune the states that differ.
  class lane_model;
    int lane;
    frame_t frames[$];
    entry_t entries[$];
    gap_t gaps[$];
    hold_t holds[$];
    lane_state states[$];
    real entry_min_ns;
    real entry_max_ns;
    bit context_known;
    int read_crossing;
    int page;
    int orbit;
    int state_limit;

    function new(int lane_number, real min_ns, real max_ns);
      lane_state first = new(lane_number);
      lane = lane_number;
      entry_min_ns = min_ns;
      entry_max_ns = max_ns;
      context_known = 1'b0;
      read_crossing = 0;
      page = 0;
      orbit = ORBIT_RESET;
      state_limit = 4000;
      states.push_back(first);
    endfunction

    // Frames and breaks

    function int add_frame(frame_t frame);
      frames.push_back(frame);
      return frames.size() - 1;
    endfunction

    // An entry of frame `id`, timed by the drive of the word that completes it
    function void add_entry(int id, int rank, real time_ns);
      entry_t entry;
      entry.frame = id;
      entry.rank = rank;
      entry.has_candidate = frames[id].mask[rank];
      entry.last = rank == RANKS - 1;
      entry.first = entries.size() == 0 || entries[entries.size() - 1].frame != id;
      entry.time_ns = time_ns;
      if (entry.has_candidate || entry.last) begin
        entries.push_back(entry);
        time_entry(entries.size() - 1);
      end
    endfunction

    // Judgement window of an entry. An entry that can wait in a hold is judged
    // after the restart, in turn with the entries that waited before it.
    function void time_entry(int index);
      real time_ns = entries[index].time_ns;
      real lo = time_ns + entry_min_ns;
      real hi = time_ns + entry_max_ns;
      foreach (holds[h])
        if (time_ns > holds[h].before_ns && time_ns < holds[h].seen_by_ns) begin
          hold_t hold = holds[h];
          int waiting = 0;
          int certain = 0;
          real latest;
          for (int e = index - 1; e >= 0 && entries[e].time_ns > hold.before_ns; e--) begin
            waiting++;
            if (entries[e].time_ns >= hold.held_ns) certain++;
          end
          if (certain > HELD_ENTRIES - 1) certain = HELD_ENTRIES - 1;
          if (time_ns >= hold.held_ns && lo < hold.restart_ns + real'(certain) * hold.pop_min_ns)
            lo = hold.restart_ns + real'(certain) * hold.pop_min_ns;
          latest = hold.first_act_ns + (waiting > 0 ? hold.pause_ns + real'(waiting) * hold.pop_max_ns : 0.0);
          if (hi < latest) hi = latest;
        end
      if (index > 0) begin
        entry_t previous = entries[index - 1];
        if (lo < previous.judge_lo) lo = previous.judge_lo;
        foreach (holds[h])
          if (previous.judge_hi > previous.time_ns + entry_max_ns && hi < previous.judge_hi + holds[h].pop_max_ns)
            hi = previous.judge_hi + holds[h].pop_max_ns;
      end
      entries[index].judge_lo = lo;
      entries[index].judge_hi = hi;
    endfunction

    // Drive times that stand for the judgement window, so that a setting,
    // which is placed by judgement, also orders the entries of a hold
    function real judged_from(entry_t entry);
      return entry.judge_lo - entry_min_ns;
    endfunction

    function real judged_until(entry_t entry);
      return entry.judge_hi - entry_max_ns;
    endfunction

    // A hold planned before its entries are judged. Entries already listed
    // are timed again.
    function void add_hold(hold_t hold);
      holds.push_back(hold);
      foreach (entries[e])
        if (entries[e].time_ns > hold.before_ns) time_entry(e);
    endfunction

    function int add_skip(real activate_lo, real activate_hi, real resume_lo, real resume_hi,
                          bit frame_start_only, bit core_reset);
      gap_t gap;
      gap.kind = GAP_SKIP;
      gap.activate_lo = activate_lo;
      gap.activate_hi = activate_hi;
      gap.resume_lo = resume_lo;
      gap.resume_hi = resume_hi;
      gap.frame_start_only = frame_start_only;
      gap.core_reset = core_reset;
      gap.set_enable = 1'b0;
      gap.enable_value = 1'b1;
      gap.set_sector = 1'b0;
      gap.sector_value = 0;
      gap.clear_counts = 1'b0;
      gaps.push_back(gap);
      return gaps.size() - 1;
    endfunction

    // A register write that lands in the core between lo_ns and hi_ns
    function int add_setting(real lo_ns, real hi_ns, bit set_enable, bit enable_value,
                             bit set_sector, int sector_value, bit clear_counts);
      gap_t gap;
      gap.kind = GAP_SETTING;
      gap.activate_lo = lo_ns - entry_max_ns;
      gap.activate_hi = hi_ns - entry_min_ns;
      gap.resume_lo = 0.0;
      gap.resume_hi = 0.0;
      gap.frame_start_only = 1'b0;
      gap.core_reset = 1'b0;
      gap.set_enable = set_enable;
      gap.enable_value = enable_value;
      gap.set_sector = set_sector;
      gap.sector_value = sector_value;
      gap.clear_counts = clear_counts;
      gaps.push_back(gap);
      return gaps.size() - 1;
    endfunction

    function void set_landing_end(int gap, real hi_ns);
      gaps[gap].activate_hi = hi_ns - entry_min_ns;
    endfunction

    function void set_resume(int gap, real resume_lo, real resume_hi);
      gaps[gap].resume_lo = resume_lo;
      gaps[gap].resume_hi = resume_hi;
    endfunction

    function void set_resume_end(int gap, real resume_hi);
      gaps[gap].resume_hi = resume_hi;
    endfunction

    // A setting write that had no effect
    function void neutralize(int gap);
      gaps[gap].set_enable = 1'b0;
      gaps[gap].set_sector = 1'b0;
      gaps[gap].clear_counts = 1'b0;
      gaps[gap].activate_lo = -1.0e15;
      gaps[gap].activate_hi = -1.0e15;
    endfunction

    // A skip placed between two frames
    function int add_skip_at(real at_ns, real resume_lo, real resume_hi, bit frame_start_only);
      return add_skip(at_ns, at_ns, resume_lo, resume_hi, frame_start_only, 1'b0);
    endfunction

    // The bank side of a core reset: the sequencer starts over, and R is
    // unknown until the first strobe, which always resyncs.
    function void core_reset();
      context_known = 1'b0;
      orbit = ORBIT_RESET;
    endfunction

    // Entry processing

    function void activate(lane_state state);
      gap_t gap = gaps[state.next_gap];
      if (gap.kind == GAP_SKIP) begin
        if (gap.core_reset) begin
          state.zero_counts();
          state.enabled = 1'b1;
          state.expected_sector = lane;
          foreach (state.page_frame[p]) state.page_frame[p] = -1;
          state.snap_strobe.delete();
          state.snap_frame.delete();
        end
        state.track_active = 1'b0;
        state.track_written = '0;
        state.skipping.push_back(state.next_gap);
      end else begin
        if (gap.set_enable) state.enabled = gap.enable_value;
        if (!state.enabled) begin
          state.track_active = 1'b0;
          state.track_written = '0;
        end
        if (gap.set_sector) state.expected_sector = gap.sector_value;
        if (gap.clear_counts) state.zero_counts();
      end
      state.next_gap++;
    endfunction

    function void branch_outcomes(lane_state state, int outcomes[$], ref lane_state result[$]);
      foreach (outcomes[o]) begin
        lane_state branch = state.copy();
        if (outcomes[o] >= 0) branch.bump(outcomes[o]);
        result.push_back(branch);
      end
    endfunction

    function void take_entry(lane_state state, entry_t entry, bit after_loss, ref lane_state result[$]);
      frame_t frame = frames[entry.frame];
      int distance;
      bit in_window;
      int target;
      int outcomes[$];

      if (!state.enabled) begin
        state.track_active = 1'b0;
        state.track_written = '0;
        result.push_back(state);
        return;
      end

      // Crossing unknown: after a core reset, before the first strobe
      if (!context_known) begin
        if (entry.last) begin
          state.track_active = 1'b0;
          state.track_written = '0;
          if (!frame.crc_ok) outcomes = '{COUNT_CRC};
          else if (frame.sector != state.expected_sector || frame.crossing >= orbit) outcomes = '{COUNT_CORRUPT};
          else outcomes = '{-1, COUNT_CORRUPT, COUNT_LATE, COUNT_EARLY, COUNT_INCOMPLETE};
          branch_outcomes(state, outcomes, result);
        end else begin
          state.track_active = 1'b1;
          state.track_crossing = frame.crossing;
          result.push_back(state);
        end
        return;
      end

      // Frame tracking. An entry written after a lost push never joins the open frame.
      if (state.track_active && (state.track_crossing != frame.crossing || after_loss)) begin
        state.bump(COUNT_INCOMPLETE);
        state.track_written = '0;
      end
      if (!state.track_active) state.track_written = '0;
      state.track_active = 1'b1;
      state.track_crossing = frame.crossing;

      // Candidate write
      distance = wrap(frame.crossing - read_crossing, orbit);
      in_window = frame.crossing < orbit && distance >= 1 && distance <= PAGES - 1;
      target = (page + distance) % PAGES;
      if (entry.has_candidate && in_window && state.page_frame[target] < 0)
        state.track_written[entry.rank] = 1'b1;

      if (!entry.last) begin
        result.push_back(state);
        return;
      end

      // Frame end, first match wins
      if (!frame.crc_ok) outcomes = '{COUNT_CRC};
      else if (frame.sector != state.expected_sector || frame.crossing >= orbit) outcomes = '{COUNT_CORRUPT};
      else if (in_window && state.page_frame[target] >= 0) outcomes = '{COUNT_CORRUPT};
      else begin
        int window_outcome;
        if (distance == 0 || distance >= orbit - orbit / 2) window_outcome = COUNT_LATE;
        else if (distance >= PAGES) window_outcome = COUNT_EARLY;
        else if ((frame.mask & ~state.track_written) != 3'b000) window_outcome = COUNT_INCOMPLETE;
        else window_outcome = -2;
        outcomes = '{window_outcome};
      end
      state.track_active = 1'b0;
      state.track_written = '0;
      foreach (outcomes[o]) begin
        lane_state branch = (o == outcomes.size() - 1) ? state : state.copy();
        if (outcomes[o] == -2) branch.page_frame[target] = entry.frame;
        else branch.bump(outcomes[o]);
        result.push_back(branch);
      end
    endfunction

    // Take entry index `index` in `state`, with its breaks, into `result`
    function void step(lane_state state, int index, ref lane_state result[$]);
      entry_t entry = entries[index];
      while (state.next_gap < gaps.size()) begin
        gap_t gap = gaps[state.next_gap];
        bit setting = gap.kind == GAP_SETTING;
        if ((setting ? judged_until(entry) : entry.time_ns) < gap.activate_lo) break;
        if ((setting ? judged_from(entry) : entry.time_ns) >= gap.activate_hi) begin
          activate(state);
          continue;
        end
        begin
          lane_state other = state.copy();
          activate(other);
          step(other, index, result);
        end
        break;
      end
      state.next_entry = index + 1;
      hold_entry(state, entry, result);
    endfunction

    // Pops since the restart that the write side can have seen, and has seen,
    // when the entry driven at time_ns is pushed
    function int pops_seen_max(hold_t hold, real time_ns);
      int count = 0;
      while (time_ns > hold.seen_from_ns + real'(count) * hold.pop_min_ns) count++;
      return count;
    endfunction

    function int pops_seen_min(hold_t hold, real time_ns);
      int count = 0;
      while (time_ns >= hold.seen_by_ns + real'(count) * hold.pop_max_ns + (count > 0 ? hold.pause_ns : 0.0)) count++;
      return count;
    endfunction

    // The FIFO side of the holds
    function void hold_entry(lane_state state, entry_t entry, ref lane_state result[$]);
      while (state.next_hold < holds.size()) begin
        hold_t hold = holds[state.next_hold];
        int needed;
        int least;

        // A lane with no entry in the hold
        if (state.held == 0 && entry.time_ns >= hold.seen_by_ns) begin
          state.next_hold++;
          continue;
        end
        if (entry.time_ns <= hold.before_ns) break;

        // Judged before the writers stop, or the first to wait
        if (state.held == 0 && entry.time_ns < hold.held_ns) begin
          lane_state other = state.copy();
          write_entry(other, entry, result);
        end

        // Written once the write side has seen enough pops
        needed = state.held - HELD_ENTRIES + 1;
        least = pops_seen_min(hold, entry.time_ns);
        if (least < state.seen) least = state.seen;
        if (needed <= least) begin
          state.held++;

          // Pushes come at least four rx cycles apart, slower than the pops, so
          // once a push is sure to be written after the pause, so are the rest.
          if (entry.time_ns >= hold.seen_by_ns + hold.pause_ns) begin
            state.next_hold++;
            state.held = 0;
            state.seen = 0;
          end
          break;
        end
        if (needed <= pops_seen_max(hold, entry.time_ns)) begin
          lane_state other = state.copy();
          other.held++;
          other.seen = needed;
          write_entry(other, entry, result);
        end
        state.lost = 1'b1;
        result.push_back(state);
        return;
      end
      write_entry(state, entry, result);
    endfunction

    // The first entry written after a lost push carries gap
    function void write_entry(lane_state state, entry_t entry, ref lane_state result[$]);
      bit after_loss = state.lost;
      state.lost = 1'b0;
      resume(state, entry, 0, after_loss, result);
    endfunction

    // Each active skip either holds the entry back or lets it through
    function void resume(lane_state state, entry_t entry, int position, bit after_loss, ref lane_state result[$]);
      gap_t gap;
      bit allowed;
      bit forced;
      if (position >= state.skipping.size()) begin
        if (state.skipping.size() == 0) take_entry(state, entry, after_loss, result);
        else result.push_back(state);
        return;
      end
      gap = gaps[state.skipping[position]];
      allowed = entry.time_ns >= gap.resume_lo && (entry.first || !gap.frame_start_only);
      forced = allowed && entry.time_ns >= gap.resume_hi;
      if (!allowed) begin
        resume(state, entry, position + 1, after_loss, result);
      end else if (forced) begin
        state.skipping.delete(position);
        state.resumed_frame = entry.frame;
        resume(state, entry, position, after_loss, result);
      end else begin
        lane_state other = state.copy();
        other.skipping.delete(position);
        other.resumed_frame = entry.frame;
        resume(other, entry, position, after_loss, result);
        resume(state, entry, position + 1, after_loss, result);
      end
    endfunction

    function void activate_gaps_before(lane_state state, real time_ns);
      while (state.next_gap < gaps.size() && gaps[state.next_gap].activate_hi <= time_ns) begin
        if (state.next_entry < entries.size()) begin
          entry_t entry = entries[state.next_entry];
          real from_ns = gaps[state.next_gap].kind == GAP_SETTING ? judged_from(entry) : entry.time_ns;
          if (from_ns < gaps[state.next_gap].activate_hi) break;
        end
        activate(state);
      end
    endfunction

    function void dedupe(ref lane_state list[$]);
      lane_state unique_states[$];
      longint unsigned hashes[$];
      if (list.size() < 2) return;
      foreach (list[i]) begin
        longint unsigned value = list[i].hash();
        bit seen = 1'b0;
        foreach (unique_states[u])
          if (hashes[u] == value && unique_states[u].same(list[i])) begin
            unique_states[u].widen(list[i]);
            seen = 1'b1;
            break;
          end
        if (!seen) begin
          unique_states.push_back(list[i]);
          hashes.push_back(value);
        end
      end
      list = unique_states;
    endfunction

    // Entries that can only come before `time_ns`; with `strobe`, the strobe
    // is taken after every possible prefix of the undecided entries.
    function void advance(real time_ns, bit with_strobe, strobe_t strobe);
      lane_state next[$];
      foreach (states[i]) begin
        lane_state state = states[i];
        lane_state current[$];
        int first = state.next_entry;
        int forced = 0;
        int allowed = 0;
        for (int e = first; e < entries.size(); e++) begin
          if (entries[e].judge_hi <= time_ns) forced = e - first + 1;
          if (entries[e].judge_lo < time_ns) allowed = e - first + 1;
          else break;
        end
        if (!with_strobe) allowed = forced;
        current.push_back(state);
        for (int k = 0; k <= allowed; k++) begin
          if (k >= forced) begin
            foreach (current[c]) begin
              lane_state branch = (k == allowed) ? current[c] : current[c].copy();
              activate_gaps_before(branch, time_ns);
              if (with_strobe) take_strobe(branch, strobe);
              next.push_back(branch);
            end
          end
          if (k < allowed) begin
            lane_state stepped[$];
            foreach (current[c]) step(current[c], first + k, stepped);
            dedupe(stepped);
            current = stepped;
          end
        end
      end
      dedupe(next);
      states = next;
    endfunction

    function void take_strobe(lane_state state, strobe_t strobe);
      int snap;
      if (strobe.resync) begin
        state.clear_pages();
        snap = -1;
      end else begin
        snap = state.page_frame[strobe.page];
        state.page_frame[strobe.page] = -1;
      end

      // A frame still open when its crossing is read keeps going, but the
      // ranks that it wrote are forgotten, because their words now belong to
      // whichever crossing takes the page next.
      if (state.track_active && state.track_crossing == strobe.read_crossing) state.track_written = '0;

      state.snap_strobe.push_back(strobe.id);
      state.snap_frame.push_back(snap);
    endfunction

    function void strobe(strobe_t accepted);
      advance(accepted.time_ns, 1'b1, accepted);
      context_known = 1'b1;
      read_crossing = accepted.read_crossing;
      page = accepted.page;
      orbit = accepted.orbit;
    endfunction

    function void flush(real time_ns);
      strobe_t none;
      none.id = -1;
      advance(time_ns, 1'b0, none);
    endfunction

    // Outputs and counters prune the states

    function void values_of(int strobe_id, int rank, ref bit [63:0] values[$]);
      values.delete();
      foreach (states[i]) begin
        int snap = states[i].snapshot_of(strobe_id);
        bit [63:0] value = snap >= 0 ? frames[snap].output_value(rank) : 64'd0;
        bit seen = 1'b0;
        foreach (values[v]) if (values[v] == value) seen = 1'b1;
        if (!seen) values.push_back(value);
      end
    endfunction

    function void keep_value(int strobe_id, int rank, bit [63:0] value);
      lane_state kept[$];
      foreach (states[i]) begin
        int snap = states[i].snapshot_of(strobe_id);
        bit [63:0] expected = snap >= 0 ? frames[snap].output_value(rank) : 64'd0;
        if (expected == value) kept.push_back(states[i]);
      end
      states = kept;
    endfunction

    function void retire(int strobe_id);
      foreach (states[i]) begin
        for (int s = states[i].snap_strobe.size() - 1; s >= 0; s--)
          if (states[i].snap_strobe[s] == strobe_id) begin
            states[i].snap_strobe.delete(s);
            states[i].snap_frame.delete(s);
          end
      end
      dedupe(states);
    endfunction

    function bit keep_counts(int counter, int value);
      lane_state kept[$];
      foreach (states[i]) begin
        lane_state state = states[i];
        if (state.count_lo[counter] <= value && value <= state.count_hi[counter]) begin
          state.count_lo[counter] = value;
          state.count_hi[counter] = value;
          kept.push_back(state);
        end
      end
      if (kept.size() == 0) return 1'b0;
      states = kept;
      return 1'b1;
    endfunction

    // Sum of every counter read back, saturation aside
    function bit keep_total(int value);
      lane_state kept[$];
      foreach (states[i])
        if (states[i].total_lo <= value && value <= states[i].total_hi) kept.push_back(states[i]);
      if (kept.size() == 0) return 1'b0;
      states = kept;
      return 1'b1;
    endfunction

    function string count_choices(int counter);
      string text = "";
      string seen[string];
      foreach (states[i]) begin
        string choice;
        if (states[i].count_lo[counter] == states[i].count_hi[counter])
          choice = $sformatf(" %0d", states[i].count_lo[counter]);
        else choice = $sformatf(" %0d..%0d", states[i].count_lo[counter], states[i].count_hi[counter]);
        if (!seen.exists(choice)) text = {text, choice};
        seen[choice] = "";
      end
      return text;
    endfunction

    function string total_choices();
      string text = "";
      string seen[string];
      foreach (states[i]) begin
        string choice = $sformatf(" %0d..%0d", states[i].total_lo, states[i].total_hi);
        if (!seen.exists(choice)) text = {text, choice};
        seen[choice] = "";
      end
      return text;
    endfunction

    // Start of the frame at which every state resumed after its last skip, or -1
    function real resumed_start();
      int frame = states[0].resumed_frame;
      foreach (states[i]) if (states[i].resumed_frame != frame) return -1.0;
      return frame >= 0 ? frames[frame].start_ns : -1.0;
    endfunction

    // States that differ only in where the lane resumed become one, once no
    // run asks for it
    function void forget_resumed();
      foreach (states[i]) states[i].resumed_frame = -1;
      dedupe(states);
    endfunction

    function void clear_counts();
      foreach (states[i]) states[i].zero_counts();
      dedupe(states);
    endfunction

    function bit overflowed();
      return states.size() > state_limit;
    endfunction
  endclass

  // Sequencer and its configuration as one possible history of APB writes
  localparam int EVENT_DEPTH = 0;
  localparam int EVENT_ORBIT = 1;
  localparam int EVENT_ORDER0 = 2;
  localparam int EVENT_ORDER1 = 3;
  localparam int EVENT_APPLY = 4;
  localparam int EVENT_CLEAR_STROBES = 5;

  typedef struct {
    int kind;
    bit [31:0] value;
    real lo_ns;
    real hi_ns;
  } config_event_t;

  class sequencer_state;
    bit running;
    int read_crossing;
    int page;
    int last_number;
    longint last_edge;
    int depth;
    int orbit;
    bit [63:0] order;
    int staged_depth;
    int staged_orbit;
    bit [63:0] staged_order;
    bit apply_pending;
    int ignored;
    int resyncs;
    int events_taken;
    bit result_accepted[int];
    bit result_resync[int];
    int result_read[int];
    bit [63:0] result_order[int];

    function new();
      running = 1'b0;
      read_crossing = 0;
      page = 0;
      last_number = 0;
      last_edge = 0;
      depth = DEPTH_RESET;
      orbit = ORBIT_RESET;
      order = ORDER_RESET;
      staged_depth = DEPTH_RESET;
      staged_orbit = ORBIT_RESET;
      staged_order = ORDER_RESET;
      apply_pending = 1'b0;
      ignored = 0;
      resyncs = 0;
      events_taken = 0;
    endfunction

    function sequencer_state copy();
      sequencer_state other = new();
      other.running = running;
      other.read_crossing = read_crossing;
      other.page = page;
      other.last_number = last_number;
      other.last_edge = last_edge;
      other.depth = depth;
      other.orbit = orbit;
      other.order = order;
      other.staged_depth = staged_depth;
      other.staged_orbit = staged_orbit;
      other.staged_order = staged_order;
      other.apply_pending = apply_pending;
      other.ignored = ignored;
      other.resyncs = resyncs;
      other.events_taken = events_taken;
      other.result_accepted = result_accepted;
      other.result_resync = result_resync;
      other.result_read = result_read;
      other.result_order = result_order;
      return other;
    endfunction

    function bit same(sequencer_state other);
      return running == other.running && read_crossing == other.read_crossing && page == other.page
             && last_number == other.last_number && last_edge == other.last_edge && depth == other.depth
             && orbit == other.orbit && order == other.order && staged_depth == other.staged_depth
             && staged_orbit == other.staged_orbit && staged_order == other.staged_order
             && apply_pending == other.apply_pending && ignored == other.ignored && resyncs == other.resyncs
             && events_taken == other.events_taken && result_accepted == other.result_accepted
             && result_resync == other.result_resync && result_read == other.result_read
             && result_order == other.result_order;
    endfunction

    function void forget(int strobe_id);
      result_accepted.delete(strobe_id);
      result_resync.delete(strobe_id);
      result_read.delete(strobe_id);
      result_order.delete(strobe_id);
    endfunction

    function void take_event(config_event_t item);
      case (item.kind)
        EVENT_DEPTH: staged_depth = int'(item.value[4:0]);
        EVENT_ORBIT: if (item.value[11:0] >= ORBIT_MIN) staged_orbit = int'(item.value[11:0]);
        EVENT_ORDER0: staged_order[31:0] = item.value;
        EVENT_ORDER1: staged_order[63:32] = item.value;
        EVENT_APPLY: if (item.value[0]) apply_pending = 1'b1;
        EVENT_CLEAR_STROBES: if (item.value[31]) begin
          ignored = 0;
          resyncs = 0;
        end
        default: ;
      endcase
      events_taken++;
    endfunction

    // Returns 1 when the strobe is accepted
    function bit take_strobe(longint edge_index, int number, output bit resync);
      bit changed = 1'b0;
      resync = 1'b0;
      if (running && edge_index - last_edge < CROSSING_CYCLES) begin
        ignored = saturate(ignored + 1);
        return 1'b0;
      end
      // A pending apply brings its own orbit length
      if (number >= (apply_pending ? staged_orbit : orbit)) begin
        ignored = saturate(ignored + 1);
        return 1'b0;
      end
      if (apply_pending) begin
        changed = staged_depth != depth || staged_orbit != orbit;
        depth = staged_depth;
        orbit = staged_orbit;
        order = staged_order;
        apply_pending = 1'b0;
      end
      resync = !running || changed || number != (last_number + 1) % orbit
               || edge_index - last_edge > CROSSING_CYCLES;
      if (resync) begin
        read_crossing = wrap(number - depth, orbit);
        resyncs = saturate(resyncs + 1);
      end else begin
        read_crossing = (read_crossing + 1) % orbit;
      end
      page = (page + 1) % PAGES;
      running = 1'b1;
      last_number = number;
      last_edge = edge_index;
      return 1'b1;
    endfunction
  endclass

  class sequencer_model;
    sequencer_state states[$];
    config_event_t events[$];

    function new();
      reset();
    endfunction

    function void reset();
      sequencer_state first = new();
      states.delete();
      events.delete();
      states.push_back(first);
    endfunction

    function void add_event(int kind, bit [31:0] value, real lo_ns, real hi_ns);
      config_event_t item;
      item.kind = kind;
      item.value = value;
      item.lo_ns = lo_ns;
      item.hi_ns = hi_ns;
      events.push_back(item);
    endfunction

    // Writes that must have landed by `time_ns`
    function void settle(real time_ns);
      foreach (states[i])
        while (states[i].events_taken < events.size() && events[states[i].events_taken].hi_ns <= time_ns)
          states[i].take_event(events[states[i].events_taken]);
    endfunction

    // Every ordering of undecided writes against a strobe at `time_ns`
    function void strobe(int strobe_id, longint edge_index, real time_ns, int number);
      sequencer_state next[$];
      foreach (states[i]) begin
        sequencer_state state = states[i];
        int forced = state.events_taken;
        int allowed = state.events_taken;
        for (int e = state.events_taken; e < events.size(); e++) begin
          if (events[e].hi_ns <= time_ns) forced = e + 1;
          if (events[e].lo_ns < time_ns) allowed = e + 1;
          else break;
        end
        for (int k = forced; k <= allowed; k++) begin
          sequencer_state branch = (k == allowed) ? state : state.copy();
          bit resync;
          while (branch.events_taken < k) branch.take_event(events[branch.events_taken]);
          branch.result_accepted[strobe_id] = branch.take_strobe(edge_index, number, resync);
          branch.result_resync[strobe_id] = resync;
          branch.result_read[strobe_id] = branch.read_crossing;
          branch.result_order[strobe_id] = branch.order;
          next.push_back(branch);
        end
      end
      states = next;
    endfunction

    function void forget(int strobe_id);
      sequencer_state kept[$];
      foreach (states[i]) begin
        bit seen = 1'b0;
        states[i].forget(strobe_id);
        foreach (kept[k]) if (kept[k].same(states[i])) seen = 1'b1;
        if (!seen) kept.push_back(states[i]);
      end
      states = kept;
    endfunction

    function void set_event_end(int index, real hi_ns);
      events[index].hi_ns = hi_ns;
    endfunction

    // A write that turned out to have no effect
    function void void_event(int index);
      sequencer_state kept[$];
      foreach (states[i]) if (states[i].events_taken <= index) kept.push_back(states[i]);
      states = kept;
      events[index].kind = -1;
    endfunction
  endclass

  // One crossing on its way to a slot
  class crossing_job;
    int strobe_id;
    longint first_edge;
    int slot;
    int read_crossing;
    bit resync;
    bit [63:0] orders[$];
  endclass

endpackage
