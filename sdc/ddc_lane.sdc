# ddc_lane constraints for the modes func and shift

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and then
# times the functional clocks with scan_en free, so that shift paths get hold
# repair along with the functional ones.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "ddc_lane.sdc: unknown mode $mode"
}

if {$mode eq "shift"} {
    set lane_period 40.0
    set core_period 40.0
} else {
    set lane_period 51.44
    set core_period 9.645
}

# Lane clock
# The framer launches the Telecom bus on the falling edge, which lies
# between 45% and 55% of the period. The waveform puts it at 55%, the worse
# extreme for setup. The hold extreme is handled at the bus below.
set lane_fall [expr {0.55 * $lane_period}]
create_clock -name lane_clk -period $lane_period -waveform [list 0.0 $lane_fall] [get_ports lane_clk]
set_clock_uncertainty -setup 1.5 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
if {$mode eq "func"} {
    # func: scan enable off
    set_case_analysis 0 [get_ports scan_en]
    # func: reset synchronisers in use
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # shift: chains shift
    set_case_analysis 1 [get_ports scan_en]
    # shift: reset synchronisers bypassed from the pins
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # The flow keeps the reset bypass off and times scan_en as a pin.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drive and load
# Views for the top are written without driving cells (ddc_view set), since
# the timing model would otherwise count the driver into every arc.
if {![info exists ::ddc_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Telecom bus
# The delays count from the falling edge at 55%. For hold the earliest fall
# (45%) binds, so the minimum delay is lowered by the 10% of the period
# between the two extremes.
set tbus_inputs [get_ports {tbus_data[*] tbus_spe tbus_j1v1 tbus_par}]
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -clock_fall -max 18.0 $tbus_inputs
set_input_delay {*}$outside -clock_fall -min [expr {2.0 - 0.10 * $lane_period}] $tbus_inputs

# Lane reset
# lane_rst_n is asynchronous and released through the reset synchroniser,
# so its paths get a bound instead of a clock relation. The input delay in
# its own clock only gives the endpoints a clock (and the partition's timing
# model an arc), and the bound takes precedence over it.
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside 0.0 [get_ports lane_rst_n]
# lane_rst_n: bounded at 8 ns to every endpoint
set_max_delay 8.0 -ignore_clock_latency -from [get_ports lane_rst_n]
# no hold relation for the asynchronous reset
set_false_path -hold -from [get_ports lane_rst_n]

# Core interface to the top
# Every path across the partition edge runs flop to flop in core_clk, and
# the partition keeps 1.5 ns of it on its side.
set core_outside [expr {$core_period - 0.3 - 1.5}]
set core_inputs [get_ports {core_rst_n time_gray[*] pw_ready cfg_req cfg_wr cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {pw_valid pw_kind[*] pw_member[*] pw_data[*] cfg_ack cfg_rdata[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $core_outside $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $core_outside $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Scan ports
# Chain 0 shifts in lane_clk and chain 1 in core_clk. Each pin gets 40% of
# its own clock's period outside.
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max [expr {0.40 * $lane_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max [expr {0.40 * $lane_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1]}]
if {$mode eq "flow"} {
    # The flow leaves scan_en free so that the scan data pins get hold
    # repair. Both sign-off modes hold it by case analysis, so here it is
    # only bounded like the reset pins. The input delay gives its endpoints
    # a clock, and the bound below takes precedence over it.
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside 0.0 [get_ports scan_en]
    # scan_en: bounded at 8 ns in the flow
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en]
    # scan_en: no hold relation in the flow
    set_false_path -hold -from [get_ports scan_en]
}

# Crossings between lane_clk and core_clk
# The two clocks are asynchronous, and every path between them ends on a
# two-flop synchroniser (Gray pointers, time base, configuration handshake).
# Each is bounded at 8 ns from the launching flop instead of being timed
# against a clock edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# lane to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# core to lane: bounded like the other direction
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# core to lane: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
