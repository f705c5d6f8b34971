# ----------------------------------------------------------------------------
# tukuche_floorplan.tcl : die, pad ring, macros and keep-outs of the chip
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_common.tcl
load_design

set block [ord::get_db_block]

# ============================================================================
# Die and core
# ============================================================================

# Outline numbers, or a trial outline's own file (OUTLINE)
if {[info exists ::env(OUTLINE)]} {
  set outline_file $::env(OUTLINE)
} else {
  set outline_file [file dirname [info script]]/outline.tcl
}
source $outline_file
puts "floorplan: outline numbers from $outline_file"

# Core corners on the site and row grid, as close to the die edge as the
# south and west margins allow
set site_width 0.48
set row_height 3.78
set pad_ring_offset [expr {$seal_offset + $bond_pad}]
set pad_edge        [expr {$pad_ring_offset + $pad_height}]
foreach side {north east south west} {
  set margin($side) [expr {$pad_edge + [set band_$side]}]
}
set core_left   [expr {ceil($margin(west) / $site_width - 1e-6) * $site_width}]
set core_bottom [expr {ceil($margin(south) / $row_height - 1e-6) * $row_height}]
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

# The die is the core and its margins, rounded up to 1 um
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: the core size $size um is off the $step um grid"
  }
}
set least_side [expr {ceil(max($core_right + $margin(east), $core_top + $margin(north)) - 1e-6)}]
if {abs($die_side - $least_side) > 1e-6} {
  error [format "floorplan: the die side is %.2f um, but the core and its margins give %.0f um" $die_side $least_side]
}

# The ring must fit its band on every side, clear of the pad cells
set ring_reach [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing + $ring_clearance}]
foreach side {north east south west} {
  if {$ring_reach > [set band_$side] + 1e-6} {
    error [format "floorplan: the core ring needs %.2f um, over the %s band of %.2f um" $ring_reach $side [set band_$side]]
  }
}

# The netlist must still fit the outline at the planned flat utilization,
# with the growth from scan to routing that the routed runs measured.
set own_cells  [cell_area_after_scan]
set own_macros [macro_area]
lassign [partition_areas] partition_cells partition_macros
set flat_area [expr {$own_cells * (1 + $own_growth) + $partition_cells * (1 + $partition_growth) + $own_macros + $partition_macros}]
set needed_side [expr {round(ceil(sqrt($flat_area / $flat_utilization)) + \
  max($margin(west) + $margin(east), $margin(south) + $margin(north)))}]
if {$needed_side > $die_side} {
  error [format "floorplan: the netlist needs a die side of %d um at %.0f%%, over the outline's %.0f um" \
    $needed_side [expr {100 * $flat_utilization}] $die_side]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_cell_tracks

# ============================================================================
# Pad ring
# ============================================================================

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_ring_offset

# Pad order of the previous part: north and south listed west to east, east
# and west listed north to south
set pad_order {
  north {core_clk VSS VDD rst_n ring_clk ring_in ring_out IOVSS IOVDD scan_en scan_in[0] scan_in[1] VSS VDD IOVSS IOVDD}
  east  {VSS VDD out_data[7] out_data[6] out_data[5] out_data[4] IOVSS IOVDD out_clk out_data[3] out_data[2] out_data[1] out_data[0] out_valid out_last irq}
  south {VDD VSS test_mode adc_clk AVDD AVSS adc_vin_ip adc_vin_in adc_vref_p adc_vref_n adc_vin_qp adc_vin_qn AVSS AVDD VSS VDD}
  west  {VSS VDD scan_in[2] scan_in[3] IOVSS IOVDD scan_out[0] scan_out[1] VSS VDD scan_out[2] scan_out[3] IOVSS IOVDD VSS VDD}
}
array set supply_master {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
  AVDD  sg13g2_IOPadAnalog
  AVSS  sg13g2_IOPadAnalog
}

# Pad of a signal: the pad cell on the port's net
proc signal_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "floorplan: port $port has no pad"
}

# Pad of a supply: an unused pad cell of its kind with no signal on it,
# preferably the one whose name gives this site (u_pad_s05_avdd)
proc supply_pad {master tag} {
  global used
  set free {}
  foreach inst [find_instances $master] {
    if {[info exists used([$inst getName])]} {
      continue
    }
    set wired 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set wired 1
      }
    }
    if {!$wired} {
      lappend free $inst
    }
  }
  foreach inst $free {
    if {[string match "*_${tag}_*" [$inst getName]]} {
      return $inst
    }
  }
  if {[llength $free] == 0} {
    error "floorplan: no free $master for pad site $tag"
  }
  return [lindex $free 0]
}

