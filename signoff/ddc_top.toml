include = "signoff/ddc_top.limits.toml"
design = "design.json"

# The top has over 100,000 cells with its partitions outside, so every
# tool gets more than its usual time. Twelve times: the final netlist's
# gate-level run vc12, which simulates 25 ms of VC-12 traffic, had reached
# 8.7 ms when it was stopped at 20 minutes under three times (signoff-top-5
# on route-8), so it needs about an hour.
patience = 12

# The routed partition's views; CI's early run takes those of the placed
# partition (-D lane_views=views_place).
[vars]
lane_views = "views"

# Layout
[files]
synth = "build/ddc_top/synth.v"
odb = "build/ddc_top/final.odb"
gds = "build/ddc_top/ddc_top.gds"

# Power
# The bench's warm-up runs the lane and core clocks fast while the MFIs
# lock. For power it runs them at their specified periods throughout, and
# activity is taken over the measured window.
[power]
workload = "test=workload +warm_lane_ns=51.44 +warm_core_ns=9.645 +warm_reg_ns=20"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/ddc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddc_top.sdc", "sdc/ddc_top_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Lane partition, hardened once and placed four times
[[macro]]
name = "ddc_lane"
lef = "build/ddc_lane/$lane_views/ddc_lane.lef"
gds = "build/ddc_lane/ddc_lane.gds"
lib = { slow = "build/ddc_lane/$lane_views/ddc_lane_slow.lib", typical = "build/ddc_lane/$lane_views/ddc_lane_typ.lib", fast = "build/ddc_lane/$lane_views/ddc_lane_fast.lib" }

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_front.xfer_req"]
reason = "four-phase request from reg_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_core_end.xfer_ack", "u_reg_if.u_core_end.core_ready", "u_reg_if.u_access.irq_pending"]
reason = "acknowledge, core-end idle and interrupt level from core_clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.u_front.xfer_wr", "u_reg_if.u_front.xfer_addr", "u_reg_if.u_front.xfer_wdata"]
reason = "request fields held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.u_access.access_rdata"]
reason = "read data held stable from before the acknowledge rises until the request falls"

# Lane resets
[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
to = ["u_reg_if.u_lane_rst_sync.stage1*"]
reason = "lane reset pins sampled as status in core_clk"

# The reset scheme stops at the partition's pin, because the top sees ddc_lane
# as a macro. The synchronisers behind the pin are judged in the partition's
# own run, which the levels check requires to pass.
[[crossing]]
scheme = "other"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
to = ["u_lane*.lane_rst_n"]
reason = "each partition's lane_rst_n feeds only its own two-flop synchronisers (the reset synchronisers u_lane_reset and u_flush_reset in lane_clk and u_lane_reset_core in core_clk, and the lane state synchroniser u_lane_state_sync in core_clk), which the partition's configuration lists as crossings"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through two-flop synchronisers in their own clocks"

# The register port front end is cleared by the core reset as well, so that
# no acknowledge rises in reg_clk while the core is in reset.
[[crossing]]
scheme = "reset"
from = ["core_reset_stage"]
to = ["u_reg_if.u_front_rst_sync.stage*"]
reason = "the core reset, asserted asynchronously with the register reset, clears the register port front end and is released through the front end's own two-flop synchroniser in reg_clk"

# Reserved register bits
[[allow]]
what = "constant_output"
names = ["reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines bits 27 to 29 or 31 and ID (0x4444_4301) has 0 there, so they read 0 at every address (Interface, register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]"]
reason = "CMD leaves bits 23 to 20 between sequence [19:14] and operation [25:24] undefined, and no other writable register reaches bit 16 or above (Interface, register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register defines bits 31 to 26, the highest field being CMD operation [25:24] (Interface, register port)"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched at placement"
stage = "layout"
