// Formal models of the kit cells that the bank instantiates

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA || SE;
  end

  assign GCLK = CLK && enable_latch;
endmodule

// The SRAM is cut out of the bank after elaboration, and the miter drives its read data.
(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
