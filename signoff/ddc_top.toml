include = "signoff/ddc_top.limits.toml"
design = "design.json"

# The top has over 100,000 cells with its partitions outside, so every
# tool gets three times its usual time.
patience = 3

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

# Lane reset status
[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
reason = "lane reset pins sampled as status in core_clk"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through two-flop synchronisers in their own clocks"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched at placement"
stage = "layout"
