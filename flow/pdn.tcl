# ==============================================================================
# pdn.tcl    Power grid and supply checks
# ==============================================================================

source flow/common.tcl
load_stage 2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

source flow/$level.pdn.tcl
pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies pdn
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file pdn.$net.rpt]
}

save_stage 3_pdn.odb
