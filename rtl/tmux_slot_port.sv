// Merger slot port, whose staging registers are the output registers
module tmux_slot_port (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          selected,
  input  logic          beat_load,
  input  logic          first_beat,
  input  logic [11:0]   crossing,
  input  logic [127:0]  beat_data,
  input  logic [1:0]    beat_present,

  output logic [127:0]  slot_data,
  output logic          slot_valid,
  output logic [11:0]   slot_xing
);

  logic load;
  logic data_load;
  logic data_clk;
  logic [127:0] data_q;
  logic [1:0] nonzero_q;
  logic valid_q;
  logic [11:0] xing_q;

  assign load = selected && beat_load;

  // An idle crossing would only load zeros into halves that already hold zeros, so the gate
  // opens only for a beat in which a half loads a candidate or clears one.
  assign data_load = load && (beat_present | nonzero_q) != 2'b00;

  tmux_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_load || reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Each half loads a present candidate, and is cleared once for an absent one.
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge data_clk) begin
      if (reset) begin
        data_q[64*h +: 64] <= 64'd0;
        nonzero_q[h] <= 1'b0;
      end else if (load && (beat_present[h] || nonzero_q[h])) begin
        data_q[64*h +: 64] <= beat_data[64*h +: 64];
        nonzero_q[h] <= beat_present[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      xing_q <= 12'd0;
    end else begin
      valid_q <= load;
      if (load && first_beat) begin
        xing_q <= crossing;
      end
    end
  end

  assign slot_data = data_q;
  assign slot_valid = valid_q;
  assign slot_xing = xing_q;

endmodule
