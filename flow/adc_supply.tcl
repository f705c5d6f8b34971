# ----------------------------------------------------------------------------
# adc_supply.tcl : AVDD and AVSS from their analog pads to the ADC
# ----------------------------------------------------------------------------

# Sourced on a placed chip database, ahead of routing.  Each analog supply
# pad gets a dedicated special wire to the nearest ADC pin of its net: up
# from the pad on Metal2, across on Metal3 below the keep-out and straight
# up on Metal2 through the keep-out's slot to the pin.  On a routed database
# the routes are held clear of special wires and blockages only, not of
# signal wires.

set adc_supply_block [ord::get_db_block]
set adc_supply_tech  [[ord::get_db] getTech]
set adc_supply_unit  [$adc_supply_block getDbUnitsPerMicron]

# ============================================================================
# Current limits
# ============================================================================

# The ADC draws 12 mA on AVDD and AVSS.  Either pad of a net may carry all of
# it, so every route is sized for the whole current by the technology LEF's
# DC current densities (mA per um of width on metal, mA per cut on vias).
# The wires are 10 um wide: over the plan's 7 um floor, and inside the ADC's
# 12 um pins and the keep-out's slots at them.
set adc_current    12.0
set supply_width   10.0
set width_floor     7.0
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

proc dc_current_density {lef layer} {
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $layer && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
      return $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $current} {
      set current ""
    }
  }
  error "adc supply: no DCCURRENTDENSITY for $layer in $lef"
}

# What 12 mA needs on each layer that such a route may use
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set least_width($layer) [expr {$adc_current / [dc_current_density $tech_lef $layer]}]
  puts [format "adc supply: %-9s at least %5.2f um for %.0f mA (technology LEF)" $layer $least_width($layer) $adc_current]
}
foreach layer {Via1 Via2 Via3 Via4 TopVia1} {
  set least_cuts($layer) [expr {int(ceil($adc_current / [dc_current_density $tech_lef $layer] - 1e-9))}]
  puts [format "adc supply: %-9s at least %5d cuts for %.0f mA (technology LEF)" $layer $least_cuts($layer) $adc_current]
}

set needed_width [expr {max($width_floor, $least_width(Metal2), $least_width(Metal3))}]
set needed_cuts  $least_cuts(Via2)
if {$supply_width < $needed_width} {
  error "adc supply: $supply_width um wires are below the $needed_width um that $adc_current mA needs"
}

# ============================================================================
# Via array
# ============================================================================

# Square Metal2 to Metal3 array on the wire's full width, laid out by the
# technology's via2Array rule
proc supply_via {block tech width} {
  set rule [$tech findViaGenerateRule via2Array]
  if {$rule eq "NULL"} {
    error "adc supply: the technology has no via2Array rule"
  }
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_layer $layer
      set cut [$layer_rule getRect]
      set cut_size [expr {[$cut xMax] - [$cut xMin]}]
      lassign [$layer_rule getSpacing] pitch
    } else {
      lassign [$layer_rule getEnclosure] overhang
      set metal([$layer getName]) $layer
    }
  }
  set span [expr {round($width * [$block getDbUnitsPerMicron])}]
  set count [expr {($span - 2 * $overhang - $cut_size) / $pitch + 1}]
  set array [expr {$count * $cut_size + ($count - 1) * ($pitch - $cut_size)}]
  set enclosure [expr {($span - $array) / 2}]

  set name "adc_supply_via2_${count}x${count}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return [list $via [expr {$count * $count}]]
  }
  set via [odb::dbVia_create $block $name]
  set params [$via getViaParams]
  $params setBottomLayer $metal(Metal2)
  $params setCutLayer $cut_layer
  $params setTopLayer $metal(Metal3)
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$pitch - $cut_size}]
  $params setYCutSpacing [expr {$pitch - $cut_size}]
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutRows $count
  $params setNumCutCols $count
  $via setViaParams $params
  $via setViaGenerateRule $rule
  return [list $via [expr {$count * $count}]]
}

lassign [supply_via $adc_supply_block $adc_supply_tech $supply_width] via2_array via2_cuts
if {$via2_cuts < $needed_cuts} {
  error "adc supply: $via2_cuts cuts a via are below the $needed_cuts that $adc_current mA needs"
}

# ============================================================================
# Pins
# ============================================================================

# The pads' and the ADC's pins on each net, found on the net itself.  The
# supply enters at the analog pad's pin pad, not padres, which passes the
# pad's series resistor of about 590 ohm.  Of that pin, the Metal2 port
# nearest the ADC is used; its other port faces the bond pad.
proc metal2_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "Metal2"} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc box_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {hypot($dx, $dy)}]
}

