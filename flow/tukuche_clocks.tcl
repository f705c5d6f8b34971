# ----------------------------------------------------------------------------
# tukuche_clocks.tcl : chip clock trunk, taps and trees
# ----------------------------------------------------------------------------

# Sourced by cts.tcl at the chip level, with its tree settings.

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Places in the west channel
# ============================================================================

# The channel is a placement blockage for the placer, so the trunk's cells are
# placed here by hand on the row grid and fixed.
set core          [$block getCoreArea]
set channel_x     [expr {[micron [$core xMin]] + 19.2}]
set row_height    3.78

proc place_in_channel {inst y} {
  global block channel_x row_height
  set core [$block getCoreArea]
  set row_index [expr {int(floor(([dbu $y] - [$core yMin]) / double([dbu $row_height])))}]
  set row_y [expr {[$core yMin] + $row_index * [dbu $row_height]}]
  set orient R0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    if {$y0 == $row_y && $x0 == [$core xMin]} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation [dbu $channel_x] $row_y
  $inst setPlacementStatus FIRM
}

# A buffer placed in the channel, driving a new net named after it.  Net and
# cell never share a name, which a netlist reader refuses.
proc channel_buffer {name master input y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_in_channel $inst $y
  return $inst
}

# The channel's hard blockage gives way to a soft strip 14 um wide where the
# trunk's cells stand, since the placement check refuses fixed cells under
# a hard one
set channel_width 60.0
set strip_width   14.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && abs([micron [$box dx]] - $channel_width) < 0.5 && ![$blockage isSoft]} {
    set y1 [$box yMin]
    set y2 [$box yMax]
    set x2 [$box xMax]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block [$core xMin] $y1 [dbu $channel_x] $y2
    odb::dbBlockage_create $block [dbu [expr {$channel_x + $strip_width}]] $y1 $x2 $y2
    [odb::dbBlockage_create $block [dbu $channel_x] $y1 [dbu [expr {$channel_x + $strip_width}]] $y2] setSoft
  }
}

# ============================================================================
# core_clk trunk
# ============================================================================

# The trunk runs from the north-west pad down the west channel in four
# stages: the core's north-west corner, the middle of the north band, the
# partition's clock pin on its west edge and the middle of the south band.
# Each of the last three drives its tap.
set source   [core_net_of_input core_clk]
set partition [$block findInst u_search]
set partition_box [$partition getBBox]
set partition_bottom [micron [$partition_box yMin]]
set partition_top    [micron [$partition_box yMax]]
lassign [[$partition findITerm clk] getAvgXY] found pin_x pin_y
set partition_pin_y [micron $pin_y]

set core_top    [micron [$core yMax]]
set core_bottom [micron [$core yMin]]
set north_y [expr {($partition_top + $core_top) / 2.0}]
set south_y [expr {($core_bottom + $partition_bottom) / 2.0}]

set trunk_heights [list [expr {$core_top - 8.0}] $north_y $partition_pin_y $south_y]
set trunk {}
set input $source
set stage 0
foreach y $trunk_heights {
  set buffer [channel_buffer core_clk_trunk_$stage sg13g2_buf_16 $input $y]
  lappend trunk $buffer
  set input [[$buffer findITerm X] getNet]
  incr stage
}
lassign $trunk trunk_top trunk_north trunk_partition trunk_south

# Taps beside their trunk stages
set north_tap     [channel_buffer core_clk_north sg13g2_buf_16 [[$trunk_north findITerm X] getNet] [expr {$north_y - 4 * $row_height}]]
set partition_tap [channel_buffer core_clk_partition sg13g2_buf_8 [[$trunk_partition findITerm X] getNet] [expr {$partition_pin_y - 4 * $row_height}]]
set south_tap     [channel_buffer core_clk_south sg13g2_buf_16 [[$trunk_south findITerm X] getNet] [expr {$south_y + 4 * $row_height}]]

# Every sink of the pad's net moves to the tap of its band: above the
# partition's middle to the north, below it to the south
set north_net [[$north_tap findITerm X] getNet]
set south_net [[$south_tap findITerm X] getNet]
set middle [expr {($partition_bottom + $partition_top) / 2.0}]
array set band_sinks {north 0 south 0}
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [lsearch -exact $trunk $inst] >= 0} {
    continue
  }
  if {$inst eq $partition} {
    $iterm disconnect
    $iterm connect [[$partition_tap findITerm X] getNet]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  if {[micron $y] >= $middle} {
    $iterm connect $north_net
    incr band_sinks(north)
  } else {
    $iterm connect $south_net
    incr band_sinks(south)
  }
}
puts "clock trunk: [llength $trunk] stages, north $band_sinks(north) sinks, south $band_sinks(south) sinks"

# In test mode the ring clock mux passes core_clk to the ring port's tree,
# which is about 1.5 ns deep.  Hung on a leaf of the north tree, the ring
# port's registers saw core_clk 1.5 ns after the other registers' mean in
# shift mode, over the 1.2 ns that registers on port paths may differ.  The
# mux's core_clk input takes its own tap from the north trunk stage instead,
# with a buffer beside the mux.
set early_muxes {u_clock_reset.u_ring_clock_mux.u_cell}
foreach name $early_muxes {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "clock trunk: no clock mux $name"
  }
  set pin [$mux findITerm A1]
  if {[$pin getNet] ne $north_net} {
    error "clock trunk: $name/A1 is not on the north tap"
  }
  set mux_tap [channel_buffer core_clk_north_mux sg13g2_buf_8 [[$trunk_north findITerm X] getNet] [expr {$north_y + 4 * $row_height}]]
  $pin disconnect
  $pin connect [[$mux_tap findITerm X] getNet]
  lassign [$mux getLocation] mux_x mux_y
  insert_buffer -net [[$mux_tap findITerm X] getNet] -buffer_cell sg13g2_buf_8 -location [list [micron $mux_x] [micron $mux_y]] \
    -buffer_name core_clk_north_mux_drive -net_name core_clk_north_mux_drive_net
}

