# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

# Sourced by global.tcl after the first global placement.

set block  [ord::get_db_block]
set chains 4

# Chains start and end on the west side.  The core is cut into one strip a
# chain, and each strip is walked east and back west in bands about 40 um
# high.
proc order_for_chains {insts chains} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set total  [llength $placed]
  set band   [dbu 40.0]
  set strips {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $placed $first $last]
    set low   [lindex $strip 0 2]
    set high  [lindex $strip end 2]
    set bands [expr {max(2, 2 * round(($high - $low) / (2.0 * $band)))}]
    set height [expr {max(1.0, ($high - $low + 1) / double($bands))}]
    set walk {}
    for {set index 0} {$index < $bands} {incr index} {
      set members {}
      foreach entry $strip {
        if {min($bands - 1, int(([lindex $entry 2] - $low) / $height)) == $index} {
          lappend members $entry
        }
      }
      if {$index % 2 == 0} {
        set members [lsort -integer -increasing -index 1 $members]
      } else {
        set members [lsort -integer -decreasing -index 1 $members]
      }
      foreach entry $members {
        lappend walk [lindex $entry 0]
      }
    }

    # No segment ends on a synchronizer flop
    set end [expr {[llength $walk] - 1}]
    while {$end >= 0 && [is_synchronizer [lindex $walk $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: chain $chain holds only synchronizer flops"
    }
    set tail [lindex $walk $end]
    set walk [lreplace $walk $end $end]
    lappend walk $tail
    lappend strips $walk
  }
  return $strips
}

# Lock-up latch behind a flop, open while that flop's clock is low, so the
# next flop sees the data half a period later.  One ends each segment, and
# one stands at every hop between clock roots inside a segment: a generated
# clock's flops (out_launch_clk's behind its divider and mux) are clocked
# about 1 ns after core_clk's in functional mode, which a direct hop from a
# core_clk flop would miss in hold.
proc add_lockup {name flop} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$name"]
  set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$name"]
  [$latch findITerm D] connect [driver_net [$flop findITerm Q]]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [driver_net [$tie findITerm L_HI]]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $tie setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setPlacementStatus PLACED
  return $latch
}

# Root of a flop's clock: the first driver up its clock pin's net that is
# neither a clock gate nor a buffer (a clock mux, a pad or a port).  Flops
# behind the clock gates of one root share it.
proc clock_root {flop {pin CLK}} {
  set net [[$flop findITerm $pin] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "scan stitch: [$flop getName] has an unconnected clock"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      error "scan stitch: the clock net [$net getName] of [$flop getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  error "scan stitch: the clock of [$flop getName] is more than 32 stages deep"
}

# Every synchronizer flop goes just ahead of the nearest other flop of its
# own clock root, so that no lock-up latch ever follows a synchronizer stage:
# a stage may feed only the next stage and the scan path (crossings).
proc synchronizers_before_own_root {segment} {
  set plain {}
  set stages {}
  foreach flop $segment {
    if {[is_synchronizer $flop]} {
      lappend stages $flop
    } else {
      lappend plain $flop
    }
  }
  set roots {}
  foreach flop $plain {
    lappend roots [clock_root $flop]
  }
  array set ahead {}
  foreach stage $stages {
    set root [clock_root $stage]
    lassign [$stage getLocation] x y
    set best -1
    set best_distance 0
    set index 0
    foreach flop $plain flop_root $roots {
      if {$flop_root eq $root} {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      error "scan stitch: synchronizer flop [$stage getName] has no other flop of its clock root in its segment"
    }
    lappend ahead($best) $stage
  }
  set ordered {}
  set index 0
  foreach flop $plain {
    if {[info exists ahead($index)]} {
      lappend ordered {*}$ahead($index)
    }
    lappend ordered $flop
    incr index
  }
  return $ordered
}

# A segment that passes into the partition ends on a flop of the
# partition's own clock root, so that its end latch and the partition's scan
# input share one clock in functional mode too (crossings).  The flop moved
# to the end is one that no synchronizer stage stands ahead of.
proc end_on_root {segment root} {
  for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $segment $index]
    if {[is_synchronizer $flop] || [clock_root $flop] ne $root} {
      continue
    }
    if {$index > 0 && [is_synchronizer [lindex $segment [expr {$index - 1}]]]} {
      continue
    }
    return [concat [lreplace $segment $index $index] [list $flop]]
  }
  error "scan stitch: no flop of the partition's clock root ($root) can end the segment"
}

