# ==============================================================================
# vandalia_edc.toml    Top sign-off configuration
# ==============================================================================

include = "signoff/vandalia_edc.limits.toml"
design  = "design.json"

[files]
synth = "build/vandalia_edc/1_synth.v"
odb   = "build/vandalia_edc/9_final.odb"
gds   = "build/vandalia_edc/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vandalia_edc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vandalia_edc.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports sit with the packet streams at the north and south edges and
# take their budget in both modes.
[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode keeps the functional budgets.
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["dac_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["pkt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The tile is hardened on its own and placed 16 times. Its views come from
# its own run.
[[macro]]
name = "edc_tile"
lef  = "build/edc_tile/edc_tile.lef"
lib  = { slow = "build/edc_tile/edc_tile.ss.lib", typical = "build/edc_tile/edc_tile.tt.lib", fast = "build/edc_tile/edc_tile.ff.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
