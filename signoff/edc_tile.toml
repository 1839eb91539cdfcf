# ==============================================================================
# edc_tile.toml    Tile sign-off configuration
# ==============================================================================

include = "signoff/edc_tile.limits.toml"
design  = "designs/edc_tile.json"

[files]
synth = "build/edc_tile/1_synth.v"
odb   = "build/edc_tile/9_final.odb"
gds   = "build/edc_tile/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/edc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edc_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# krn_load feeds the shadow's clock gate, which sees the clock early, so it
# has 250 ps inside the tile and the top delivers it within 750 ps.
[[timing.port]]
name      = ["krn_load"]
input_ns  = [0.0, 0.75]

# A port path has 150 ps inside the tile, which leaves the top 850 ps for
# every link between its registers and a tile.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
