# ----------------------------------------------------------------------------
# eco1_place.tcl : ECO 1 cells added to the released chip and placed
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corners
bar_cells

set block [ord::get_db_block]

# ============================================================================
# Released nets that the patch reads
# ============================================================================

# Registers by their RTL name: the instance name up to its $ suffix
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    set register($base) $inst
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc register_pin {name pin} {
  if {![info exists ::register($name)]} {
    error "eco: no register $name in the released chip"
  }
  return [pin_net $::register($name) $pin]
}

proc instance_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released chip"
  }
  return [pin_net $inst $pin]
}

# The channelizer's reset and test_mode at its reset stage's bypass mux,
# which selects the raw reset in test mode
set tap(rst_n)            [instance_pin u_channelizer_reset.u_bypass.u_cell X]
set tap(test_mode)        [instance_pin u_channelizer_reset.u_bypass.u_cell S]
set tap(capture_reset)    [register_pin {u_register_file.reset_active[0]} Q]
set tap(capture_released) [register_pin u_clock_reset.u_capture_release_sync.second_stage Q]
set tap(capture_enable)   [register_pin {u_register_file.enables[0]} Q]
set tap(smp_valid)        [register_pin u_channelizer.u_resampler.smp_valid Q]
set tap(job_active)       [register_pin u_despreader.job_active Q]
set tap(job_finished)     [register_pin u_despreader.job_finished Q]
set tap(job_cancel_next)  [register_pin u_despreader.job_cancel D]
for {set bit 0} {$bit < 9} {incr bit} {
  set tap(smp_tag\[$bit\])        [register_pin "u_channelizer.u_resampler.smp_tag\[$bit\]" Q]
  set tap(sel_first\[$bit\])      [register_pin "u_despreader.sel_first\[$bit\]" Q]
  set tap(window_end\[$bit\])     [register_pin "u_despreader.window_end\[$bit\]" Q]
  set tap(sel_first_next\[$bit\]) [register_pin "u_despreader.sel_first\[$bit\]" D]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set tap(smp_channel\[$bit\]) [register_pin "u_channelizer.u_resampler.smp_channel\[$bit\]" Q]
}

set tap(record_type_2)    [register_pin {u_despreader.rec_bytes[6]} Q]
set tap(record_payload_0) [register_pin {u_despreader.rec_bytes[8]} Q]

# The record FIFO's frame count (FRAMES, STATUS.FRAME_DONE and irq) reads
# bit 2 of the record type through gates of its own.  Those gates are found
# as the loads of that bit, through its buffers, whose cones end only in the
# registers of the frame count, and they read the patch's frame_type_2
# instead.  A load whose cone reaches both kinds of register stops the stage.
proc cone_registers {iterm} {
  set seen {}
  set registers {}
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend registers [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $registers
}

proc frame_count_pins {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[frame_count_pins [[$inst findITerm X] getNet]]
      continue
    }
    set frame 0
    set other 0
    foreach register [cone_registers $load] {
      if {[regexp {^u_register_file\.(count_frames\[[0-9]+\]|status\[1\]|irq)\$} $register]} {
        incr frame
      } else {
        incr other
      }
    }
    if {$frame > 0 && $other > 0} {
      error "eco: [$inst getName]/[[$load getMTerm] getName] feeds the frame count and other registers"
    }
    if {$frame > 0} {
      lappend pins $load
    }
  }
  return $pins
}

# The patch drives the D pins of the scheduler's window start and of the job
# cancel in place of their released logic, which then feeds the patch, and
# the frame count's pins of the record type's bit 2
set driven(job_cancel_d) [list [$register(u_despreader.job_cancel) findITerm D]]
for {set bit 0} {$bit < 9} {incr bit} {
  set driven(sel_first_d\[$bit\]) [list [$register(u_despreader.sel_first\[$bit\]) findITerm D]]
}
set driven(frame_type_2) [frame_count_pins $tap(record_type_2)]
if {[llength $driven(frame_type_2)] == 0} {
  error "eco: no gate of the frame count reads the record type's bit 2"
}
foreach iterm $driven(frame_type_2) {
  puts "eco: frame count pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads frame_type_2"
}

