# Kit Liberty of one corner (STA_CORNER) for the own sta scripts
set corner $::env(STA_CORNER)

# Liberty of the corner
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] stdcell_view sram_view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_view.lib
foreach sram {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_view.lib
}
