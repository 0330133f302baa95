# Berounka-TMUX functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 891 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_fclk, one per lane group
# One rx_fclk per group of four lanes
set groups {}
for {set group 0} {$group < [llength [get_ports rx_fclk*]]} {incr group} {
    lappend groups $group
}

foreach group $groups {
    create_clock -name rx_fclk$group -period 1782 [get_ports "rx_fclk\[$group\]"]
    set_clock_uncertainty -setup 53 [get_clocks rx_fclk$group]
    set_clock_uncertainty -hold 8 [get_clocks rx_fclk$group]
}

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan control
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Scan flops take D and clock gates follow their enables in mission mode
    set_case_analysis 0 [get_ports scan_en]
    # Reset synchronisers pass their resets in mission mode
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow reads this file outside sign-off and leaves both pins free, so that the shift
    # paths get hold repair with the functional ones. Both pins change only between modes,
    # with the clocks stopped, so they are bounded like an asynchronous input.
    set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
    # Static scan controls need only a bound for their buffer trees. Half the 10 ns shift
    # period is enough for scan_en to settle between the last shift and the capture edge,
    # and a core_clk period would make the 17,000-pin tree a timing path of its own.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # Static scan controls have no hold check
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has only a typical view, so its delays get 10% either way and its setup 10% more.
# Its hold check is not lowered, which would be optimistic.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# West: lane data at the pins of each group clock
foreach group $groups {
    set lanes {}
    for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
        lappend lanes "rx_data\[$bit\]"
    }
    set_input_delay -clock rx_fclk$group -min 200 [get_ports $lanes]
    set_input_delay -clock rx_fclk$group -max 700 [get_ports $lanes]
}

# Arrival of each clock at its registers
foreach clock [concat core_clk [lmap group $groups {string cat rx_fclk $group}] pclk] {
    set arrival($clock) [at_mean_arrival $clock]
}

# South: crossing strobe
set_input_delay {*}$arrival(core_clk) -min 0 [get_ports {xing_strobe xing_number*}]
set_input_delay {*}$arrival(core_clk) -max 450 [get_ports {xing_strobe xing_number*}]

# East: merger slots
set_output_delay {*}$arrival(core_clk) -min 0 [get_ports slot*]
set_output_delay {*}$arrival(core_clk) -max 400 [get_ports slot*]

# South: APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$arrival(pclk) -min 0 $apb_inputs
set_input_delay {*}$arrival(pclk) -max 4500 $apb_inputs
set_output_delay {*}$arrival(pclk) -min 0 $apb_outputs
set_output_delay {*}$arrival(pclk) -max 4500 $apb_outputs

# South: scan data
# The chain ends carry data only in shift. Here each is timed against its chain clock with
# a token 10 ps window, so that the first and last flop of every chain stay constrained. A
# window of zero cannot be met, because the reference register arrives a little off the mean.
set chain_clocks [concat [lrepeat [expr {7 - [llength $groups]}] core_clk] [lmap group $groups {string cat rx_fclk $group}] pclk]
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_arrival $arrival([lindex $chain_clocks $chain])
    set_input_delay {*}$chain_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_arrival -max 10 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_arrival -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_arrival -max 10 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous reset pins
# Each reset pin is launched by its own domain clock only so that the timer counts the first
# synchroniser stage as constrained. The maximum delay below replaces that launch.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
foreach group $groups {
    set_input_delay -clock rx_fclk$group 0 [get_ports "rx_rst_n\[$group\]"]
}

# Each reset enters its domains through a two-flop synchroniser, so the path to the first
# stage is held to one core_clk period and has no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* presetn}]
# Asynchronous reset pins have no hold check
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* presetn}]

# Lane group to core crossings
foreach group $groups {
    # Gray write pointers, the write-side reset acknowledge, the in-sync and alive levels,
    # and the FIFO words that the core reads once their pointer is synchronised. One core_clk
    # period keeps every word ahead of the pointer that announces it.
    set_max_delay 891 -ignore_clock_latency -from [get_clocks rx_fclk$group] -to [get_clocks core_clk]
    # Unrelated clocks have no hold check
    set_false_path -hold -from [get_clocks rx_fclk$group] -to [get_clocks core_clk]
    # Gray read pointers and the write-side reset request, each into a two-flop synchroniser
    set_max_delay 891 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$group]
    # Unrelated clocks have no hold check
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$group]
}

# APB to core crossings
# Request toggle with the address, direction and write data held beside it. One core_clk
# period lets the held data settle well before the toggle passes its synchroniser.
set_max_delay 891 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Unrelated clocks have no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Response toggle with the read data and error held beside it, bounded the same way
set_max_delay 891 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Unrelated clocks have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
