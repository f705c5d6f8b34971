# ----------------------------------------------------------------------------
# search_floorplan.tcl : outline, SRAMs and pins of the search partition
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_common.tcl
load_design

# ============================================================================
# Outline
# ============================================================================

# Outline numbers, or a trial outline's own file (OUTLINE)
if {[info exists ::env(OUTLINE)]} {
  set outline_file $::env(OUTLINE)
} else {
  set outline_file [file dirname [info script]]/outline.tcl
}
source $outline_file
puts "search floorplan: outline numbers from $outline_file"

# Core corner on the site and row grid
set core_width  $partition_core_width
set core_height $partition_core_height
set margin_x    $partition_margin_x
set margin_y    $partition_margin_y
set site_width     0.48
set row_height     3.78
foreach {value step} [list $core_width $site_width $margin_x $site_width $core_height $row_height $margin_y $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "search floorplan: $value um is off the $step um grid"
  }
}
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

# Once placed, with its scan flops and the buffers that placement adds, the
# netlist must still fill at most the planned share of the core.
set cell_area  [cell_area_after_scan]
set sram_area  [macro_area]
set needed_height [expr {ceil(($cell_area * (1 + $placement_growth) + $sram_area) / $partition_utilization / $core_width / $row_height) * $row_height}]
if {$needed_height > $core_height + 0.005} {
  error [format "floorplan: the netlist needs a core height of %.2f um at %.0f%% placed utilization, over the outline's %.2f um" \
    $needed_height [expr {100 * $partition_utilization}] $core_height]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
make_cell_tracks

# ============================================================================
# Accumulator SRAMs
# ============================================================================

# Side by side along the north edge in name order (u_acc0 west), pins on
# their south edge facing the lanes, the east one flush with the core.  The
# west gap is left wide for the detection and register pins that run north
# past the SRAMs.
set sram_gap     40.32
set east_margin   0.0
set srams [find_instances RM_IHPSG13_1P_512x64*]
if {[llength $srams] != 2} {
  error "search floorplan: expected 2 accumulator SRAMs, found [llength $srams]"
}

set right [expr {$core_right - $east_margin}]
foreach sram [lreverse $srams] {
  set width  [micron [[$sram getMaster] getWidth]]
  set height [micron [[$sram getMaster] getHeight]]
  set x [expr {floor(($right - $width) / $site_width) * $site_width}]
  place_macro -macro_name [$sram getName] -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  set right [expr {$x - $sram_gap}]
}
set west_gap_right $x

# Rows end a little short of the SRAMs, for access to their pins
cut_rows -halo_width_x 2.4 -halo_width_y 3.78

# ============================================================================
# Pins
# ============================================================================

# Samples enter on the south edge, under the windows
set samples [port_names smp_*]
set_io_pin_constraint -pin_names $samples \
  -region "bottom:[expr {$margin_x + 0.3 * $core_width}]-[expr {$margin_x + 0.7 * $core_width}]"

# Detection events, configuration and status leave north through the west gap
set north [concat [port_names det_*] [port_names cfg_*] [port_names sts_*]]
set_io_pin_constraint -pin_names $north \
  -region "top:[expr {$margin_x + 5}]-[expr {$west_gap_right - 5}]"

# Clock in the middle of the west edge, facing the chip's clock channel
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {$margin_y + $core_height / 2}]] \
  -pin_size {1.2 0.4} -force_to_die_boundary

# Reset, test and scan beside it on the west edge
set west [concat [port_names rst_n] [port_names test_mode] [port_names scan_*]]
set_io_pin_constraint -pin_names $west \
  -region "left:[expr {$margin_y + 0.25 * $core_height}]-[expr {$margin_y + 0.45 * $core_height}]"

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Results
# ============================================================================

set stream [open $::env(REPORTS)/2_floorplan_plan.rpt w]
puts $stream [format "%-36s %10.1f" "cell area after scan (um2)" $cell_area]
puts $stream [format "%-36s %10.1f" "SRAM area (um2)" $sram_area]
puts $stream [format "%-36s %10.2f x %.2f" "core (um)" $core_width $core_height]
puts $stream [format "%-36s %10.2f" [format "core height needed at %.0f%% (um)" [expr {100 * $partition_utilization}]] $needed_height]
puts $stream [format "%-36s %10.1f" "utilization after scan (%)" \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts $stream [format "%-36s %10.1f" "utilization placed, planned (%)" \
  [expr {100.0 * ($cell_area * (1 + $placement_growth) + $sram_area) / ($core_width * $core_height)}]]
close $stream

report_cell_counts $::env(REPORTS)/2_floorplan_cells.rpt
report_design_area
save_design
