# ==============================================================================
# floorplan.tcl    Netlist, scan flops, outline, pins and taps
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl

read_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
set_cell_choices

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

swap_scan_flops scan_en

# ------------------------------------------------------------------------------
# Outline, macros and pins
# ------------------------------------------------------------------------------

source flow/$level.floorplan.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_row_halo \
    -halo_width_y   $macro_row_halo

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_constraints $func_sdc
check_constraints floorplan

save_stage 2_floorplan.odb
