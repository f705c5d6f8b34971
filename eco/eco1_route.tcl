# ----------------------------------------------------------------------------
# eco1_route.tcl : routes of the nets that ECO 1 touched
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corners
bar_cells

set block [ord::get_db_block]

# ============================================================================
# Touched nets
# ============================================================================

# Every net on a pin of an added cell: the new nets, the released nets that
# gained a tap, the released D inputs now read by the patch and the clock
# nets that feed the new leaves
set added {}
set stream [open $::env(ECO_ADDED)]
while {[gets $stream line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "eco route: no added cell [lindex $line 0]"
  }
  lappend added $inst
}
close $stream

array set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set touched($net) 1
    }
  }
}

global_route -start_incremental
set rerouted 0
foreach net [array names touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  # reconnecting a pin marks the net for the incremental route
  set iterm [lindex [$net getITerms] 0]
  set inst_term $iterm
  $iterm disconnect
  $inst_term connect $net
}
puts "eco route: [array size touched] touched nets, $rerouted of them with released wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco1_congestion.rpt

# ============================================================================
# Detailed routes
# ============================================================================

unset_dont_use [get_lib_cells */sg13g2_antennanp]
detailed_route -output_drc $::env(REPORTS)/eco1_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS)/eco1_route_antennas.rpt]
global_connect

set stream [open $::env(REPORTS)/eco1_route_counts.rpt w]
puts $stream [format "%-30s %10d" "touched nets" [array size touched]]
puts $stream [format "%-30s %10d" "released nets rerouted" $rerouted]
puts $stream [format "%-30s %10d" "router violations" $violations]
puts $stream [format "%-30s %10d" "antenna violations" $antennas]
close $stream

save_design

estimate_parasitics -global_routing
read_modes
report_figures eco1_route
