// Read crossbar from the bank lane registers to the slot staging registers
module tmux_crossbar #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  test_enable,

  input  logic [64*LANES-1:0]   lane_data,
  input  logic [LANES-1:0]      lane_present,
  input  logic                  crossing_present,

  input  logic [63:0]           order,
  input  logic                  select_load,
  input  logic [2:0]            select_beat,

  output logic [127:0]          beat_data,
  output logic [1:0]            beat_present
);

  logic select_clk;
  logic [LANES-1:0] select_q [2];

  // A crossing without a candidate leaves every present flag clear, so no select is read and the
  // gate stays shut for all its beats.
  tmux_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_load && crossing_present),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  // The lane for each half is decoded one cycle ahead, so the cycle into the slot
  // staging registers holds only the AND-OR select and the wire across the macro field.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [3:0] position;
    logic [3:0] lane;
    logic [LANES-1:0] select_decoded;
    logic [LANES-1:0] chosen;
    logic [63:0] data;

    assign position = {select_beat, 1'(h)};
    assign lane = order[4*position +: 4];

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        select_decoded[l] = lane == 4'(l);
      end
    end

    always_ff @(posedge select_clk) begin
      select_q[h] <= select_decoded;
    end

    // An absent candidate is sent as zeros.
    assign chosen = select_q[h] & lane_present;

    always_comb begin
      data = 64'd0;
      for (int l = 0; l < LANES; l++) begin
        data = data | (chosen[l] ? lane_data[64*l +: 64] : 64'd0);
      end
    end

    assign beat_data[64*h +: 64] = data;
    assign beat_present[h] = chosen != '0;
  end

endmodule