# Sixteen sites a side, evenly spread between the corner cells, on a 1 um grid
set row_start $pad_edge
set row_length [expr {$die_side - 2 * $row_start}]
if {abs(16 * $pad_pitch - $row_length) > 0.01} {
  error [format "floorplan: 16 pads at a pitch of %.2f um do not fill the %.2f um between the corner cells" $pad_pitch $row_length]
}
set pads {}
set analog_supply(AVDD) {}
set analog_supply(AVSS) {}
foreach {side names} $pad_order {
  set letter [string index $side 0]
  set row IO_[string toupper $side]
  for {set index 0} {$index < 16} {incr index} {
    set name [lindex $names $index]
    set tag [format "%s%02d" $letter [expr {$index + 1}]]
    if {[info exists supply_master($name)]} {
      set pad [supply_pad $supply_master($name) $tag]
    } else {
      set pad [signal_pad $name]
    }
    set used([$pad getName]) 1
    lappend pads $pad
    if {$name in {AVDD AVSS}} {
      lappend analog_supply($name) [$pad getName]
    }

    set offset [expr {round($row_start + ($index + 0.5) * $pad_pitch - 40.0)}]
    if {$side in {east west}} {
      set offset [expr {$die_side - $offset - 80}]
    }
    place_pad -row $row -location $offset [$pad getName]
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![info exists used([$inst getName])]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pads without a site: $unplaced"
}

# ============================================================================
# Supplies
# ============================================================================

# The pad ring's rails carry the core and pad supplies; AVDD and AVSS run
# from their own analog pads to the ADC alone.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net AVDD -inst_pattern "^([join $analog_supply(AVDD) |])$" -pin_pattern {^pad$} -power
add_global_connection -net AVSS -inst_pattern "^([join $analog_supply(AVSS) |])$" -pin_pattern {^pad$} -ground
add_global_connection -net AVDD -inst_pattern {^u_adc$} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {^u_adc$} -pin_pattern {^AVSS$} -ground
global_connect

# ============================================================================
# Corners, fill and bond pads
# ============================================================================

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside every pad cell, then the ports on their pad pins
set names {}
foreach pad $pads {
  lappend names [$pad getName]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $names
set terminals {}
foreach pad $pads {
  set iterm [$pad findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
    lappend terminals $iterm
  }
}
place_io_terminals $terminals
remove_io_rows
global_connect

# Each signal port keeps one pin, on TopMetal1 over its bond pad.  The bond
# pad and the pad cell's edge each gave it one on TopMetal2, above the
# signal layers, and the router's checker takes one pin a port.
set port_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $port_layer} {
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {[llength $boxes] != 1} {
    error "floorplan: port [$bterm getName] has [llength $boxes] bond pad shapes on TopMetal1"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}[lindex $boxes 0]
  $bpin setPlacementStatus FIRM
}

# ============================================================================
# ADC and its keep-out
# ============================================================================

# Centred on the south edge in orientation N, digital pins north.  Its
# lower edge sits on the first row boundary 30 um or more above the core
# edge, so the keep-out lies inside the core and the core ring passes
# outside it in a south band as wide as the others.
set keepout 30.0
set adc [find_instances adc_dual10]
if {[llength $adc] != 1} {
  error "floorplan: expected one ADC, found [llength $adc]"
}
set adc_width  [micron [[[lindex $adc 0] getMaster] getWidth]]
set adc_height [micron [[[lindex $adc 0] getMaster] getHeight]]
set adc_x [expr {round(($core_left + $core_right - $adc_width) / 2.0 / $site_width) * $site_width}]
set adc_y [expr {ceil(($core_bottom + $keepout) / $row_height) * $row_height}]
place_macro -macro_name [[lindex $adc 0] getName] -location [list $adc_x $adc_y] -orientation R0 -exact
[lindex $adc 0] setPlacementStatus FIRM

set adc_box [list $adc_x $adc_y [expr {$adc_x + $adc_width}] [expr {$adc_y + $adc_height}]]
set keepout_box [list [expr {$adc_x - $keepout}] [expr {$adc_y - $keepout}] \
                      [expr {$adc_x + $adc_width + $keepout}] [expr {$adc_y + $adc_height + $keepout}]]

# The placement blockage reaches 1 um past the keep-out, since a cell's wells
# stand up to 0.4 um outside its outline
set well_margin 1.0
create_blockage -region [list [expr {[lindex $keepout_box 0] - $well_margin}] [expr {[lindex $keepout_box 1] - $well_margin}] \
                              [expr {[lindex $keepout_box 2] + $well_margin}] [expr {[lindex $keepout_box 3] + $well_margin}]]

# Routing blockage on every layer around the ADC, with one slot a pin on the
# pin's own layer, so its nets alone reach it and cross straight.  A slot
# leaves three Metal2 tracks each side of its pin: with less, the global
# router's Metal2 reserve counted two neighbouring data pins' slots as one
# track and reported them as overflow.
proc keepout_obstructions {adc adc_box keepout_box} {
  set block [ord::get_db_block]
  lassign $adc_box ax1 ay1 ax2 ay2
  lassign $keepout_box kx1 ky1 kx2 ky2
  set clearance 1.44

  # Slots by layer: {x1 x2 side}
  array set slots {}
  lassign [$adc getLocation] origin_x origin_y
  foreach iterm [$adc getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set x1 [expr {[micron [expr {[$box xMin] + $origin_x}]] - $clearance}]
        set x2 [expr {[micron [expr {[$box xMax] + $origin_x}]] + $clearance}]
        set y1 [micron [expr {[$box yMin] + $origin_y}]]
        set y2 [micron [expr {[$box yMax] + $origin_y}]]
        if {abs($y2 - $ay2) < 1.0} {
          lappend slots($layer) [list $x1 $x2 north]
        } elseif {abs($y1 - $ay1) < 1.0} {
          lappend slots($layer) [list $x1 $x2 south]
        } else {
          error "floorplan: ADC pin [[$iterm getMTerm] getName] is on neither the north nor the south edge"
        }
      }
    }
  }

  set count 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set bands [list \
      [list north $kx1 $ay2 $kx2 $ky2] \
      [list south $kx1 $ky1 $kx2 $ay1] \
      [list west  $kx1 $ay1 $ax1 $ay2] \
      [list east  $ax2 $ay1 $kx2 $ay2]]
    foreach band $bands {
      lassign $band side x1 y1 x2 y2
      set cuts {}
      if {[info exists slots($name)]} {
        foreach slot [lsort -real -index 0 $slots($name)] {
          if {[lindex $slot 2] eq $side && [lindex $slot 0] < $x2 && [lindex $slot 1] > $x1} {
            lappend cuts $slot
          }
        }
      }
      set left $x1
      foreach cut $cuts {
        lassign $cut cut_left cut_right
        if {$cut_left > $left} {
          odb::dbObstruction_create $block $layer [dbu $left] [dbu $y1] [dbu $cut_left] [dbu $y2]
          incr count
        }
        set left [expr {max($left, $cut_right)}]
      }
      if {$x2 > $left} {
        odb::dbObstruction_create $block $layer [dbu $left] [dbu $y1] [dbu $x2] [dbu $y2]
        incr count
      }
    }
  }
  return $count
}

