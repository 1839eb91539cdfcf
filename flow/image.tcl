# ==============================================================================
# image.tcl    Layout picture of a stage database
# ==============================================================================

source flow/common.tcl
read_db $build_dir/$::env(STAGE).odb
save_image -resolution $::env(RESOLUTION) $build_dir/$level.$::env(STAGE).png
