# ----------------------------------------------------------------------------
# outline.tcl : a die 60 um wider than the good case's core and margins
# ----------------------------------------------------------------------------

set die_side                2592.0
set core_width              1830.24
set core_height             1829.52
set seal_offset               60.0
set bond_pad                  70.0
set pad_height               180.0
set band_north                40.0
set band_east                 40.0
set band_south                40.0
set band_west                 40.0
set pad_pitch                119.5
set partition_core_width    1700.16
set partition_core_height    899.64
set partition_margin_x        10.08
set partition_margin_y        11.34
