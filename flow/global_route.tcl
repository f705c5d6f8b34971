# ----------------------------------------------------------------------------
# global_route.tcl : global routes, antenna repair and timing on the routes
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/placement_check.tcl
load_corners
bar_cells

# ============================================================================
# ADC supply
# ============================================================================

# AVDD and AVSS run from their analog pads to the ADC as wide special wires,
# drawn once the tree's cells stand and ahead of every signal route, so that
# the routes keep clear of them
if {$::env(LEVEL) eq "tukuche"} {
  source [file dirname [info script]]/adc_supply.tcl
}

# ============================================================================
# Diodes at the partition's edge
# ============================================================================

# The router's antenna check reads none of the partition's own wires behind
# its pins, while sign-off adds the metal that the partition's view lists,
# so nets across its edge broke the rule at sign-off alone (the scan and
# sample inputs, ratios up to 415 against 200).  Each net into the partition
# gets a diode beside its pin, and each gate that the partition drives gets
# one beside it.
proc partition_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set partition [$block findInst u_search]
  set count 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set inst [odb::dbInst_create $block $diode partition_diode_$count]
      [$inst findITerm A] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}
# Inside the partition each input port gets a diode beside its pin too, so
# that its view lists the diode's area with the pin.  A chain input routed
# 300 um on Metal4 and Metal5 inside the partition read a ratio of 371
# against 200 at the chip's sign-off, where the chip's own diode beside the
# pin did not count for the partition's wires.
proc port_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$bterm getBBox]
    set inst [odb::dbInst_create $block $diode port_diode_$count]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}
if {$::env(LEVEL) eq "search"} {
  puts "port diodes: [port_diodes]"
  global_connect
  detailed_placement
}
if {$::env(LEVEL) eq "tukuche"} {
  puts "partition diodes: [partition_diodes]"
  global_connect
  detailed_placement
  check_placement_beside_adc_supply $::env(REPORTS)/8_global_route_diodes.rpt
}

# ============================================================================
# Global routes
# ============================================================================

# Metal2 and Metal3 keep most of their tracks for pin access, so the
# detailed router does not crowd them; the upper layers give little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

set congestion $::env(REPORTS)/8_global_route_congestion.rpt
set first_overflow [route_globally $congestion]

# ============================================================================
# Timing on the routes
# ============================================================================

estimate_parasitics -global_routing
read_modes
report_figures 8_global_route_first

# Hold into the SRAMs gets 0.25 ns in hand here: on the extracted chip their
# data inputs read up to 0.21 ns less hold slack than these routes' estimate
# gave, where the long repeated clock taps meet them.
repair_design
repair_timing -setup -setup_margin 0.05
set sram_clock_pins [get_pins -quiet -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.25 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
set_clock_uncertainty -hold 0.05 $sram_clock_pins
detailed_placement
global_connect
check_placement_beside_adc_supply $::env(REPORTS)/8_global_route_placement.rpt

# Routes again for the repaired cells, so the guides match them
set overflow [route_globally $congestion]

# ============================================================================
# Antennas
# ============================================================================

# The diode cell is barred from the other steps, not from this one
unset_dont_use [get_lib_cells */sg13g2_antennanp]
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $::env(REPORTS)/8_global_route_antennas.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_figures 8_global_route
report_clocks 8_global_route

# The detailed router starts only from routes without overflow and from
# timing within 0.1 ns of met.  Up to 20 tracks over the adjusted capacity
# pass, since the adjustment is only the detailed router's reserve: the
# chip's routes end with 9 to 13 scattered edges each one track over it,
# beside the history SRAMs' pins and the capture break logic.  The detailed
# router's own violation count then shows whether they mattered.
set tolerated_tracks 20
set tolerated_slack -0.1
set stream [open $::env(REPORTS)/8_global_route_figures.rpt a]
puts $stream [format "%-30s %10d" "overflow, first routes" $first_overflow]
puts $stream [format "%-30s %10d" "overflow (tracks)" $overflow]
close $stream

set faults {}
if {$overflow > $tolerated_tracks} {
  lappend faults "$overflow tracks of overflow (see $congestion)"
}
foreach {check scene} {max slow min slow min fast min shift_slow min shift_fast} {
  set slack [worst_slack -$check -scene $scene]
  if {$slack < $tolerated_slack} {
    lappend faults [format "%s slack %.3f ns at %s" [expr {$check eq "max" ? "setup" : "hold"}] $slack $scene]
  }
}

# Routes that fail are kept apart for their diagnosis, and the stage fails
if {[llength $faults] > 0} {
  write_db $::env(RESULTS)/8_global_route_failed.odb
  write_def $::env(RESULTS)/8_global_route_failed.def
  error "global route: [join $faults {; }]"
}

# The detailed router follows these guides, the ones that met the gate
write_guides $::env(RESULTS)/8_global_route.guide
save_design
