include = "signoff/berounka_tmux16.limits.toml"
design = "design16.json"

# About 70,000 placed instances, so every tool gets six times its usual time
patience = 6

# A netlist-only database can stand in for the layout with -D final=FOLDER
[vars]
final = "build/flow16/final"

[files]
synth = "build/flow16/synth/berounka_tmux.v"
odb = "$final/berounka_tmux.odb"
gds = "$final/berounka_tmux.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/berounka_tmux.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/berounka_tmux.shift.sdc"]

[power]
workload = "test=sustained"

# More seeds of the reset, order and error runs
# The design's own list is full at twelve runs, so the extra seeds stand here, where coverage
# and mutants run them and the bench check does not. Each starts every flop and memory word
# of the design from random values drawn from its seed, since the RTL runs above start from
# zeros.
[[extra_bench]]
top = "berounka_tmux_tb"
files = ["model/tmux_model_pkg.sv", "tb/berounka_tmux_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=core_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=core_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=apb_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=apb_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=apb_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=orders +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=orders +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=errors +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=errors +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=rx_stop +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=rx_stop +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces every flop by a scan flop, moves the test enable of every clock gate to scan_en and stitches the chains after synthesis. The RTL declares the scan ports with scan_out tied low."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "Every register is a whole 32-bit word, so the APB byte offset paddr[1:0] is not decoded, as the interface document states under the register map."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "presetn"]
modes = ["func"]
reason = "Each reset is asynchronous at its pin and enters every domain that it clears through a two-flop reset synchroniser."

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "Both are held by case analysis in each mode and change only between modes, while the clocks are stopped."

# Lane FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_fifo.u_sync_write_pointer.d", "g_lane[*].u_lane_fifo.reset_ack_q"]
reason = "The Gray write pointer and the write-side reset acknowledge enter core_clk through two-flop synchronisers. Synthesis names the write pointer register after the synchroniser input that it drives."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_fifo.read_gray_q", "g_lane[*].u_lane_fifo.reset_request_q"]
reason = "The Gray read pointer and the write-side reset request enter the group's rx_fclk through two-flop synchronisers."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_fifo.candidate_q", "g_lane[*].u_lane_fifo.status_q"]
reason = "The bank writer takes a FIFO word only while the synchronised write pointer shows it written, and the word is not written again until the synchronised read pointer has passed it."

# Lane status
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.in_sync", "g_lane[*].u_lane_rx.alive_toggle"]
reason = "The in-sync level of each lane and the divided rx clock toggle of each group enter core_clk through two-flop synchronisers in the register file."

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "response_toggle"]
reason = "The request toggle enters core_clk and the response toggle enters pclk through two-flop synchronisers."

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_wdata", "response_rdata", "response_error"]
reason = "Address, direction and write data are held in pclk until the answer returns, and the register file copies them only after the synchronised request toggle. The read data and error are held in core_clk until the next request, and the bridge copies them only after the synchronised response toggle."

# Functional ports during shift
# Every port must stay constrained in every mode, and the specification budgets these for
# functional mode only. The shift constraints keep the same figures, counted from the mean
# clock arrival.
[[timing.port]]
name = ["rx_data*"]
modes = ["shift"]
input_ns = [0.2, 0.7]

[[timing.port]]
name = ["slot*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["xing_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in functional mode
# The chain ends are timed against their chain clock with a token 10 ps window, so that the
# first and last flop of every chain stay constrained. The reference register of the mean
# clock arrival lies a little off the mean, so the budget allows 5 ps either way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.005, 0.005]
output_ns = [0.005, 0.005]