proc supply_pairs {net} {
  set pads {}
  set adc_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_IOPadAnalog" && [[$iterm getMTerm] getName] eq "pad"} {
      lappend pads $iterm
    } elseif {[$master isBlock]} {
      # A leg ends at the macro's edge: the pins lie on its bottom edge, and
      # a wire inside the macro's outline blocks its layers there
      set edge [[$inst getBBox] yMin]
      foreach box [metal2_boxes $iterm] {
        if {[lindex $box 1] != $edge} {
          error "adc supply: [$inst getName]/[[$iterm getMTerm] getName] at $box is not on the macro's bottom edge"
        }
        lappend adc_pins $box
      }
    } elseif {[$master getName] ne "bondpad_70x70"} {
      error "adc supply: [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither an analog pad's pad pin nor the ADC"
    }
  }
  if {[llength $pads] == 0 || [llength $adc_pins] == 0} {
    error "adc supply: [$net getName] has [llength $pads] pads and [llength $adc_pins] ADC pins"
  }

  set pairs {}
  foreach pad $pads {
    set best {}
    foreach pad_box [metal2_boxes $pad] {
      foreach pin $adc_pins {
        set distance [box_distance $pad_box $pin]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $pad_box $pin]
        }
      }
    }
    lappend pairs [list [$net getName] [[$pad getInst] getName] {*}[lrange $best 1 2]]
  }
  set taken {}
  foreach pair $pairs {
    if {[lindex $pair 3] in $taken} {
      error "adc supply: two [$net getName] pads lead to one ADC pin"
    }
    lappend taken [lindex $pair 3]
  }
  return $pairs
}

set supply_nets {}
set pairs {}
foreach name {AVDD AVSS} {
  set net [$adc_supply_block findNet $name]
  if {$net eq "NULL"} {
    error "adc supply: no net $name"
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    error "adc supply: $name is a [$net getSigType] net"
  }
  lappend supply_nets $net
  lappend pairs {*}[supply_pairs $net]
}

# ============================================================================
# Routes
# ============================================================================

# Crossings on Metal3 run between the pads' top edge and the keep-out, one
# level a route.  Routes whose crossings overlap take different levels.
set half [expr {round($supply_width * $adc_supply_unit / 2)}]
set level_pitch [expr {round(($supply_width + 5.0) * $adc_supply_unit)}]
set pad_top 0
foreach pair $pairs {
  set pad_top [expr {max($pad_top, [lindex $pair 2 3])}]
}
set first_level [expr {$pad_top + round(5.0 * $adc_supply_unit) + $half}]

# Centre of a pin, on the manufacturing grid
set grid [expr {max(1, [$adc_supply_tech getManufacturingGrid])}]
proc center_x {box} {
  global grid
  return [expr {round(([lindex $box 0] + [lindex $box 2]) / 2.0 / $grid) * $grid}]
}

set routes {}
foreach pair [lsort -command {apply {{a b} {expr {[center_x [lindex $a 2]] - [center_x [lindex $b 2]]}}}} $pairs] {
  lassign $pair name pad pad_box pin_box
  set pad_x [center_x $pad_box]
  set pin_x [center_x $pin_box]
  set left  [expr {min($pad_x, $pin_x) - $half}]
  set right [expr {max($pad_x, $pin_x) + $half}]
  set level 0
  foreach route $routes {
    lassign $route - - - - other_left other_right other_level
    if {$left < $other_right && $other_left < $right && $level <= $other_level} {
      set level [expr {$other_level + 1}]
    }
  }
  lappend routes [list $name $pad $pad_box $pin_box $left $right $level]
}

# Every Metal2 leg and Metal3 crossing lies clear of fixed shapes of other
# nets and of routing blockages, and below the ADC's pins
proc clear_of_others {block net layer box} {
  lassign $box x1 y1 x2 y2
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
          error "adc supply: [$net getName] on $layer at $box meets [$other getName]"
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq $layer &&
        [$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
      error "adc supply: [$net getName] on $layer at $box meets a routing blockage"
    }
  }
}

set metal2 [$adc_supply_tech findLayer Metal2]
set metal3 [$adc_supply_tech findLayer Metal3]
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

puts [format "%-5s %-16s %9s %9s %6s %9s %6s" net pad "pad x" "pin x" level "width um" cuts]
foreach route $routes {
  lassign $route name pad pad_box pin_box left right level
  set net [$adc_supply_block findNet $name]
  set pad_x [center_x $pad_box]
  set pin_x [center_x $pin_box]
  set turn_y [expr {$first_level + $level * $level_pitch}]
  if {$turn_y + $half > [lindex $pin_box 1] - round(30.0 * $adc_supply_unit)} {
    error "adc supply: the $name crossing at level $level reaches the keep-out"
  }

  set pad_leg  [list [expr {$pad_x - $half}] [lindex $pad_box 1] [expr {$pad_x + $half}] [expr {$turn_y + $half}]]
  set crossing [list $left [expr {$turn_y - $half}] $right [expr {$turn_y + $half}]]
  set pin_leg  [list [expr {$pin_x - $half}] [expr {$turn_y - $half}] [expr {$pin_x + $half}] [lindex $pin_box 1]]
  clear_of_others $adc_supply_block $net Metal2 $pad_leg
  clear_of_others $adc_supply_block $net Metal3 $crossing
  clear_of_others $adc_supply_block $net Metal2 $pin_leg

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal2 {*}$pad_leg STRIPE
  odb::dbSBox_create $swire $metal3 {*}$crossing STRIPE
  odb::dbSBox_create $swire $metal2 {*}$pin_leg STRIPE
  odb::dbSBox_create $swire $via2_array $pad_x $turn_y STRIPE
  odb::dbSBox_create $swire $via2_array $pin_x $turn_y STRIPE

  puts [format "%-5s %-16s %9.2f %9.2f %6d %9.2f %6d" $name $pad \
    [expr {double($pad_x) / $adc_supply_unit}] [expr {double($pin_x) / $adc_supply_unit}] $level $supply_width $via2_cuts]
}
puts [format "adc supply: %.2f um wires and %d-cut Via2 arrays drawn, for at least %.2f um and %d cuts" \
  $supply_width $via2_cuts $needed_width $needed_cuts]