set obstructions [keepout_obstructions [lindex $adc 0] $adc_box $keepout_box]

# ============================================================================
# Vertical budget
# ============================================================================

# South to north: the ADC with its keep-out, the capture band, the
# partition, a gap and the history block (two SRAM rows about their shared
# channel).  No wire may cross the ADC, so the capture band is also the only
# way between the two halves of the south band: it holds the capture logic
# and the nets that pass from one side of the ADC to the other, and gets all
# the height that the others leave.  The history channel holds the SRAMs'
# interface flops and their selection logic, and carries every SRAM pin's
# net.
set clock_channel   60.0
set least_capture   90.0
set history_channel 90.72
set north_gap       20.0

set partition [$block findInst u_search]
if {$partition eq "NULL"} {
  error "floorplan: no u_search"
}
set srams [find_instances RM_IHPSG13_1P_512x32*]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 history SRAMs, found [llength $srams]"
}
set partition_height [micron [[$partition getMaster] getHeight]]
set sram_width  [micron [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [micron [[[lindex $srams 0] getMaster] getHeight]]
set adc_band [expr {[lindex $keepout_box 3] - $core_bottom}]
set history_block [expr {2 * $sram_height + $history_channel}]
set capture_band [expr {floor((($core_top - $core_bottom) - $adc_band - $partition_height - $north_gap - $history_block) \
                              / $row_height) * $row_height}]
puts [format "floorplan: vertical budget %.1f (ADC and keep-out) + %.1f (capture) + %.1f (partition) + %.1f (gap) + %.1f (history) of %.1f um" \
  $adc_band $capture_band $partition_height $north_gap $history_block [expr {$core_top - $core_bottom}]]

# ============================================================================
# Search partition
# ============================================================================

# A 60 um channel along the west edge stays free for the core_clk trunk.
# The partition sits east of it, above the capture band.
create_blockage -region [list $core_left $core_bottom [expr {$core_left + $clock_channel}] $core_top]

set search_x [expr {ceil(($core_left + $clock_channel) / $site_width) * $site_width}]
set search_y [expr {floor(([lindex $keepout_box 3] + $capture_band) / $row_height) * $row_height}]
if {$search_y - [lindex $keepout_box 3] < $least_capture} {
  error "floorplan: the vertical budget leaves [format %.1f [expr {$search_y - [lindex $keepout_box 3]}]] um to the capture band, under $least_capture um"
}
place_macro -macro_name u_search -location [list $search_x $search_y] -orientation R0 -exact
$partition setPlacementStatus FIRM
set search_top [expr {$search_y + $partition_height}]
if {$search_x + [micron [[$partition getMaster] getWidth]] > $core_right} {
  error "floorplan: the search partition does not fit east of the clock channel"
}

# ============================================================================
# Cell groups
# ============================================================================

# Synthesis names only the registers after their modules, so every other
# cell takes the module that most of its neighbours on small nets belong to,
# one ring of neighbours a round.  The channelizer's stages count as modules
# of their own (u_channelizer.u_filter), its sequencer as u_channelizer.
proc cell_modules {} {
  set block [ord::get_db_block]
  array set module {}
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {[regexp {^(u_channelizer\.u_[A-Za-z0-9_]+)\.} [$inst getName] -> name] ||
        [regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> name]} {
      set module($inst) $name
    } else {
      lappend open $inst
    }
  }

  array set neighbours {}
  foreach inst $open {
    set neighbours($inst) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours($inst) [$other getInst]
        }
      }
    }
  }

  for {set round 0} {$round < 12 && [llength $open] > 0} {incr round} {
    set found {}
    set still {}
    foreach inst $open {
      array unset votes
      array set votes {}
      foreach other $neighbours($inst) {
        if {[info exists module($other)]} {
          incr votes($module($other))
        }
      }
      set best ""
      set most 0
      foreach {name count} [array get votes] {
        if {$count > $most || ($count == $most && [string compare $name $best] < 0)} {
          set best $name
          set most $count
        }
      }
      if {$best eq ""} {
        lappend still $inst
      } else {
        lappend found $inst $best
      }
    }
    if {[llength $found] == 0} {
      break
    }
    array set module $found
    set open $still
  }
  return [array get module]
}