# ============================================================================
# New cells and nets
# ============================================================================

remove_fillers
set released_insts [$block getInsts]
set released_nets [$block getNets]
array set released_place {}
foreach inst $released_insts {
  set released_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}

set added {}
set flops {}
array set is_new {}

# A released net that the patch reads gains one load only: a buffer beside
# its driver, which feeds the patch's pins.  The D inputs that the patch
# passes on are the exception, as they already have a single load.
proc tap_buffer {port} {
  if {[info exists ::tap_net($port)]} {
    return $::tap_net($port)
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [db_name eco1_tapbuf_$port]]
  lappend ::added $inst
  set ::is_new($inst) 1
  [$inst findITerm A] connect $::tap($port)
  set net [new_net eco1_tap_$port]
  [$inst findITerm X] connect $net
  foreach iterm [$::tap($port) getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set ::start($inst) [list $x $y]
    }
  }
  if {![info exists ::start($inst)]} {
    error "eco: released net [$::tap($port) getName] has no driver"
  }
  set ::tap_net($port) $net
  return $net
}
set stream [open $::env(ECO_CELLS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [lindex $line 0] master name pins
  # The new registers are scan flops, stitched into a chain below
  if {$master eq "sg13g2_dfrbpq_1"} {
    set master sg13g2_sdfrbpq_1
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: instance $name exists in the released chip"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  lappend added $inst
  set is_new($inst) 1
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {$net eq "@clk"} {
      lappend flops $inst
      continue
    }
    if {[string index $net 0] eq "@"} {
      set port [string range $net 1 end]
      if {[info exists tap($port)] && [regexp {^(sel_first_next|job_cancel_next)} $port]} {
        $iterm connect $tap($port)
      } elseif {[info exists tap($port)]} {
        $iterm connect [tap_buffer $port]
      } elseif {[info exists driven($port)]} {
        $iterm connect [new_net eco1_$port]
      } else {
        error "eco: patch port $port has no released net"
      }
    } else {
      $iterm connect [new_net $net]
    }
  }
}
close $stream

foreach port [array names driven] {
  foreach iterm $driven($port) {
    $iterm disconnect
    $iterm connect [new_net eco1_$port]
  }
}
puts "eco: [llength $added] cells added, [llength $flops] of them registers"

# ============================================================================
# Placement
# ============================================================================

# Every new cell starts at the centre of the released pins that it reaches,
# through up to three new cells, and the legalizer then moves only new
# cells: the released ones are locked around it.
proc pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists ::far_net($net)]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[$peer getPlacementStatus] eq "NONE"} {
        if {[info exists ::start($peer)]} {
          lappend points $::start($peer)
        }
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# The new logic stands beside the despreader, whose registers it reads and
# writes most.  The inputs from the channelizer and the capture side, south
# of the partition, reach it through their tap buffers and repair's buffers,
# so those nets do not draw the cells south.
foreach port [array names tap_net] {
  if {[regexp {^(smp_|capture_released|rst_n|test_mode)} $port]} {
    set far_net($tap_net($port)) 1
  }
}

set partition [[$block findInst u_search] getBBox]
proc outside_partition {x y} {
  set box $::partition
  set margin [dbu 20]
  if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
    return [list $x $y]
  }
  set west [expr {$x - [$box xMin]}]
  set east [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -integer [list $west $east $south $north]] 0]
  if {$nearest == $west} {
    return [list [expr {[$box xMin] - $margin}] $y]
  } elseif {$nearest == $east} {
    return [list [expr {[$box xMax] + $margin}] $y]
  } elseif {$nearest == $south} {
    return [list $x [expr {[$box yMin] - $margin}]]
  }
  return [list $x [expr {[$box yMax] + $margin}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[string match eco1_tapbuf_* [$inst getName]]} {
      continue
    }
    set points [pin_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set start($inst) [outside_partition [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
  }
}
foreach inst $added {
  if {![info exists start($inst)]} {
    error "eco: [$inst getName] reaches no released pin"
  }
  $inst setLocation {*}$start($inst)
  $inst setPlacementStatus PLACED
}

proc lock_released {} {
  set ::released_status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::is_new($inst)]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend ::released_status $inst
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_released {} {
  foreach inst $::released_status {
    $inst setPlacementStatus PLACED
  }
}

lock_released
detailed_placement
unlock_released

# ============================================================================
# Scan
# ============================================================================

# The new registers join chain 1 between u_despreader.job_finished and
# u_despreader.sel_first[0], released flops on the north branch of core_clk
# like the new ones, so the segment needs no lock-up latch.  They follow
# one another by nearest neighbour from job_finished, take scan_en from a
# buffer beside the driver of sel_first[0]'s, and chain 1 grows from 3,180
# to 3,210 flops, within 31 of the others.
set scan_from $register(u_despreader.job_finished)
set scan_to $register(u_despreader.sel_first\[0\])
if {[[$scan_to findITerm SCD] getNet] ne [[$scan_from findITerm Q] getNet]} {
  error "eco: sel_first\[0\] does not follow job_finished in its scan chain"
}
set tap(scan_enable) [pin_net $scan_to SCE]

lassign [[$scan_from findITerm Q] getAvgXY] found x y
set remaining $flops
set previous_net [tap_buffer job_finished]
set order {}
while {[llength $remaining] > 0} {
  set best ""
  foreach flop $remaining {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set remaining [lmap flop $remaining {expr {$flop eq $best ? [continue] : $flop}}]
  [$best findITerm SCD] connect $previous_net
  [$best findITerm SCE] connect [tap_buffer scan_enable]
  set previous_net [[$best findITerm Q] getNet]
  lassign [$best getLocation] x y
  lappend order $best
}
[$scan_to findITerm SCD] disconnect
[$scan_to findITerm SCD] connect $previous_net
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation {*}$start($inst)
    $inst setPlacementStatus PLACED
  }
}
lock_released
detailed_placement
unlock_released

# The chip's chain list with the new registers in chain 1
set chains_in [open $::env(RELEASE_CHAINS)]
set chains_out [open $::env(RESULTS)/scan_chains.txt w]
set shift 0
set inserted 0
while {[gets $chains_in line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position cell instance]} {
    if {$chain == 1 && $shift > 0} {
      set line [format "  %-6d %-9d %-18s %s" $chain [expr {$position + $shift}] $cell $instance]
    }
    puts $chains_out $line
    if {$chain == 1 && $instance eq [string map {\\ {}} [$scan_from getName]]} {
      foreach flop $order {
        incr position
        puts $chains_out [format "  %-6d %-9d %-18s %s" 1 $position [[$flop getMaster] getName] \
          [string map {\\ {}} [$flop getName]]]
      }
      set shift [llength $order]
      set inserted 1
    }
  } else {
    puts $chains_out $line
  }
}
close $chains_in
close $chains_out
if {!$inserted} {
  error "eco: job_finished is not in chain 1 of $::env(RELEASE_CHAINS)"
}
puts "eco: [llength $order] registers stitched into chain 1 after job_finished"

