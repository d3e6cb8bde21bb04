# Layout picture of a routed level (openroad -exit scripts/layout_png.tcl)
# DESIGN, OUT and, at the top, LANE_VIEWS as for the flow; PICTURE_DB,
# PICTURE_PNG and PICTURE_RESOLUTION in um a pixel.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(PICTURE_DB)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
