# ----------------------------------------------------------------------------
# tukuche_clears.sdc : exceptions for timing through asynchronous clears
# ----------------------------------------------------------------------------

# Read after tukuche.sdc by the flat and port timing steps, which turn on the
# timer's arcs through the flops' asynchronous clears and presets.  With
# those arcs off, as in the layout flow and the sign-off command, none of
# these paths exists, so the file is read only where they are timed.
set clears_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set clears_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set clears_mode $::env(SIGNOFF_MODE)
}

# In shift mode rst_n and test_mode are held high, so every clear is held
# and no path passes one.
if {$clears_mode eq "func"} {

  # Timed through the flops' asynchronous clears, chip reset's assertion
  # reaches the rest of the chip from rst_n and from flops that never fall
  # on a clock edge, only through their own clears: the synchronizers' second
  # stages, whose first stages rise a clock before them, and the reset stages
  # of the units that only chip reset clears, whose flops take a constant 1.
  # A path launched at such a flop's clock edge carries no change, and one
  # from rst_n carries an assertion of chip reset, while which every flop
  # that it clears is held and the contents of the others are discarded by
  # valid bits that it clears (Tukuche-PS Interface Description, section
  # 3.1).  These paths are cut where they pass another flop's Q; the release
  # stays timed from the same flops to every clear pin.  Among them are the
  # clears of ring_out and of the out_ flops, whose clear also stops out_clk;
  # the chip bench checks that out_ changes only one core period after a rise
  # of out_clk while rst_n is high (Tukuche-PS Chip Testbench).
  set chip_reset_names [get_cells -quiet {
    u_clock_reset.u_core_reset_sync.second_stage* u_clock_reset.u_ring_reset_sync.second_stage*
    u_clock_reset.u_adc_reset_sync.second_stage*
    u_channelizer_reset.released* u_history_reset.released* u_register_reset.released* u_divider_reset.released*
    u_clock_reset/u_core_reset_sync/second_stage* u_clock_reset/u_ring_reset_sync/second_stage*
    u_clock_reset/u_adc_reset_sync/second_stage*
    u_channelizer_reset/released* u_history_reset/released* u_register_reset/released* u_divider_reset/released*}]
  set registers [all_registers -cells]
  set chip_reset_sources {}
  foreach cell $chip_reset_names {
    if {[lsearch -exact $registers $cell] >= 0} {
      lappend chip_reset_sources $cell
    }
  }
  if {[llength $chip_reset_sources] != 7} {
    error "tukuche.sdc: [llength $chip_reset_sources] chip reset synchronizer and stage flops, not 7"
  }

  # Each soft reset asserts on a core edge from its stage flop (the capture
  # reset from capture_active, through its synchronizers' clears).  Timed
  # through the clears, its assertion reaches the flops of its own unit
  # late in the cycle.  Those flops are held in the same reset for at least
  # the 16 core clocks of a soft reset, or hold data without a reset of
  # their own, which the unit's cleared valid bits discard (Tukuche-PS
  # Interface Description, sections 3.1 and 3.2): what they take while the
  # reset asserts is never used, so these paths are cut.  Paths into every
  # other unit stay timed.
  set soft_reset_domains {
    {u_search_reset.released* u_search_reset/released*}
      {u_search/*}
    {u_despread_reset.released* u_despread_reset/released*}
      {u_despreader.* u_despreader/*}
    {u_record_reset.released* u_record_reset/released*}
      {u_record_fifo.* u_record_fifo/*}
    {u_output_reset.released* u_output_reset/released*}
      {u_output_port.stage_* u_output_port.in_record* u_output_port/stage_* u_output_port/in_record*}
    {u_clock_reset.capture_active* u_clock_reset/capture_active*}
      {u_capture.* u_capture/*}
  }
  set soft_reset_sources {}
  foreach {source_names domain_names} $soft_reset_domains {
    foreach cell [get_cells -quiet $source_names] {
      if {[lsearch -exact $registers $cell] >= 0} {
        lappend soft_reset_sources $cell
      }
    }
  }

  set source_q [get_pins -of_objects [concat $chip_reset_sources $soft_reset_sources] -filter "direction == output"]
  set cleared_q {}
  foreach pin [get_pins -quiet -hierarchical */Q] {
    if {[lsearch -exact $source_q $pin] < 0} {
      lappend cleared_q $pin
    }
  }
  set_false_path -from [concat [get_ports rst_n] $chip_reset_sources] -through $cleared_q

  # At the chip level the partition is a block, and its own soft reset's
  # paths inside it are its own
  foreach {source_names domain_names} $soft_reset_domains {
    set sources {}
    foreach cell [get_cells -quiet $source_names] {
      if {[lsearch -exact $registers $cell] >= 0} {
        lappend sources $cell
      }
    }
    set domain [get_cells -quiet $domain_names]
    if {[llength $sources] == 1 && [llength $domain] > 0} {
      set_false_path -from $sources -through $cleared_q -to $domain
    } elseif {[llength $sources] != 1 && [llength $domain] > 0} {
      error "tukuche.sdc: [llength $sources] soft reset flops named by $source_names, not 1"
    }
  }
}
