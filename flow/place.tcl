# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legal placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design
bar_cells

# ============================================================================
# Placement
# ============================================================================

# The partition's ports get buffers, so its views see one cell at each pin;
# the chip's ports are pads and stay as they are.
if {$::env(LEVEL) eq "search"} {
  buffer_ports
}

# Timing-driven placement may buffer and size on its own in the partition.
# At the chip level that added thousands of buffers and ended with a worse
# slack, so there it only weights the nets.  The chip's filter forms six
# products and their sum from the history taps in one clock, and at the
# planned density its cells crowded one corner of their fence until global
# routing overflowed there (28 tracks), so the chip's placement also spreads
# cells where the routing estimate is crowded.
if {$::env(LEVEL) eq "search"} {
  global_placement -timing_driven -overflow 0.05 -density [placement_density]
} else {
  global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -overflow 0.05 \
    -density [placement_density]
}

# The chip's fences steer global placement alone.  Repair buffers, split tie
# cells and clock buffers join no group, so with the fences kept they were
# legalized outside them, far from the pins they serve.
if {$::env(LEVEL) eq "tukuche"} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

# Cells that global placement left over the macros move far in legalizing,
# so their nets are repaired once more
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
check_stage

# ============================================================================
# Reports
# ============================================================================

# Slow corner, 5% on-chip variation, 250 ps setup uncertainty, ideal clocks
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_clock_uncertainty -setup 0.25 [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS)
report_cell_counts $reports/6_place_cells.rpt
report_wns > $reports/6_place_timing.rpt
report_tns >> $reports/6_place_timing.rpt
report_worst_slack -max >> $reports/6_place_timing.rpt
report_worst_slack -min >> $reports/6_place_timing.rpt
report_design_area >> $reports/6_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} >> $reports/6_place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/6_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_place_timing.rpt
report_utilization $reports/6_place_utilization.rpt

save_design
