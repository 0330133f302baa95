# Berounka-TMUX 16-lane derivative targets, from the specification
# Sixteen lanes in four rx groups, eight fakeram_256x64 banks
kind = "block"
kit = "asap7"
cells = 125000                    # ceiling: twice the 62,500 placed instances of the first 16-lane placement

[limits]
ir_drop_pct = 2.5                 # static drop per rail

[power]
corner = "SS"                     # every target holds at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 2.0     # assumed per SRAM macro for IR drop

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power from the top

[timing]
max_delay_ns = 0.891              # crossings and asynchronous inputs: one core_clk period

# Scan shift: every clock pin at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Functional periods
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.891

[[timing.clock]]
name = ["rx_fclk*"]
modes = ["func"]
period_ns = 1.782

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

# Uncertainty [hold, setup], in every mode
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_fclk*"]
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = ["pclk"]
uncertainty_ns = [0.008, 0.300]

# West: link lanes, source-synchronous to their group's rx_fclk at the pins
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.2, 0.7]
against = "pin"

# East: merger slot ports on core_clk
[[timing.port]]
name = ["slot*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# South: crossing strobe from the timing distribution block
[[timing.port]]
name = ["xing_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# South: APB3 on pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# South: scan data during shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_crossing_cycles"  # one crossing in and out every 28 core cycles, sustained
max = 28

[[goal]]
figure = "die_area_um2"           # outline from the 16-lane synthesis: 158.76 x 211.68 um, 3:4, sized for 54%
max = 33607
