# ==============================================================================
# outline.tcl    Block outline common to tile and top
# ==============================================================================

# West strip, tile column and east strip across; north band, tiles with
# channels between them, and a south margin down. The top is twice as tall
# as wide, which fixes the tile's shape.
set tile_count      16
set strip_width     6.0
set channel_height  4.0
set north_band      50.0
set south_margin    2.0