# Standard cell area of some instances once their flops have scan twins
proc area_after_scan {insts} {
  global scan_twin
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
      set master [$db findMaster $scan_twin([$master getName])]
    }
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $area
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# A fence that only its group's cells may enter, checked for room.  Fences
# steer global placement; the placement stage takes them off before repair.
proc fence {name boxes insts density} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    $group addInst $inst
  }
  set area [area_after_scan $insts]
  puts [format "floorplan: fence %s, %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name [llength $insts] $area $room [expr {100.0 * $area / $room}]]
  if {$area > $density * $room} {
    error [format "floorplan: the %s fence is %.0f%% full, over %.0f%%" $name [expr {100.0 * $area / $room}] [expr {100.0 * $density}]]
  }
  return $area
}

array set module [cell_modules]

# ============================================================================
# Capture
# ============================================================================

# Capture and its FIFO, logic included, sit just north of the keep-out,
# centred on the ADC's data pins, and other units stay out, so that the nets
# across the band pass over capture logic alone.  The FIFO's write bus
# and read multiplexers need routes both ways, more than a flat strip of the
# band's height gives them, so the fence also takes a square pocket on each
# side of the keep-out's north end.  The pocket's side p follows from the
# fence's area A at the capture density: (w + 2p) h + 2p^2 = A, with w the
# keep-out's width and h the band's height.
set capture_density 0.35
set capture_cells {}
foreach {inst name} [array get module] {
  if {$name eq "u_capture"} {
    lappend capture_cells $inst
  }
}
if {[llength $capture_cells] == 0} {
  error "floorplan: no cells of u_capture"
}
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
set capture_height [expr {$search_y - $keepout_y2}]
set capture_room   [expr {[area_after_scan $capture_cells] / $capture_density}]
set keepout_width  [expr {$keepout_x2 - $keepout_x1}]
set pocket [expr {max(0.0, (-2.0 * $capture_height + sqrt(4.0 * $capture_height ** 2 \
  - 8.0 * ($keepout_width * $capture_height - $capture_room))) / 4.0)}]
