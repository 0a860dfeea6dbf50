# ----------------------------------------------------------------------
# layout_picture.tcl
# Small layout picture of a placed database
# ----------------------------------------------------------------------

# Run headless: QT_QPA_PLATFORM=offscreen openroad -exit with DESIGN_DB,
# PICTURE and RESOLUTION (um per pixel) in the environment
read_db $::env(DESIGN_DB)
save_image -resolution $::env(RESOLUTION) -display_option {Layers/* false} $::env(PICTURE)
