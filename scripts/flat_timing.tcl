# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across both levels, one mode and corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/flat_design.tcl

# ============================================================================
# Asynchronous clears
# ============================================================================

# The timer leaves the arcs through a flop's asynchronous clear and preset
# off unless asked.  With them on, the assertion of every reset, chip or soft,
# is timed through each flop that it clears to whatever that flop drives.
sta::set_preset_clr_arcs_enabled 1
if {[sta::preset_clr_arcs_enabled] != 1} {
  error "flat timing: the arcs through asynchronous clears could not be turned on"
}
# The exceptions for these paths, with their reasons
set clears_sdc [expr {[info exists ::env(CHIP_CLEARS_SDC)] ? $::env(CHIP_CLEARS_SDC) : "constraints/tukuche_clears.sdc"}]
if {![file readable $clears_sdc]} {
  error "flat timing: no constraints for the clears: $clears_sdc does not exist"
}
read_sdc $clears_sdc
puts "  clear constraints      $clears_sdc"
puts "  arcs through [llength [get_pins -quiet -hierarchical {*/RESET_B */SET_B}]] asynchronous clear and preset pins timed"

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    error "flat timing: no slack was measured (got '$value')"
  }
}

# ============================================================================
# Worst paths
# ============================================================================

# report_checks alone gives the worst path of every group: report the worst
# of all, from its own start and end, whether it fails or not
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "flat timing: no $check path was found"
  }
  set worst [lindex $ends 0]
  puts ""
  puts "worst $check path, $flat_mode $flat_corner"
  report_checks -path_delay $side -through [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

puts ""
puts [format "%-6s %-8s %-6s %10s %12s" mode corner check "WNS ns" "TNS ns"]
puts [format "%-6s %-8s %-6s %10.3f %12.3f" $flat_mode $flat_corner setup $setup_wns $setup_tns]
puts [format "%-6s %-8s %-6s %10.3f %12.3f" $flat_mode $flat_corner hold $hold_wns $hold_tns]

set faults {}
if {$setup_wns < 0.0} {
  lappend faults [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
}
if {$hold_wns < 0.0} {
  lappend faults [format "hold WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
}

foreach fault $faults {
  puts "FAIL  $flat_mode $flat_corner: $fault"
}
if {[llength $faults] > 0} {
  error "flat timing: negative slack in $flat_mode at $flat_corner"
}
puts "flat timing: $flat_mode $flat_corner pass"