set pocket [expr {ceil($pocket / $row_height) * $row_height}]
set capture_boxes [list \
  [list [expr {$keepout_x1 - $pocket}] $keepout_y2 [expr {$keepout_x2 + $pocket}] $search_y] \
  [list [expr {$keepout_x1 - $pocket}] [expr {$keepout_y2 - $pocket}] $keepout_x1 $keepout_y2] \
  [list $keepout_x2 [expr {$keepout_y2 - $pocket}] [expr {$keepout_x2 + $pocket}] $keepout_y2]]
set capture_box [lindex $capture_boxes 0]
set capture_area [fence capture $capture_boxes $capture_cells [expr {$capture_density + 0.05}]]

# ============================================================================
# Channelizer
# ============================================================================

# The channelizer's stages pass narrow streams: one word a clock from the
# filter to the transform and from the transform to the resampler.  The
# filter, with the sequencer that pops the FIFO, takes the band west of the
# ADC and the transform and the resampler the band east of it, so that only
# those streams and the resampler's samples cross the capture band.  Left
# free, placement split the filter across the ADC in some runs, and 82 of
# its nets then crossed under the ADC through the ring band.
set west_cells {}
set east_cells {}
foreach {inst name} [array get module] {
  if {$name in {u_channelizer u_channelizer.u_filter}} {
    lappend west_cells $inst
  } elseif {$name in {u_channelizer.u_dft u_channelizer.u_resampler}} {
    lappend east_cells $inst
  }
}
set band_left [expr {$core_left + $clock_channel}]
set filter_area [fence filter [list \
  [list $band_left $core_bottom [expr {$keepout_x1 - $pocket}] $search_y] \
  [list [expr {$keepout_x1 - $pocket}] $core_bottom $keepout_x1 [expr {$keepout_y2 - $pocket}]]] $west_cells 0.6]
set transform_area [fence transform [list \
  [list [expr {$keepout_x2 + $pocket}] $core_bottom $core_right $search_y] \
  [list $keepout_x2 $core_bottom [expr {$keepout_x2 + $pocket}] [expr {$keepout_y2 - $pocket}]]] $east_cells 0.6]

# ============================================================================
# History SRAMs
# ============================================================================

# Two rows of two in the north-east, in name order.  The upper pair faces
# south, the lower pair is mirrored to face north, so both face the shared
# channel.
set sram_gap    40.32
set east_margin 40.32
set east_x [expr {floor(($core_right - $east_margin - $sram_width) / $site_width) * $site_width}]
set west_x [expr {floor(($east_x - $sram_gap - $sram_width) / $site_width) * $site_width}]
set upper_y [expr {$core_top - $sram_height}]
set lower_y [expr {$upper_y - $history_channel - $sram_height}]
set north_margin [expr {$lower_y - $search_top}]
if {$north_margin < $north_gap} {
  error "floorplan: the history SRAMs are [format %.1f $north_margin] um above the search partition"
}

foreach sram $srams x [list $west_x $east_x $west_x $east_x] y [list $upper_y $upper_y $lower_y $lower_y] \
        orientation {R0 R0 MX MX} {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}

