# ----------------------------------------------------------------------------
# outline.tcl : outline numbers of the chip and the partition
# ----------------------------------------------------------------------------

# Only plain numbers stand here, one "set" a line, since the floorplan check
# reads this file too.

# ============================================================================
# Chip
# ============================================================================

# Die and core size.  The core corners go on the site and row grid.
set die_side                2630.0
set core_width              1929.60
set core_height             1927.80

# Die edge to core edge on each side: seal-ring offset, bond pad, pad cell,
# then a core ring band a side
set seal_offset               60.0
set bond_pad                  70.0
set pad_height               180.0
set band_north                40.0
set band_east                 40.0
set band_south                40.0
set band_west                 40.0

# Core ring in the band, inner line first: offset from the core, two lines
# of one width and the space between them.  The rest of the band keeps the
# outer line clear of the pad cells.
set ring_core_offset           6.0
set ring_width                12.0
set ring_spacing               6.0
set ring_clearance             4.0

# Sixteen pad sites a side, evenly spread between the corner cells
set pad_pitch                125.625

# Sizing basis: flat utilization of the routed chip, and the growth of each
# level's cells up to routing
set flat_utilization           0.52
set own_growth                 0.11
set partition_growth           0.05

# ============================================================================
# Search partition
# ============================================================================

# The width is set by the accumulator SRAM row, the height by the area at
# the placed utilization
set partition_core_width    1700.16
set partition_core_height    892.08
set partition_margin_x        10.08
set partition_margin_y        11.34
set partition_utilization      0.60
set placement_growth           0.05
