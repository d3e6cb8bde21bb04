# Crossings inside the partitions, for flat timing of ddc_top
# Read after ddc_top.sdc when the partitions' netlists are linked flat.
# Inside each partition the Gray pointers, the configuration handshake and
# the core reset cross between core_clk and its lane clock on synchronisers,
# and ddc_lane.sdc bounds them at 8 ns. With the partition as a timing
# model these paths do not exist, so ddc_top.sdc does not name them.
foreach lane {0 1 2 3} {
    # core to lane i: bounded as inside the partition
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # core to lane i: no hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # lane i to core: bounded as inside the partition
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # lane i to core: no hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}
