# ----------------------------------------------------------------------------
# tukuche_pdn.tcl : core ring and power grid of the chip
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core ring and grid
# ============================================================================

# Ring numbers, or a trial outline's own file (OUTLINE)
if {[info exists ::env(OUTLINE)]} {
  set outline_file $::env(OUTLINE)
} else {
  set outline_file [file dirname [info script]]/outline.tcl
}
source $outline_file

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
# side (TM2.bR): the ring's pair is 6 um apart, and the 8 um straps leave
# 22 um between them and at least 6 um to the ring.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads

# Metal5 straps run inside a row, clear of the rails' via stacks
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.6  -pitch 45.36 -offset 1.6
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0  -pitch 36.08 -offset 9.84 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0  -pitch 60.0  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Macros
# ============================================================================

# History SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Search partition: its TopMetal1 supply pins are joined from the chip's
# TopMetal2 straps
define_pdn_grid -name partition -macro -instances {^u_search$} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ADC: no grid over the macro or its 30 um keep-out
define_pdn_grid -name adc -macro -instances {^u_adc$} -halo {30.0 30.0 30.0 30.0}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

# TM2.bR: where a TopMetal2 line is wider than 5 um, lines that run side by
# side for over 50 um keep 5 um apart
proc check_topmetal2_spacing {} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
        }
      }
    }
  }
  set faults 0
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
    set a_width [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx1 by1 bx2 by2
      if {max($a_width, min($bx2 - $bx1, $by2 - $by1)) <= 5.0} {
        continue
      }
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if {($gap_y > 0 && $gap_y < 5.0 && $run_x > 50.0) || ($gap_x > 0 && $gap_x < 5.0 && $run_y > 50.0)} {
        puts "TM2.bR: ([lindex $boxes $i]) and ([lindex $boxes $j])"
        incr faults
      }
    }
  }
  puts "TM2.bR: $count TopMetal2 grid shapes, $faults too close"
  if {$faults > 0} {
    error "power grid: $faults pairs of TopMetal2 lines break TM2.bR"
  }
}
check_topmetal2_spacing

# The ring's outer line keeps its clearance from every pad and corner cell
proc check_ring_clearance {clearance} {
  set block [ord::get_db_block]
  set ring {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getWireShapeType] eq "RING" && ![$box isVia]} {
          lappend ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $ring] == 0} {
    error "power grid: no core ring"
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $ring {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $ring {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $ring {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $ring {lindex $box 3}]]
  set reach [dbu $clearance]
  set closest {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    set box [$inst getBBox]
    set gap [expr {max([$box xMin] - $x2, $x1 - [$box xMax], [$box yMin] - $y2, $y1 - [$box yMax])}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $reach} {
      error [format "power grid: the core ring comes within %.2f um of %s" [micron $gap] [$inst getName]]
    }
  }
  puts [format "power grid: ring (%.2f %.2f %.2f %.2f), %.2f um from the nearest pad cell" \
    [micron $x1] [micron $y1] [micron $x2] [micron $y2] [micron $closest]]
}
check_ring_clearance $ring_clearance

save_design
