# Kit views, corners and wire parasitics, read by every OpenROAD stage
set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Runs repeat exactly only at a fixed thread count.
set_thread_count 4

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}
if {$design eq "ddc_top"} {
    read_lef $::env(LANE_VIEWS)/ddc_lane.lef
}

# Corners
# A stage may name one corner in CORNERS, as the views of the partition
# need. Otherwise the slow corner is for setup and the fast one for hold.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_files $corner] stdcell_view sram_view
    read_liberty -corner $corner $platform/lib/$stdcell_view.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_view.lib
    }
    if {$design eq "ddc_top"} {
        read_liberty -corner $corner $::env(LANE_VIEWS)/ddc_lane_$corner.lib
    }
}