# Neighbouring SRAMs keep at least 40 um apart
foreach sram $srams {
  foreach other $srams {
    if {$sram eq $other} {
      continue
    }
    set a [$sram getBBox]
    set b [$other getBBox]
    set gap [micron [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {$gap < 40.0} {
      error "floorplan: [$sram getName] and [$other getName] are [format %.2f $gap] um apart"
    }
  }
}

# The SRAMs' interface: the cells that drive their inputs back to the first
# flops, the flops that take their read data and the selection logic behind
# those up to the next flops.  Registers of other modules, such as the
# despreader's address, bound the cones and stay out.
proc interface_cells {srams} {
  array set found {}
  set nets {}
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend nets [list $net [expr {[$iterm isInputSignal] ? "back" : "forward"}] 0]
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net way depth
      if {$depth > 4} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [string match sg13g2_tie* [$master getName]] ||
            [info exists found($inst)]} {
          continue
        }
        if {$way eq "back" && ![$iterm isOutputSignal]} {
          continue
        }
        if {$way ne "back" && ![$iterm isInputSignal]} {
          continue
        }
        set own [expr {![regexp {^u_[A-Za-z0-9_]+\.} [$inst getName]] || [string match u_history_port.* [$inst getName]]}]
        if {[is_flop $inst]} {
          if {!$own || $way eq "after"} {
            continue
          }
          set found($inst) 1
          if {$way eq "forward"} {
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend next [list [$pin getNet] after [expr {$depth + 1}]]
              }
            }
          }
          continue
        }
        set found($inst) 1
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {$way eq "back" && [$pin isInputSignal]} {
            lappend next [list $pin_net back [expr {$depth + 1}]]
          } elseif {$way ne "back" && [$pin isOutputSignal]} {
            lappend next [list $pin_net $way [expr {$depth + 1}]]
          }
        }
      }
    }
    set nets $next
  }
  return [array names found]
}
set interface_cells [interface_cells $srams]

# The rest of the history port joins them: sample pairing and the write
# decode, which would otherwise stand outside the fence and reach into the
# channel with every write bit.  Only the two relay registers on the sample
# stream stay free, since they bridge the way around the partition.
foreach {inst name} [array get module] {
  if {$name eq "u_history_port" && ![string match u_history_port.sample_* [$inst getName]] &&
      [lsearch -exact $interface_cells $inst] < 0} {
    lappend interface_cells $inst
  }
}
set interface_flops 0
foreach inst $interface_cells {
  incr interface_flops [is_flop $inst]
}
if {$interface_flops == 0} {
  error "floorplan: no flops at the history SRAMs' pins"
}

# The fence is the shared channel between the SRAM rows, carried 20 um past
# the block on both sides and 60 um further west, where the channel opens
# towards the despreader
set channel_bottom [expr {$lower_y + $sram_height}]
set history_box [list [expr {$west_x - 80.0}] $channel_bottom [expr {min($core_right, $east_x + $sram_width + 20.0)}] $upper_y]
set history_area [fence history [list $history_box] $interface_cells 0.6]

# ============================================================================
# North band
# ============================================================================

# The despreader, the record FIFO, the register file and the ring port fill
# the north band west of the history block.  Their fence keeps the
# despreader's read path there too, which placement otherwise carried round
# the block into the east column, with its routes through the margin east of
# the SRAMs.
set north_box [list [expr {$core_left + $clock_channel}] $search_top [expr {$west_x - 80.0}] $core_top]
set north_cells {}
foreach {inst name} [array get module] {
  if {$name in {u_despreader u_record_fifo u_register_file u_ring_port}} {
    lappend north_cells $inst
  }
}
set north_area [fence north [list $north_box] $north_cells 0.6]

# The gap between the SRAM columns, the margin east of them and the strip
# below the block carry the routes into the channel and hold no cells.
# Placement pulled the despreader's read registers, tie cells and repair
# buffers into them, whose routes then overflowed the gaps' mouths.
set gap_x1 [expr {$west_x + $sram_width}]
set margin_x1 [expr {$east_x + $sram_width}]
foreach {y1 y2} [list $lower_y $channel_bottom $upper_y $core_top] {
  create_blockage -region [list $gap_x1 $y1 $east_x $y2]
  create_blockage -region [list $margin_x1 $y1 $core_right $y2]
}
create_blockage -region [list $west_x $search_top $core_right $lower_y]

# Rows end a little short of every macro, for access to its pins
cut_rows -halo_width_x 2.4 -halo_width_y 3.78

# ============================================================================
# Ring band
# ============================================================================