# ============================================================================
# Trees
# ============================================================================

# Trees below the band taps and below each clock mux.  A mux that selects
# ten registers or fewer gets a tree of its own, since the tree builder may
# leave such a clock without one.
set tree_nets [list $north_net $south_net]
set small_trees {}
foreach mux [$block getInsts] {
  if {![string match *clock_mux* [$mux getName]] || ![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    continue
  }
  set output [[$mux findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      incr registers
    }
  }
  if {$registers > 10} {
    lappend tree_nets $output
  } elseif {$registers > 0} {
    lappend small_trees $output
  }
}

# Trees below the RTL's clock gates.  The tree builder builds only the nets
# that it is given, and left every gated net of the chip's registers as the
# gate drives it (58 registers on one gate).  A gate with more than ten
# registers gets a tree from the builder and one with five to ten a small
# tree; up to four registers sit beside their gate on its own output.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr registers
    }
  }
  if {$registers > 10} {
    lappend tree_nets $output
  } elseif {$registers > 4} {
    lappend small_trees $output
  }
}
puts "clock trees: [llength $tree_nets] nets for the tree builder, [llength $small_trees] small trees"

clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] {*}$tree_args

# A small tree: a buffer beside the mux, then one buffer for each group of
# up to four registers, at the group's middle.  The output port's launch
# clock reaches flops beside pads over 1.3 mm apart, and a single buffer for
# all of them left 350 ps of clock slew and a fanout of 10, over the
# limits of 150 ps and 8.
proc small_tree {net} {
  set name [string map {. _ \\ {} [ _ ] _} [$net getName]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [micron $y] [micron $x] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list [micron $driver_x] [micron $driver_y]] \
    -buffer_name ${name}_tree -net_name ${name}_tree
  set group 0
  for {set first 0} {$first < [llength $sinks]} {incr first 4} {
    set members [lrange $sinks $first [expr {$first + 3}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 0}]] / [llength $members]}]
    insert_buffer -load_pins [get_pins [lmap sink $members {lindex $sink 2}]] -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name ${name}_tree_$group -net_name ${name}_tree_$group
    incr group
  }
}
foreach net $small_trees {
  small_tree $net
}

# The ADC's clock pin hangs on the adc_clk pad's own net, over 1 mm of wire
# from the pad, which left 0.69 ns of slew at the pin against the 0.3 ns
# of its view.  A buffer just outside the keep-out, below the pin, drives
# it alone.
set adc_clock_pin [[$block findInst u_adc] findITerm clk]
lassign [$adc_clock_pin getAvgXY] found adc_pin_x adc_pin_y
insert_buffer -load_pins [get_pins u_adc/clk] -buffer_cell sg13g2_buf_8 \
  -location [list [micron $adc_pin_x] [expr {[micron $adc_pin_y] - 40.0}]] \
  -buffer_name adc_clock_pin_buffer -net_name adc_clock_pin

# ============================================================================
# Balance against the partition
# ============================================================================

# The partition's registers see its pin's arrival plus the clock tree inside
# it, which its Liberty view gives as max_clock_tree_path.  Each band tap
# gets delay buffers until its registers' mean arrival matches.
proc partition_tree_delay {} {
  foreach lib $::env(LIB_FILES) {
    if {[file tail $lib] ne "search_slow.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> delay]} {
      return $delay
    }
  }
  error "clock balance: no max_clock_tree_path in the partition's slow view"
}

proc band_mean {net} {
  set sum 0.0
  set count 0
  foreach iterm [band_registers $net] {
    set sum [expr {$sum + [clock_arrival [get_pins [iterm_name $iterm]]]}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins reached from a net through the tree's buffers
proc band_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# Arrival of each tap's registers, the partition's through its view
proc tap_arrivals {taps partition_delay} {
  set arrivals {}
  foreach tap $taps {
    set net [[$tap findITerm X] getNet]
    if {[$tap getName] eq "core_clk_partition"} {
      lappend arrivals [expr {[clock_arrival [get_pins u_search/clk]] + $partition_delay}]
    } else {
      lappend arrivals [band_mean $net]
    }
  }
  return $arrivals
}

# A delay buffer between a tap and the trunk, placed on the far side of the
# tap from its trunk stage
proc delay_tap {tap count} {
  global row_height
  lassign [$tap getLocation] x y
  set step [expr {[$tap getName] eq "core_clk_south" ? 1 : -1}]
  set input [[$tap findITerm A] getNet]
  set delay [channel_buffer "[$tap getName]_delay_$count" sg13g2_buf_2 $input \
    [expr {[micron $y] + $step * (2 + $count) * $row_height}]]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [[$delay findITerm X] getNet]
}

set ::clock_tree_built 1
set partition_delay [partition_tree_delay]
set taps [list $north_tap $partition_tap $south_tap]
array set delays {}
foreach tap $taps {
  set delays([$tap getName]) 0
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals $taps $partition_delay]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "clock balance, round $round: [lmap tap $taps arrival $arrivals {format "%s %.3f" [$tap getName] $arrival}]"
  set added 0
  foreach tap $taps arrival $arrivals {
    if {$arrival < $latest - 0.06} {
      delay_tap $tap $delays([$tap getName])
      incr delays([$tap getName])
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
set balance [lmap tap $taps arrival $arrivals {list [$tap getName] $delays([$tap getName]) $arrival}]

# The trunk stays as built through the later repairs
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
