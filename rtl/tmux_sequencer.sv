// The crossing sequencer judges each strobe, keeps the read crossing R and its page P,
// and runs the read, lane-load, select and beat schedule of the crossing. A strobe
// sampled at edge n is judged in the next cycle, so P advances and the step counter
// starts at edge n+1. R is rebuilt from the strobe number and the depth in two cycles,
// and the writer window derived from it is valid again from edge n+4.
module tmux_sequencer
  import tmux_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          xing_strobe,
  input  logic [11:0]   xing_number,

  input  logic [4:0]    staged_depth,
  input  logic [11:0]   staged_orbit,
  input  logic [63:0]   staged_order,
  input  logic          apply_request,
  output logic          apply_pending,
  output logic          order_not_permutation,
  output logic          running,
  output logic          strobe_ignored_event,
  output logic          resync_event,

  output bank_control_t bank_control,

  output logic [63:0]   order,
  output logic          select_load,
  output logic [2:0]    select_beat,

  output logic          beat_load,
  output logic          first_beat,
  output logic [3:0]    slot_select,
  output logic [11:0]   slot_crossing
);

  localparam logic [4:0] GAP_NORMAL = 5'd28;
  localparam logic [4:0] GAP_LIMIT = 5'd29;
  localparam logic [4:0] LAST_STEP = 5'd28;

  // Strobe pin registers
  logic strobe_q;
  logic [11:0] number_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= xing_strobe;
    end
  end

  // The number is valid only with the strobe and read only while strobe_q is set, so it loads
  // only with the strobe.
  always_ff @(posedge clk) begin
    if (xing_strobe) begin
      number_q <= xing_number;
    end
  end

  // Active configuration and crossing state
  logic running_q;
  logic pending_q;
  logic [4:0] depth_q;
  logic [11:0] orbit_q;
  logic [63:0] order_q;
  logic [11:0] crossing_q;
  logic [11:0] expected_q;
  logic [4:0] page_q;
  logic [4:0] gap_q;
  logic [4:0] step_q;

  // Accept or ignore
  logic in_orbit;
  logic gap_ok;
  logic accept;
  logic changed;
  logic resync_now;

  // The strobe that applies a new orbit runs on it, so its number is judged
  // against the staged length.
  assign in_orbit = pending_q ? (number_q < staged_orbit) : (number_q < orbit_q);
  assign gap_ok = gap_q >= GAP_NORMAL;
  assign accept = strobe_q && gap_ok && in_orbit;
  assign changed = pending_q && ((staged_depth != depth_q) || (staged_orbit != orbit_q));
  assign resync_now = !running_q || changed || (gap_q > GAP_NORMAL) || (number_q != expected_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      pending_q <= 1'b0;
      depth_q <= DEPTH_RESET;
      orbit_q <= ORBIT_RESET;
      order_q <= ORDER_RESET;
      page_q <= 5'd0;
      gap_q <= GAP_LIMIT;
    end else begin
      if (accept) begin
        running_q <= 1'b1;
        page_q <= page_q + 5'd1;
        gap_q <= 5'd1;
      end else if (gap_q != GAP_LIMIT) begin
        gap_q <= gap_q + 5'd1;
      end

      if (accept && pending_q) begin
        depth_q <= staged_depth;
        orbit_q <= staged_orbit;
        order_q <= staged_order;
      end

      if (apply_request) begin
        pending_q <= 1'b1;
      end else if (accept) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      crossing_q <= number_q;
    end
  end

  // Crossing schedule, step k in the cycle after edge n+k
  logic advance_q;
  logic resync_q;
  logic empty_q;
  logic read_issue_q;
  logic read_lane_q;
  logic [1:0] rank_q;
  logic lane_load_q;
  logic select_load_q;
  logic [2:0] select_beat_q;
  logic beat_load_q;
  logic first_beat_q;
  logic read_crossing_new_q;
  logic ignored_q;
  logic resync_event_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= 5'd0;
      advance_q <= 1'b0;
      resync_q <= 1'b0;
      read_issue_q <= 1'b0;
      read_lane_q <= 1'b0;
      lane_load_q <= 1'b0;
      select_load_q <= 1'b0;
      beat_load_q <= 1'b0;
      first_beat_q <= 1'b0;
      read_crossing_new_q <= 1'b0;
      ignored_q <= 1'b0;
      resync_event_q <= 1'b0;
    end else begin
      if (accept) begin
        step_q <= 5'd1;
      end else if (step_q == LAST_STEP) begin
        step_q <= 5'd0;
      end else if (step_q != 5'd0) begin
        step_q <= step_q + 5'd1;
      end

      advance_q <= accept;
      resync_q <= accept && resync_now;
      read_issue_q <= accept || (step_q == 5'd1) || (step_q == 5'd8) || (step_q == 5'd9)
                   || (step_q == 5'd16) || (step_q == 5'd17);
      read_lane_q <= (step_q == 5'd1) || (step_q == 5'd9) || (step_q == 5'd17);
      lane_load_q <= (step_q == 5'd3) || (step_q == 5'd11) || (step_q == 5'd19);
      select_load_q <= (step_q >= 5'd3) && (step_q <= 5'd26);
      beat_load_q <= (step_q >= 5'd4) && (step_q <= 5'd27);
      first_beat_q <= step_q == 5'd4;
      read_crossing_new_q <= step_q == 5'd2;
      ignored_q <= strobe_q && !accept;
      resync_event_q <= accept && resync_now;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      empty_q <= resync_now;
      rank_q <= 2'd0;
    end else if (step_q == 5'd8) begin
      rank_q <= 2'd1;
    end else if (step_q == 5'd16) begin
      rank_q <= 2'd2;
    end
  end

  // Beat j of the crossing is selected in step j+4 from the order position 2j mod 16.
  always_ff @(posedge clk) begin
    select_beat_q <= step_q[2:0] - 3'd3;
  end

  // Read crossing R = C - L modulo the orbit
  logic [12:0] difference_q;
  logic [11:0] wrapped_q;
  logic [11:0] read_crossing_q;

  always_ff @(posedge clk) begin
    if (step_q == 5'd1) begin
      difference_q <= {1'b0, crossing_q} - {8'd0, depth_q};
      wrapped_q <= crossing_q + orbit_q - {7'd0, depth_q};
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == 5'd2) begin
      read_crossing_q <= difference_q[12] ? wrapped_q : difference_q[11:0];
      expected_q <= (crossing_q == orbit_q - 12'd1) ? 12'd0 : crossing_q + 12'd1;
    end
  end

  // Writer window for the new R
  logic window_valid_q;
  logic [11:0] orbit_minus_read_q;
  logic [11:0] late_start_q;
  logic [3:0] slot_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid_q <= 1'b0;
    end else if (accept) begin
      window_valid_q <= 1'b0;
    end else if (step_q == 5'd3) begin
      window_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == 5'd3) begin
      orbit_minus_read_q <= orbit_q - read_crossing_q;
      late_start_q <= orbit_q - {1'b0, orbit_q[11:1]};
      slot_select_q <= 4'b0001 << read_crossing_q[1:0];
    end
  end

  // Active order check, every lane named at least once
  logic [LANES-1:0] lane_named;
  logic not_permutation_q;

  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      lane_named[v] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        lane_named[v] = lane_named[v] || (order_q[4*k +: 4] == 4'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    not_permutation_q <= lane_named != {LANES{1'b1}};
  end

  // Outputs
  assign apply_pending = pending_q;
  assign order_not_permutation = not_permutation_q;
  assign running = running_q;
  assign strobe_ignored_event = ignored_q;
  assign resync_event = resync_event_q;

  assign bank_control.snapshot_load = strobe_q && gap_ok;
  assign bank_control.advance = advance_q;
  assign bank_control.resync = resync_q;
  assign bank_control.running = running_q;
  assign bank_control.crossing_empty = empty_q;
  assign bank_control.read_issue = read_issue_q;
  assign bank_control.read_lane = read_lane_q;
  assign bank_control.read_rank = rank_q;
  assign bank_control.lane_load = lane_load_q;
  assign bank_control.read_page = page_q;
  assign bank_control.next_page = page_q + 5'd1;
  assign bank_control.window_valid = window_valid_q;
  assign bank_control.read_crossing_new = read_crossing_new_q;
  assign bank_control.read_crossing = read_crossing_q;
  assign bank_control.orbit = orbit_q;
  assign bank_control.orbit_minus_read = orbit_minus_read_q;
  assign bank_control.late_start = late_start_q;

  assign order = order_q;
  assign select_load = select_load_q;
  assign select_beat = select_beat_q;
  assign beat_load = beat_load_q;
  assign first_beat = first_beat_q;
  assign slot_select = slot_select_q;
  assign slot_crossing = read_crossing_q;

endmodule