# ============================================================================
# Clock and supplies
# ============================================================================

# The new registers hang in groups of up to 8 on leaf buffers of their own,
# driven by the nearest net of the tree's last level above the leaves that
# has room under the fanout limit of 8, so that they see the leaves'
# latency.  The leaves are sg13g2_buf_8: with the tree's sg13g2_buf_4 one
# leaf's spread group read 153.5 ps of clock-pin slew at the typical corner
# in run eco-w2, against the limit of 150 ps.
set parents {}
foreach net [$block getNets] {
  if {![string match clknet_*core_clk* [$net getName]] || [string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks 0
  set feeds_leaf 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr sinks
      if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        set feeds_leaf 1
      }
    }
  }
  if {$driver ne "" && $feeds_leaf && $sinks < 8} {
    lassign [$driver getAvgXY] found x y
    lappend parents [list $net $x $y $sinks]
  }
}

set remaining $flops
set group 0
while {[llength $remaining] > 0} {
  set seed [lindex $remaining 0]
  lassign [[$seed findITerm CLK] getAvgXY] found sx sy
  set ranked {}
  foreach flop $remaining {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $flop]
  }
  set members {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 7] {
    lappend members [lindex $item 1]
  }
  set remaining [lmap flop $remaining {expr {[lsearch -exact $members $flop] < 0 ? $flop : [continue]}}]

  set cx 0.0
  set cy 0.0
  foreach flop $members {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {round($cx / [llength $members])}]
  set cy [expr {round($cy / [llength $members])}]

  set best -1
  for {set k 0} {$k < [llength $parents]} {incr k} {
    lassign [lindex $parents $k] net x y sinks
    if {$sinks >= 8} {
      continue
    }
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "eco: no clock net with room for a new leaf"
  }
  lassign [lindex $parents $best] parent x y sinks
  lset parents $best 3 [expr {$sinks + 1}]

  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_leaf_eco1_$group]
  lappend added $leaf
  set is_new($leaf) 1
  $leaf setLocation {*}[outside_partition $cx $cy]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_leaf_eco1_$group]
  $net setSigType CLOCK
  [$leaf findITerm X] connect $net
  foreach flop $members {
    [$flop findITerm CLK] connect $net
  }
  puts [format "eco: leaf %d, %d registers, on %s, %.0f um from its driver" $group [llength $members] \
    [$parent getName] [micron $best_distance]]
  incr group
}
lock_released
detailed_placement
unlock_released

