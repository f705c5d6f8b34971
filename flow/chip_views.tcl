# ----------------------------------------------------------------------------
# chip_views.tcl : LEF abstract, timing views and mode constraints of the chip
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view would take the
# slow delays.  The session without OUT_LIB writes the abstract and the
# constraints of both modes, which each corner's session then reads.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(CORNER)
if {$corner ne "slow"} {
  set ::env(LIB_FILES) $::env(CORNER_LIB_FILES)
}
read_libraries
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

array set mode_sdc [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]

# ============================================================================
# Abstract and mode constraints
# ============================================================================

# The timer writes each library cell under the name of the library it was
# read from, which would bind the constraints to this session's corner.  The
# cells are written under every library instead, and the header's list of
# this session's libraries is dropped.
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode -map_hpins $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set libraries {}
  foreach library [get_libs *] {
    lappend libraries [get_name $library]
  }
  set lines {}
  foreach line [split $text \n] {
    if {[string match "# libraries:*" $line]} {
      continue
    }
    foreach library $libraries {
      set line [string map [list "\{$library/" "\{*/"] $line]
    }
    lappend lines $line
  }
  set text [join $lines \n]
  foreach library $libraries {
    if {[string first "$library/" $text] >= 0} {
      error "chip views: $file still names library $library"
    }
  }
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

if {![info exists ::env(OUT_LIB)]} {
  read_modes
  foreach mode {func shift} {
    write_mode_sdc $mode $mode_sdc($mode)
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  puts "chip views: abstract, func and shift constraints"
}

# ============================================================================
# Timing view of one corner
# ============================================================================

if {[info exists ::env(OUT_LIB)]} {
  # The parasitics must be this corner's own extraction, whose header names it
  set stream [open $::env(IN_SPEF)]
  set header [read $stream 512]
  close $stream
  if {![regexp -line "^// extraction corner $corner rules " $header]} {
    error "chip views: $::env(IN_SPEF) is not an extraction for corner $corner"
  }
  read_spef $::env(IN_SPEF)
  read_mode_constraints func $mode_sdc(func)
  write_timing_model -library_name tukuche_$corner $::env(OUT_LIB)
  puts [format "chip views %s: func setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

  # The shift constraints are read at this corner too, so that a name in
  # them that this corner's libraries lack stops the session
  read_mode_constraints shift $mode_sdc(shift)
  puts "chip views $corner: shift constraints read"
}