# The core and its ring band lie inside the pad cells, and every bond pad
# lies outside its pad cell within the seal-ring offset
set band_left   [dbu [expr {$core_left - $band_west}]]
set band_bottom [dbu [expr {$core_bottom - $band_south}]]
set band_right  [dbu [expr {$core_right + $band_east}]]
set band_top    [dbu [expr {$core_top + $band_north}]]
set seal [dbu $seal_offset]
set die  [dbu $die_side]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isPad] || [$master getName] eq "bondpad_70x70"} {
    if {[$box xMax] > $band_left && [$box xMin] < $band_right &&
        [$box yMax] > $band_bottom && [$box yMin] < $band_top} {
      error "floorplan: [$inst getName] reaches into the core ring band"
    }
    if {[$box xMin] < $seal || [$box yMin] < $seal || [$box xMax] > $die - $seal || [$box yMax] > $die - $seal} {
      error "floorplan: [$inst getName] reaches into the seal-ring offset"
    }
  }
}

# ============================================================================
# Results
# ============================================================================

set stream [open $::env(REPORTS)/2_floorplan_plan.rpt w]
puts $stream [format "%-32s %10.1f" "cell area, own after scan (um2)" $own_cells]
puts $stream [format "%-32s %10.1f" "cell area, partition placed (um2)" $partition_cells]
puts $stream [format "%-32s %10.1f" "macro area, both levels (um2)" [expr {$own_macros + $partition_macros}]]
puts $stream [format "%-32s %10.1f" "flat utilization after scan (%)" \
  [expr {100.0 * ($own_cells + $partition_cells + $own_macros + $partition_macros) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]
puts $stream [format "%-32s %s" "outline numbers" $outline_file]
puts $stream [format "%-32s %10.2f" "die side (um)" $die_side]
puts $stream [format "%-32s %10d" [format "die side needed at %.0f%% (um)" [expr {100 * $flat_utilization}]] $needed_side]
puts $stream [format "%-32s %10.2f x %.2f" "core (um)" $core_width $core_height]
puts $stream [format "%-32s %10.2f %.2f" "core, lower left (um)" $core_left $core_bottom]
puts $stream [format "%-32s %10.2f %.2f %.2f %.2f" "margins, N E S W (um)" \
  [expr {$die_side - $core_top}] [expr {$die_side - $core_right}] $core_bottom $core_left]
puts $stream [format "%-32s %10.2f" "pad pitch (um)" $pad_pitch]
puts $stream [format "%-32s %10.2f %.2f" "ADC (um)" $adc_x $adc_y]
puts $stream [format "%-32s %10d" "keep-out obstructions" $obstructions]
puts $stream [format "%-32s %10d" "history fence flops" $interface_flops]
puts $stream [format "%-32s %10d" "history fence cells" [llength $interface_cells]]
puts $stream [format "%-32s %10.1f" "history fence cells (um2)" $history_area]
puts $stream [format "%-32s %10.2f %.2f %.2f %.2f" "capture fence, band (um)" {*}$capture_box]
puts $stream [format "%-32s %10.2f" "capture fence, pocket side (um)" $pocket]
puts $stream [format "%-32s %10d" "capture fence cells" [llength $capture_cells]]
puts $stream [format "%-32s %10.1f" "capture fence cells (um2)" $capture_area]
puts $stream [format "%-32s %10.2f" "capture band (um)" [expr {$search_y - [lindex $keepout_box 3]}]]
puts $stream [format "%-32s %10d" "filter fence cells" [llength $west_cells]]
puts $stream [format "%-32s %10.1f" "filter fence cells (um2)" $filter_area]
puts $stream [format "%-32s %10d" "transform fence cells" [llength $east_cells]]
puts $stream [format "%-32s %10.1f" "transform fence cells (um2)" $transform_area]
puts $stream [format "%-32s %10d" "north fence cells" [llength $north_cells]]
puts $stream [format "%-32s %10.1f" "north fence cells (um2)" $north_area]
puts $stream [format "%-32s %10.2f" "history channel (um)" $history_channel]
puts $stream [format "%-32s %10.2f %.2f" "search partition (um)" $search_x $search_y]
puts $stream [format "%-32s %10.2f %.2f" "history SRAMs west, east x (um)" $west_x $east_x]
puts $stream [format "%-32s %10.2f %.2f" "history SRAMs lower, upper y (um)" $lower_y $upper_y]
puts $stream [format "%-32s %10.2f" "partition to history SRAMs (um)" $north_margin]
close $stream

report_cell_counts $::env(REPORTS)/2_floorplan_cells.rpt
save_design