# Instance name as the netlist writes it, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ============================================================================
# Segments of this level
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set partition [$block findInst u_search]
set strips [order_for_chains $flops $chains]

# Strips from south to north go to the chains whose scan inputs enter from
# south to north, so each chain starts near its own pad or pin
proc source_height {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set by_height {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend by_height [list $chain [source_height "scan_in\[$chain\]"]]
}
set order [lrepeat $chains {}]
foreach entry [lsort -integer -index 1 $by_height] strip $strips {
  lset order [lindex $entry 0] $strip
}

# A synchronizer stage must follow a flop of its own clock root in its
# chain.  Placement can leave a stage in a strip that holds no other flop of
# its root (the ADC reset synchronizer beside the west channel, in a strip
# of core_clk flops), so such a stage moves to the strip with the most flops
# of its root.
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach flop [lindex $order $chain] {
    if {![is_synchronizer $flop]} {
      continue
    }
    set root [clock_root $flop]
    set best -1
    set best_count 0
    for {set other 0} {$other < $chains} {incr other} {
      set count 0
      foreach member [lindex $order $other] {
        if {![is_synchronizer $member] && [clock_root $member] eq $root} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $other
        set best_count $count
      }
    }
    if {$best < 0} {
      error "scan stitch: no chain holds a flop of the clock root of [$flop getName]"
    }
    set own 0
    foreach member [lindex $order $chain] {
      if {![is_synchronizer $member] && [clock_root $member] eq $root} {
        incr own
      }
    }
    if {$own == 0} {
      set strip [lindex $order $chain]
      set index [lsearch -exact $strip $flop]
      lset order $chain [lreplace $strip $index $index]
      lset order $best [concat [lindex $order $best] [list $flop]]
      puts "scan stitch: [plain_name $flop] moves from chain $chain to chain $best, beside the flops of its clock root"
    }
  }
}

set list [open $::env(RESULTS)/scan_chains.txt w]
puts $list [format "# %-6s %-9s %-18s %s" chain position cell instance]

for {set chain 0} {$chain < $chains} {incr chain} {
  set segment [lindex $order $chain]

  set source [core_net_of_input "scan_in\[$chain\]"]
  if {$source eq "NULL"} {
    error "scan stitch: scan_in\[$chain\] has no net"
  }
  set segment [synchronizers_before_own_root $segment]
  if {$partition ne "NULL"} {
    set segment [end_on_root $segment [clock_root $partition clk]]
  }
  set entries {}
  set previous ""
  set hops 0
  foreach flop $segment {
    set root [clock_root $flop]
    if {$previous ne "" && $root ne $previous_root} {
      set latch [add_lockup "${chain}_[incr hops]" $previous]
      set source [driver_net [$latch findITerm Q]]
      lappend entries [list - $latch]
    }
    attach_load [$flop findITerm SCD] $source
    set source [driver_net [$flop findITerm Q]]
    lappend entries [list flop $flop]
    set previous $flop
    set previous_root $root
  }
  set latch [add_lockup $chain [lindex $segment end]]
  set source [driver_net [$latch findITerm Q]]
  lappend entries [list - $latch]

  # The chip level passes on into the partition, whose segment ends on the
  # scan output
  if {$partition ne "NULL"} {
    attach_load [$partition findITerm "scan_in\[$chain\]"] $source
    set source [driver_net [$partition findITerm "scan_out\[$chain\]"]]
  }
  attach_load [core_pin_of_output "scan_out\[$chain\]"] $source

  # Chain list for the shift simulation, in shift order
  set position 0
  foreach entry $entries {
    lassign $entry kind inst
    if {$kind eq "flop"} {
      puts $list [format "  %-6d %-9d %-18s %s" $chain $position [[$inst getMaster] getName] [plain_name $inst]]
      incr position
    } else {
      puts $list [format "  %-6d %-9s %-18s %s" $chain - sg13g2_dllrq_1 [plain_name $inst]]
    }
  }
  if {$partition ne "NULL"} {
    set inner [open $::env(PARTITION_CHAINS)]
    foreach line [split [read $inner] \n] {
      if {[llength $line] == 4 && [lindex $line 0] == $chain} {
        lassign $line inner_chain inner_position cell name
        if {$inner_position ne "-"} {
          set inner_position $position
          incr position
        }
        puts $list [format "  %-6d %-9s %-18s %s" $chain $inner_position $cell "u_search/$name"]
      }
    }
    close $inner
  }
  puts "scan stitch: chain $chain, $position flops, $hops lock-up latches between clock roots"
}
close $list
