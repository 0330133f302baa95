{
  "top": "berounka_tmux",
  "files": [
    "rtl/tmux_pkg.sv",
    "rtl/tmux_sync.sv",
    "rtl/tmux_reset_sync.sv",
    "rtl/tmux_clock_gate.sv",
    "rtl/tmux_sram_256x64.sv",
    "rtl/tmux_lane_rx.sv",
    "rtl/tmux_lane_fifo.sv",
    "rtl/tmux_bank.sv",
    "rtl/tmux_sequencer.sv",
    "rtl/tmux_crossbar.sv",
    "rtl/tmux_slot_port.sv",
    "rtl/tmux_apb_bridge.sv",
    "rtl/tmux_regs.sv",
    "rtl/berounka_tmux.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.891, "target_ns": 0.891},
    {"port": "rx_fclk[0]", "period_ns": 1.782, "target_ns": 1.782},
    {"port": "rx_fclk[1]", "period_ns": 1.782, "target_ns": 1.782},
    {"port": "rx_fclk[2]", "period_ns": 1.782, "target_ns": 1.782},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "berounka_tmux_tb",
    "files": ["model/tmux_model_pkg.sv", "tb/berounka_tmux_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=orders",
      "+test=orbit",
      "+test=window",
      "+test=strobes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=rx_stop",
      "+test=errors",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmux_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/berounka_tmux.func.sdc"]
  },
  "goal": {"figure": "bench_crossing_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
