# ddc_top constraints for the modes func and shift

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
    error "ddc_top.sdc: unknown mode $mode"
}

if {$mode eq "shift"} {
    set lane_period 40.0
    set core_period 40.0
    set reg_period 40.0
} else {
    set lane_period 51.44
    set core_period 9.645
    set reg_period 20.0
}

# Lane clocks
# Each framer launches its Telecom bus on the falling edge, which lies
# between 45% and 55% of the period. The waveform puts it at 55%, the worse
# extreme for setup. The hold extreme is handled at the buses below.
set lane_fall [expr {0.55 * $lane_period}]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period $lane_period -waveform [list 0.0 $lane_fall] [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 1.5 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Register port clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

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
if {![info exists ::ddc_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Telecom buses
# The delays count from the falling edge at 55%. For hold the earliest fall
# (45%) binds, so the minimum delay is lowered by the 10% of the period
# between the two extremes.
foreach lane {0 1 2 3} {
    set tbus_inputs [get_ports [list tbus${lane}_data[*] tbus${lane}_spe tbus${lane}_j1v1 tbus${lane}_par]]
    set outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$outside -clock_fall -max 18.0 $tbus_inputs
    set_input_delay {*}$outside -clock_fall -min [expr {2.0 - 0.10 * $lane_period}] $tbus_inputs
}

# Resets
# Every reset pin is asynchronous and released through a synchroniser in
# its own clock, so its paths get a bound instead of a clock relation. The
# input delays in each pin's own clock only give the endpoints a clock, and
# the bound takes precedence over them.
foreach {pin clock} {lane_rst_n0 lane_clk0 lane_rst_n1 lane_clk1 lane_rst_n2 lane_clk2 lane_rst_n3 lane_clk3
                     core_rst_n core_clk reg_rst_n reg_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside 0.0 [get_ports $pin]
}
set reset_inputs [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 core_rst_n reg_rst_n}]
# resets: bounded at 8 ns to every endpoint
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
# no hold relation for the asynchronous resets
set_false_path -hold -from $reset_inputs

# Deframer link
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.3 [get_ports dfr_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dfr_ready]
set dfr_outputs [get_ports {dfr_data[*] dfr_group[*] dfr_valid}]
set_output_delay {*}$outside -max 4.3 $dfr_outputs
set_output_delay {*}$outside -min 0.0 $dfr_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 9.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 9.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Scan ports
# Bits 2i and 2i+1 are lane i's lane and core chains, bits 8 and 9 the top's
# core chains and bit 10 its register chain. Each pin gets 40% of its own
# clock's period outside.
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane_clk$lane]
    set bit [expr {2 * $lane}]
    set_input_delay {*}$outside -max [expr {0.40 * $lane_period}] [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max [expr {0.40 * $lane_period}] [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
}
set core_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8] scan_out[9]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max [expr {0.40 * $reg_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$outside -max [expr {0.40 * $reg_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[10]}]
if {$mode eq "flow"} {
    # The flow leaves scan_en free so that the scan data pins get hold
    # repair. Both sign-off modes hold it by case analysis, so here it is
    # only bounded. The input delay gives its endpoints a clock, and the
    # bound below takes precedence over it.
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside 0.0 [get_ports scan_en]
    # scan_en: bounded at 20 ns in the flow. It changes only between
    # shift and capture, which run at 25 MHz (Requirements, Modes), so
    # half the 40 ns shift period is left to the tester. At 8 ns the bound
    # could not be met through the partitions' own scan_en trees, whose
    # views give 4.85 ns of setup, and its 4,196 misses at global route
    # (route-8) drew the repair away from the functional paths.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
    # scan_en: no hold relation in the flow
    set_false_path -hold -from [get_ports scan_en]
}

# Crossings between core_clk and reg_clk
# The register handshake and the register reset cross between the two
# asynchronous clocks through two-flop synchronisers. Each path is bounded
# at 8 ns from the launching flop instead of being timed against a clock edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# core to reg: bounded like the other direction
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core to reg: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