global_connect

# ============================================================================
# Buffers and timing on the new nets
# ============================================================================

# Only the new nets should miss a limit; a released cell that repair resizes
# is counted and fails the stage
estimate_parasitics -placement
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach inst $released_insts {
  set held_inst($inst) [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net $released_nets {
  set held_net($net) [$net isDoNotTouch]
  $net setDoNotTouch 1
}
proc register_new {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::master_before([$inst getName])] && ![info exists ::is_new($inst)]} {
      lappend ::added $inst
      set ::is_new($inst) 1
    }
  }
}

# Released cells stay locked through repair, which legalizes around what it
# changes.  The estimate from placement read up to 0.2 ns under the
# extracted slew on the long new nets from the channelizer (2.68 ns against
# the limit of 2.507 ns at sign-off), so repair keeps a margin and cuts new
# wires at 400 um.
lock_released
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 400
unlock_released
register_new
lock_released
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
unlock_released
register_new
foreach inst $released_insts {
  $inst setDoNotTouch $held_inst($inst)
}
foreach net $released_nets {
  $net setDoNotTouch $held_net($net)
}
set resized {}
foreach inst $released_insts {
  if {$master_before([$inst getName]) ne [[$inst getMaster] getName]} {
    lappend resized [$inst getName]
  }
}
puts "eco: [llength $added] cells after repair"
if {[llength $resized] > 0} {
  error "eco: repair resized [llength $resized] released cells, such as [lindex $resized 0]"
}
lock_released
detailed_placement
unlock_released

estimate_parasitics -placement
report_figures eco1_place

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# No released cell moved, resized or removed
set changed {}
foreach name [array names released_place] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $released_place($name)} {
    lappend changed "$name moved or resized: $released_place($name) now [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
if {[llength $changed] > 0} {
  foreach item $changed {
    puts "eco: $item"
  }
  error "eco: [llength $changed] released cells changed, such as [lindex $changed 0]"
}
set added {}
foreach inst [$block getInsts] {
  if {![info exists released_place([$inst getName])] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
puts "eco: [array size released_place] released cells unchanged, [llength $added] added"

set stream [open $::env(REPORTS)/eco1_added.txt w]
foreach inst $added {
  puts $stream "[list [$inst getName]] [[$inst getMaster] getName]"
}
close $stream
save_design
