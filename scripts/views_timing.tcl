# Port groups and timing figures shared by the block and model sessions of the views read-back

# Port groups: label, direction, clock and port patterns, as the functional constraints
# group them
proc view_port_groups {lane_groups} {
    set groups {}
    for {set group 0} {$group < $lane_groups} {incr group} {
        set bits {}
        for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
            lappend bits "rx_data\[$bit\]"
        }
        lappend groups [list rx_data$group input rx_fclk$group $bits]
    }
    lappend groups {xing input core_clk {xing_strobe xing_number*}}
    lappend groups {apb_in input pclk {paddr* psel penable pwrite pwdata*}}
    lappend groups {slot output core_clk {slot*}}
    lappend groups {apb_out output pclk {prdata* pready pslverr}}
    return $groups
}

proc to_ps {seconds} {
    expr {$seconds * 1e12}
}

# Setup (max) or hold (min) requirement at the inputs against one clock, defined as the
# timing model defines it: data delay from the pin, less the capture clock latency, plus the
# register's own check, worst over every endpoint. Empty when no path reaches that clock.
proc input_figure {pins clock side} {
    set worst ""
    set path_ends [find_timing_paths -from $pins -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        if {[get_name [$path_end target_clk]] ne $clock} continue
        set start [[$path_end path] start_path]
        set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
        set latency [$path_end target_clk_delay]
        if {$side eq "max"} {
            set figure [to_ps [expr {$data - $latency + [$path_end margin]}]]
        } else {
            set figure [to_ps [expr {$latency - $data + [$path_end margin]}]]
        }
        if {$worst eq "" || $figure > $worst} {
            set worst $figure
        }
    }
    return $worst
}

# Clock-to-output at the outputs, counted from the clock edge at the clock pin, so the
# block's insertion delay is inside it: the latest (max) or earliest (min) over the pins.
proc output_figure {pins clock side} {
    set found ""
    set path_ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        if {[get_name [$path_end target_clk]] ne $clock} continue
        set figure [to_ps [$path_end data_arrival_time]]
        if {$found eq "" || ($side eq "max" && $figure > $found) || ($side eq "min" && $figure < $found)} {
            set found $figure
        }
    }
    return $found
}

# Earliest and latest rising-edge latency of a clock at its registers, inside macros included
proc clock_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> early late]} {
        error "no rising latency of $clock in the clock latency report:\n$text"
    }
    return [list $early $late]
}
