# Synthesis of one level with the slow-corner library (yosys -c)
yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Kit cells and macros as black boxes
read_liberty -lib $stdcell_lib
set blackboxes {}
foreach sram $srams {
    read_liberty -lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    lappend blackboxes --blackboxed-module $sram
}
lappend blackboxes --blackboxed-module sg13g2_slgcp_1

# The hardened partition stays a black box at the top.
if {$design eq "ddc_top"} {
    lappend blackboxes --blackboxed-module ddc_lane
}

# Elaboration
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackboxes {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
# State machines keep the RTL's encoding. Recoded one-hot, their registers
# had no partner in the RTL, and the partition's rtl proof failed on every
# register behind them (signoff-lane-6).
synth -top $design -flatten -nofsm -run :fine
synth -top $design -flatten -run fine:check -noabc
chformal -remove
delete t:\$print

# Register names
# Registers are single bits by now. Each cell takes the name of the wire it
# drives, so the netlist keeps the RTL's register names.
yosys rename -wire
opt -purge

# Clock gates
# Flops that share a clock and an enable of eight or more get a kit clock
# gate in place of their enable muxes. Smaller groups keep the muxes,
# because for them a gate saves little and still adds a clock branch and an
# enable check against the earlier clock at the gate. SCE is tied low here
# and moved onto scan_en at placement, once the chains are stitched.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Flip-flops
# sg13g2_dfrbp_2 and the kit clock gates are kept out of mapping as the
# platform does. Clock gates come only from the step above and the wrapper.
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# Logic mapping
# The delay-oriented map in this script gave faster logic here than ABC's
# default script, for a few percent more area.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -D 9645 -constr $out/abc.constr -liberty $stdcell_lib {*}$dont_use \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $stdcell_lib
set all_cells [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set macros [lindex [tee -q -s result.string select -count t:RM_IHPSG13_* t:ddc_lane] 0]
set flops [lindex [tee -q -s result.string select -count t:sg13g2_*df*] 0]
set clock_gates [lindex [tee -q -s result.string select -count t:sg13g2_slgcp_1] 0]
set report [open $out/synth_cells.txt w]
puts $report "cells [expr {$all_cells - $macros}]"
puts $report "logic_cells [expr {$all_cells - $macros - $buffers}]"
puts $report "buffers $buffers"
puts $report "flops $flops"
puts $report "clock_gates $clock_gates"
puts $report "macros $macros"
close $report

write_verilog -noattr -nohex -nodec $out/synth.v
