// One SRAM bank with its page table, writer and read path, for lanes 2b and 2b+1.
// Each FIFO head is copied into an entry register and stays there through three writer
// stages: A takes the distance to the read crossing, B finds the page, checks the window
// and reads the page table, and C writes the SRAM, decides the commit and counts the
// outcome, with the commit reaching the table one cycle later. Stage C waits while a
// strobe that can be accepted sits in the pin register and in both read-issue cycles,
// so no commit falls between the snapshot and the clear of the read page. A resync
// cancels stages A and B, and their entries are judged again against the new window.
module tmux_bank
  import tmux_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic [1:0]              fifo_valid,
  input  logic [2*ENTRY_BITS-1:0] fifo_entry,
  output logic [1:0]              fifo_pop,

  input  logic [1:0]              lane_enable,
  input  logic [1:0]              lane_reset,
  input  logic [7:0]              expected_sector,
  input  bank_control_t           control,

  output logic [127:0]            lane_data,
  output logic [1:0]              lane_present,
  output logic                    crossing_present,

  output logic [1:0]              crc_error_event,
  output logic [1:0]              corrupt_event,
  output logic [1:0]              late_event,
  output logic [1:0]              early_event,
  output logic [1:0]              incomplete_event
);

  // Entry registers
  // Packed, so that synthesis makes no memory of them. A memory read port would take in the
  // lane select register and leave a copy of it behind.
  logic [1:0][63:0] entry_candidate_q;
  logic [1:0][11:0] entry_crossing_q;
  logic [1:0][3:0] entry_sector_q;
  logic [1:0][2:0] entry_mask_q;
  logic [1:0][1:0] entry_rank_q;
  logic [1:0] entry_has_candidate_q;
  logic [1:0] entry_last_q;
  logic [1:0] entry_crc_ok_q;
  logic [1:0] entry_gap_q;
  logic [1:0] entry_valid_q;
  logic [1:0] entry_busy_q;
  logic [1:0] entry_load;
  logic [1:0] entry_done;

  // Writer pipeline
  logic issue_preference_q;
  logic issue_lane;
  logic issue;
  logic [1:0] ready;
  logic a_valid_q;
  logic a_lane_q;
  logic [11:0] a_distance_q;
  logic [4:0] a_read_page_q;
  logic a_outside_q;
  logic a_match_q;
  logic a_moves;
  logic b_valid_q;
  logic b_lane_q;
  logic [4:0] b_page_q;
  logic b_in_window_q;
  logic b_behind_q;
  logic b_corrupt_q;
  logic b_committed_q;
  logic b_match_q;
  logic stall;
  logic act;

  // Frame tracking
  logic [11:0] track_crossing_q [2];
  logic [2:0] track_written_q [2];
  logic [2:0] track_kept [2];
  logic [1:0] track_open_q;

  // Page table
  logic commit_q;
  logic [4:0] commit_page_q;
  logic commit_lane_q;
  logic [2:0] commit_mask_q;
  logic [1:0] committed_q [PAGES];
  logic [2:0] mask_q [PAGES][2];
  logic [2:0] snapshot_q [2];

  // SRAM port
  logic ce_q;
  logic we_q;
  logic [7:0] address_q;
  logic [63:0] write_data_q;
  logic [63:0] read_data;
  logic read_lane0_q;

  // Read path
  logic [63:0] holding_q;
  logic [63:0] lane_data_q [2];
  logic [1:0] lane_present_q;

  // Events
  logic [1:0] crc_error_q;
  logic [1:0] corrupt_q;
  logic [1:0] late_q;
  logic [1:0] early_q;
  logic [1:0] incomplete_q;
  logic [1:0] incomplete_owed_q;

  // Root clock gates
  // Idle frames bring only status entries and read no SRAM word, so the writer gate opens for
  // a read that the snapshot asks for rather than for every read-issue cycle, and the datapath
  // gate opens only for a candidate, SRAM data or a present flag that changes. Either enable is
  // the union of the load conditions of the registers behind it. The entry registers and the
  // frame tracking stay on the ungated clock, each behind its own fine gate, so that no
  // register sits two gate levels from the clock pin.
  logic writer_clk;
  logic table_clk;
  logic datapath_clk;
  logic sram_clk;
  logic events_pending;
  logic [1:0] present;
  logic read_access;
  logic head_has_candidate;
  logic lane_flags_change;

  assign events_pending = (crc_error_q | corrupt_q | late_q | early_q | incomplete_q | incomplete_owed_q) != 2'b00;
  assign lane_flags_change = (present | lane_present_q) != 2'b00;

  tmux_clock_gate u_gate_writer (
    .clk         (clk),
    .enable      (reset || (entry_valid_q != 2'b00) || read_access || ce_q || read_lane0_q || events_pending),
    .test_enable (test_enable),
    .gated_clk   (writer_clk)
  );

  tmux_clock_gate u_gate_page_table (
    .clk         (clk),
    .enable      (reset || control.advance || control.resync || commit_q),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  tmux_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      ((act && head_has_candidate) || read_lane0_q || (control.lane_load && lane_flags_change)),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  tmux_clock_gate u_gate_sram (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  // Entry registers and FIFO pops
  for (genvar l = 0; l < 2; l++) begin : g_entry
    fifo_entry_t incoming;

    assign incoming = fifo_entry[ENTRY_BITS*l +: ENTRY_BITS];
    assign fifo_pop[l] = fifo_valid[l] && (!entry_valid_q[l] || entry_done[l]);

    // Before the first accepted strobe, while the lane is disabled and while its rx reset
    // is seen, entries are popped and dropped without being judged.
    assign entry_load[l] = fifo_pop[l] && control.running && lane_enable[l] && !lane_reset[l];

    always_ff @(posedge clk) begin
      if (entry_load[l]) begin
        entry_mask_q[l] <= incoming.mask;
        entry_sector_q[l] <= incoming.sector;
        entry_crc_ok_q[l] <= incoming.crc_ok;
        entry_last_q[l] <= incoming.last;
        entry_has_candidate_q[l] <= incoming.has_candidate;
        entry_rank_q[l] <= incoming.rank;
        entry_crossing_q[l] <= incoming.crossing;
        entry_gap_q[l] <= incoming.gap;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_load[l] && incoming.has_candidate) begin
        entry_candidate_q[l] <= incoming.candidate;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid_q[l] <= 1'b0;
      end else if (entry_load[l]) begin
        entry_valid_q[l] <= 1'b1;
      end else if (entry_done[l]) begin
        entry_valid_q[l] <= 1'b0;
      end
    end

    always_ff @(posedge writer_clk) begin
      if (reset) begin
        entry_busy_q[l] <= 1'b0;
      end else if (issue && issue_lane == 1'(l)) begin
        entry_busy_q[l] <= 1'b1;
      end else if (entry_done[l] || control.resync) begin
        entry_busy_q[l] <= 1'b0;
      end
    end
  end

  // Issue to stage A, alternating between ready lanes
  assign stall = control.snapshot_load || control.read_issue;
  assign act = b_valid_q && !stall;
  assign entry_done[0] = act && !b_lane_q;
  assign entry_done[1] = act && b_lane_q;

  assign ready = entry_valid_q & ~entry_busy_q;
  assign issue_lane = ready[issue_preference_q] ? issue_preference_q : !issue_preference_q;
  assign a_moves = a_valid_q && (!b_valid_q || act);
  assign issue = control.window_valid && (ready != 2'b00) && (!a_valid_q || a_moves);

  always_ff @(posedge writer_clk) begin
    if (reset) begin
      issue_preference_q <= 1'b0;
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      if (issue) begin
        issue_preference_q <= !issue_lane;
      end

      // A resync cancels both stages, their entries stay in the entry registers.
      a_valid_q <= !control.resync && (issue || (a_valid_q && !a_moves));
      b_valid_q <= !control.resync && (a_moves || (b_valid_q && !act));
    end
  end

  // Stage A: distance. Both lanes are computed in parallel and the issue choice only
  // selects the result, which keeps the arbitration off the adders. P is taken with
  // the distance because it advances two cycles before R.
  logic [11:0] lane_distance [2];
  logic [1:0] lane_outside;
  logic [1:0] lane_match;

  for (genvar l = 0; l < 2; l++) begin : g_distance
    logic [11:0] crossing;
    logic [12:0] difference;
    logic [11:0] wrapped;

    assign crossing = entry_crossing_q[l];
    assign difference = {1'b0, crossing} - {1'b0, control.read_crossing};
    assign wrapped = crossing + control.orbit_minus_read;
    assign lane_distance[l] = difference[12] ? wrapped : difference[11:0];
    assign lane_outside[l] = crossing >= control.orbit;
    // An entry written after a lost one never joins the open frame, which is then abandoned, so
    // a frame commits only on ranks that it wrote itself.
    assign lane_match[l] = crossing == track_crossing_q[l] && !entry_gap_q[l];
  end

  always_ff @(posedge writer_clk) begin
    if (issue) begin
      a_lane_q <= issue_lane;
      a_distance_q <= lane_distance[issue_lane];
      a_read_page_q <= control.read_page;
      a_outside_q <= lane_outside[issue_lane];
      a_match_q <= lane_match[issue_lane];
    end
  end

  // Stage B: page, window, sector and page table lookup
  logic [4:0] page;
  logic in_window;
  logic committed;
  logic sector_wrong;

  assign page = a_read_page_q + a_distance_q[4:0];
  assign in_window = !a_outside_q && (a_distance_q != 12'd0) && (a_distance_q[11:5] == 7'd0);
  assign committed = committed_q[page][a_lane_q];
  assign sector_wrong = entry_sector_q[a_lane_q] != expected_sector[4*a_lane_q +: 4];

  always_ff @(posedge writer_clk) begin
    if (a_moves) begin
      b_lane_q <= a_lane_q;
      b_page_q <= page;
      b_in_window_q <= in_window;
      b_behind_q <= (a_distance_q == 12'd0) || (a_distance_q >= control.late_start);
      b_corrupt_q <= sector_wrong || a_outside_q || (in_window && committed);
      b_committed_q <= committed;
      b_match_q <= a_match_q;
    end
  end

  // Stage C: write, commit and count
  logic [63:0] head_candidate;
  logic [11:0] head_crossing;
  logic [2:0] head_mask;
  logic [1:0] head_rank;
  logic head_last;
  logic head_crc_ok;
  logic enabled;
  logic on_read_page;
  logic write_candidate;
  logic [2:0] rank_bit;
  logic [2:0] written;
  logic abandoned;
  logic crc_fail;
  logic corrupt;
  logic late;
  logic incomplete;
  logic counted_incomplete;
  logic commit;

  assign head_candidate = entry_candidate_q[b_lane_q];
  assign head_crossing = entry_crossing_q[b_lane_q];
  assign head_mask = entry_mask_q[b_lane_q];
  assign head_rank = entry_rank_q[b_lane_q];
  assign head_has_candidate = entry_has_candidate_q[b_lane_q];
  assign head_last = entry_last_q[b_lane_q];
  assign head_crc_ok = entry_crc_ok_q[b_lane_q];
  // An entry that was already in the writer when the lane's rx reset arrived belongs to a
  // frame cut by that reset, so it is dropped here without a write, commit or count.
  assign enabled = lane_enable[b_lane_q] && !lane_reset[b_lane_q];
  assign on_read_page = b_page_q == control.read_page;

  // A distance computed before the last advance is one too large, so the page now
  // being read is the only page that has left the window since stage A.
  assign write_candidate = head_has_candidate && b_in_window_q && !on_read_page && !b_committed_q;

  assign rank_bit = 3'b001 << head_rank;
  assign written = (b_match_q && track_open_q[b_lane_q] ? track_kept[b_lane_q] : 3'b000)
                 | (write_candidate ? rank_bit : 3'b000);
  assign abandoned = track_open_q[b_lane_q] && !b_match_q;

  assign crc_fail = !head_crc_ok;
  assign corrupt = b_corrupt_q;
  assign late = b_behind_q || (b_in_window_q && on_read_page);
  assign incomplete = (head_mask & ~written) != 3'b000;
  assign counted_incomplete = head_last && !crc_fail && !corrupt && !late && b_in_window_q && incomplete;
  assign commit = act && enabled && head_last && !crc_fail && !corrupt && !late && b_in_window_q && !incomplete;

  for (genvar l = 0; l < 2; l++) begin : g_track
    logic acted;
    logic expire;

    assign acted = entry_done[l] && enabled;

    // The ranks written for a frame are forgotten once its crossing is read, so a
    // frame with the same number one orbit later cannot complete on them.
    assign expire = control.read_crossing_new && track_crossing_q[l] == control.read_crossing;
    assign track_kept[l] = expire ? 3'b000 : track_written_q[l];

    always_ff @(posedge clk) begin
      if (reset || control.resync || !lane_enable[l] || lane_reset[l]) begin
        track_open_q[l] <= 1'b0;
      end else if (acted) begin
        track_open_q[l] <= !head_last;
      end
    end

    always_ff @(posedge clk) begin
      if (acted && !head_last) begin
        track_crossing_q[l] <= head_crossing;
        track_written_q[l] <= written;
      end else if (expire) begin
        track_written_q[l] <= 3'b000;
      end
    end

    // An abandoned frame and a frame end that is itself incomplete can meet in one
    // cycle, so the second count is owed and sent in the next cycle.
    always_ff @(posedge writer_clk) begin
      if (reset) begin
        crc_error_q[l] <= 1'b0;
        corrupt_q[l] <= 1'b0;
        late_q[l] <= 1'b0;
        early_q[l] <= 1'b0;
        incomplete_q[l] <= 1'b0;
        incomplete_owed_q[l] <= 1'b0;
      end else begin
        crc_error_q[l] <= acted && head_last && crc_fail;
        corrupt_q[l] <= acted && head_last && !crc_fail && corrupt;
        late_q[l] <= acted && head_last && !crc_fail && !corrupt && late;
        early_q[l] <= acted && head_last && !crc_fail && !corrupt && !late && !b_in_window_q;
        incomplete_q[l] <= incomplete_owed_q[l] || (acted && (abandoned || counted_incomplete));
        incomplete_owed_q[l] <= acted && abandoned && counted_incomplete;
      end
    end
  end

  assign crc_error_event = crc_error_q;
  assign corrupt_event = corrupt_q;
  assign late_event = late_q;
  assign early_event = early_q;
  assign incomplete_event = incomplete_q;

  // Commit register, so that every page table enable comes from flops
  // It stays on the ungated clock. Behind the writer gate its clear would hold that gate open
  // one more cycle in each idle crossing, for every flop of the writer.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit;
    end
  end

  always_ff @(posedge writer_clk) begin
    if (commit) begin
      commit_page_q <= b_page_q;
      commit_lane_q <= b_lane_q;
      commit_mask_q <= head_mask;
    end
  end

  // Page table. The four bits of a page and lane load under one enable, and a clear
  // also zeroes the mask so that no bit needs a hold path of its own. A clear and a
  // commit never meet, because stage C is stalled in the cycle before each clear.
  for (genvar p = 0; p < PAGES; p++) begin : g_page
    logic clear;

    assign clear = reset || control.resync || (control.advance && control.read_page == 5'(p));

    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic set;

      assign set = commit_q && commit_page_q == 5'(p) && commit_lane_q == 1'(l);

      always_ff @(posedge table_clk) begin
        if (clear || set) begin
          committed_q[p][l] <= !clear;
          mask_q[p][l] <= clear ? 3'b000 : commit_mask_q;
        end
      end
    end
  end

  // Snapshot of the page that the next accepted strobe will read, including a commit
  // still on its way into the table
  for (genvar l = 0; l < 2; l++) begin : g_snapshot
    logic pending;

    assign pending = commit_q && commit_page_q == control.next_page && commit_lane_q == 1'(l);

    always_ff @(posedge clk) begin
      if (control.snapshot_load) begin
        snapshot_q[l] <= pending ? commit_mask_q : mask_q[control.next_page][l];
      end
    end
  end

  // SRAM input registers, reads first
  logic write_access;

  assign present[0] = snapshot_q[0][control.read_rank] && !control.crossing_empty;
  assign present[1] = snapshot_q[1][control.read_rank] && !control.crossing_empty;
  assign crossing_present = (snapshot_q[0] | snapshot_q[1]) != 3'b000 && !control.crossing_empty;
  assign read_access = control.read_issue && present[control.read_lane];
  assign write_access = act && enabled && write_candidate;

  always_ff @(posedge writer_clk) begin
    if (reset) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= read_access || write_access;
    end
  end

  always_ff @(posedge writer_clk) begin
    if (read_access) begin
      we_q <= 1'b0;
      address_q <= {control.read_page, control.read_lane, control.read_rank};
    end else if (write_access) begin
      we_q <= 1'b1;
      address_q <= {b_page_q, b_lane_q, head_rank};
    end
  end

  always_ff @(posedge writer_clk) begin
    read_lane0_q <= ce_q && !we_q && !address_q[2];
  end

  tmux_sram_256x64 u_sram (
    .clk   (sram_clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (address_q),
    .wdata (write_data_q),
    .rdata (read_data)
  );

  // Data registers
  always_ff @(posedge datapath_clk) begin
    if (act && head_has_candidate) begin
      write_data_q <= head_candidate;
    end
  end

  // The SRAM output is unknown after a cycle without a read, so data flops load
  // only in the cycle that follows one.
  always_ff @(posedge datapath_clk) begin
    if (read_lane0_q) begin
      holding_q <= read_data;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (control.lane_load) begin
      lane_present_q <= present;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (control.lane_load && present[0]) begin
      lane_data_q[0] <= holding_q;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (control.lane_load && present[1]) begin
      lane_data_q[1] <= read_data;
    end
  end

  assign lane_data = {lane_data_q[1], lane_data_q[0]};
  assign lane_present = lane_present_q;

endmodule
