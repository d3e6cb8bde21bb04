include = "signoff/ddc_lane.limits.toml"
design = "designs/ddc_lane.json"

# The partition's final netlist runs the bench's VC-12 run for over 20
# minutes in gate-level simulation (signoff-lane-3 and signoff-lane-4), so
# every tool gets three times its usual time.
patience = 3

# Layout
[files]
synth = "build/ddc_lane/synth.v"
odb = "build/ddc_lane/final.odb"
gds = "build/ddc_lane/ddc_lane.gds"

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
sdc = ["sdc/ddc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddc_lane.sdc", "sdc/ddc_lane_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's memories, for the bench, which runs the partition inside the top
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Port budgets
# Partition to top paths are flop to flop in core_clk, and the partition keeps
# 1.5 ns of the 9.345 ns for its own part; the top owns the rest.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["tbus_*"]
modes = ["func", "shift"]
input_ns = [2.0, 18.0]

[[timing.port]]
name = ["core_rst_n", "time_gray*", "pw_ready", "cfg_req", "cfg_wr", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 7.845]

[[timing.port]]
name = ["pw_valid", "pw_kind*", "pw_member*", "pw_data*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 7.845]

[[timing.port]]
name = ["core_rst_n", "time_gray*", "pw_ready", "cfg_req", "cfg_wr", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 38.2]

[[timing.port]]
name = ["pw_valid", "pw_kind*", "pw_member*", "pw_data*", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 38.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

# Gray buses
[[crossing]]
scheme = "synchroniser"
from = ["u_time_sync.launch_gray"]
reason = "time base, Gray code, core_clk into lane_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.write_gray"]
reason = "elastic buffer write pointer, Gray code, lane_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.read_gray"]
reason = "elastic buffer read pointer, Gray code, core_clk into lane_clk"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_cfg.hand_request"]
reason = "configuration request, core_clk into lane_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_cfg.lane_ack"]
reason = "configuration acknowledge, lane_clk into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_cfg.xfer_*", "u_lane_cfg.lane_ctrl_core", "u_lane_cfg.g_slot*"]
reason = "configuration held in core_clk, read in lane_clk only while the handshake or the lane's own slot enable says it is stable"

[[crossing]]
scheme = "qualified"
from = ["u_lane_cfg.lane_rdata"]
reason = "read data held in lane_clk until the acknowledge has crossed"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n"]
to = ["u_lane_state_sync.stage1*"]
reason = "lane reset pin sampled as the lane state in core_clk, from which the assembler's alarm edge and the configuration port decide"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "asserted asynchronously, released through two-flop synchronisers in the clock that uses them"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "asserted asynchronously and released in core_clk by the top's reset synchroniser, then re-timed at the port in one core_clk flop (core_reset_stage)"

[[crossing]]
scheme = "reset"
from = ["core_reset_stage"]
reason = "the re-timed core reset also clears the lane side, through the lane_clk flush reset synchroniser"

# Unused configuration bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]"]
reason = "no configuration word defines bits 14 to 12 (Interface, configuration port)"

# Scan
# Registers merged by synthesis
# Yosys merges a register into another with the same next state and reset,
# such as the top bit of each elastic buffer pointer, which is the same in
# binary and Gray. These RTL registers then have no partner in the netlist
# (signoff-lane-7's rtl proof), and what they feed rests on random runs.
[[retimed]]
registers = ["u_ebuf.write_pointer[8]", "u_ebuf.read_gray[8]", "op_arm", "map_type[1]", "u_lane_cfg.xfer_arm"]
reason = "synthesis merges each with a register of the same next state and reset"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched at placement"
stage = "layout"
