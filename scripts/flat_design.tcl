# ----------------------------------------------------------------------------
# flat_design.tcl : both levels' netlists and parasitics in one session
# ----------------------------------------------------------------------------

# Sourced by clock_report.tcl and flat_timing.tcl.  One mode and one corner a
# session (FLAT_MODE func or shift, FLAT_CORNER slow, typical or fast), since
# with several corners loaded a generated clock's latency mixes them.
#
# Each level's netlist and parasitics are taken from the first that exists:
# the file named in the environment (CHIP_NETLIST, PARTITION_NETLIST,
# CHIP_SPEF, PARTITION_SPEF), sign-off's own extraction (BUILD/signoff/LEVEL
# layout and parasitics), then the router's (BUILD/LEVEL/final.v and
# final_CORNER.spef or final.spef).  The report says which were read.
#
# Every driver must then have parasitics, or stand in flat_unannotated.txt
# beside this script with its reason, and every entry there must still
# match a driver without them.

set flat_mode   [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set flat_corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set flat_build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flat_top    [expr {[info exists ::env(CHIP_TOP)] ? $::env(CHIP_TOP) : "tukuche"}]
set flat_sdc    [expr {[info exists ::env(CHIP_SDC)] ? $::env(CHIP_SDC) : "constraints/tukuche.sdc"}]
if {$flat_mode ni {func shift}} {
  error "flat: mode $flat_mode is neither func nor shift"
}

# ============================================================================
# Views of the corner
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set corner_files {
  slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow}
  typical {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C   typ}
  fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}
}
if {![info exists corner_files($flat_corner)]} {
  error "flat: corner $flat_corner is none of [array names corner_files]"
}
lassign $corner_files($flat_corner) cell_lib io_lib sram_corner view_corner
set flat_libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib $kit/sg13g2_io/lib/$io_lib.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
  views/adc_dual10_$view_corner.lib]

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set flat_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  views/adc_dual10.lef]
if {[info exists ::env(EXTRA_LEFS)]} {
  lappend flat_lefs {*}$::env(EXTRA_LEFS)
}
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend flat_libs {*}$::env(EXTRA_LIBS)
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# {file, where it came from} of one level's input; router names the
# router's files, best first
proc flat_input {variable signoff router what} {
  if {[info exists ::env($variable)]} {
    if {![file exists $::env($variable)]} {
      error "flat: $what $::env($variable) ($variable) does not exist"
    }
    return [list $::env($variable) "given"]
  }
  set found [lsort [glob -nocomplain $signoff]]
  if {[llength $found] > 0} {
    return [list [lindex $found 0] "sign-off"]
  }
  foreach file $router {
    if {[file exists $file]} {
      return [list $file "router"]
    }
  }
  error "flat: no $what: none of $signoff $router exists"
}

# The router's parasitics: its corner's scaled copy, else its nominal one
set signoff_corner [dict get {slow slow* typical typ* fast fast*} $flat_corner]
set router_corner  [dict get {slow final_slow typical final fast final_fast} $flat_corner]
lassign [flat_input CHIP_NETLIST $flat_build/signoff/$flat_top/layout/final.v $flat_build/$flat_top/final.v "chip netlist"] \
  chip_netlist chip_netlist_source
lassign [flat_input PARTITION_NETLIST $flat_build/signoff/search/layout/final.v $flat_build/search/final.v "partition netlist"] \
  partition_netlist partition_netlist_source
lassign [flat_input CHIP_SPEF $flat_build/signoff/$flat_top/parasitics/$signoff_corner.spef \
  [list $flat_build/$flat_top/$router_corner.spef $flat_build/$flat_top/final.spef] "chip parasitics"] \
  chip_spef chip_spef_source
lassign [flat_input PARTITION_SPEF $flat_build/signoff/search/parasitics/$signoff_corner.spef \
  [list $flat_build/search/$router_corner.spef $flat_build/search/final.spef] "partition parasitics"] \
  partition_spef partition_spef_source

# A timer that links from Liberty alone has no read_lef
if {[llength [info commands read_lef]]} {
  foreach lef $flat_lefs {
    read_lef $lef
  }
}
foreach lib $flat_libs {
  read_liberty $lib
}
read_verilog $chip_netlist
read_verilog $partition_netlist
# OpenSTA keeps the hierarchy of the netlists as read; a timer with a
# database flattens it unless told
if {[llength [info commands read_lef]]} {
  link_design -hier $flat_top
} else {
  link_design $flat_top
}

set ::env(SIGNOFF_MODE) $flat_mode
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
read_spef $chip_spef
read_spef -path u_search $partition_spef

puts "flat: mode $flat_mode, corner $flat_corner"
puts [format "  %-22s %-22s %s" "chip netlist" $chip_netlist_source $chip_netlist]
puts [format "  %-22s %-22s %s" "partition netlist" $partition_netlist_source $partition_netlist]
puts [format "  %-22s %-22s %s" "chip parasitics" $chip_spef_source $chip_spef]
puts [format "  %-22s %-22s %s" "partition parasitics" $partition_spef_source $partition_spef]

# ============================================================================
# Drivers without parasitics
# ============================================================================

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers\.\n?(.*)$} \
        $annotation -> unannotated whole partial partly]} {
  error "flat: unparsed parasitic annotation report: $annotation"
}
set drivers [regexp -all -inline {\S+} $whole]
if {[llength $drivers] != $unannotated} {
  error "flat: the annotation report counts $unannotated unannotated drivers and names [llength $drivers]"
}

# Listed drivers: design, kind (net or pin), name, reason.  A name may hold
# '*', which is its only wildcard.
set listed_file [file join [file dirname [info script]] flat_unannotated.txt]
set listed {}
set stream [open $listed_file]
set line_number 0
foreach line [split [read $stream] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(net|pin)\s+(\S+)\s+(\S.*)$} $line -> design kind name reason]} {
    error "flat: $listed_file line $line_number is not 'design net|pin name reason': $line"
  }
  if {[string index $name 0] eq "*"} {
    error "flat: $listed_file line $line_number: $name is a blanket, not a name"
  }
  if {$design eq $flat_top} {
    lappend listed [list $kind $name [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $name] $reason]
  }
}
close $stream

# Each driver is matched by its net, or by its own name where no net joins it
set unlisted {}
set matched [lrepeat [llength $listed] 0]
foreach driver $drivers {
  set object [get_ports -quiet $driver]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $driver]
  }
  if {[llength $object] != 1} {
    error "flat: the annotation report names $driver, which is neither one port nor one pin"
  }
  set driver [get_full_name $object]
  # A top port's net carries the port's name; some timers take no port
  # in get_nets -of_objects
  if {[llength [get_ports -quiet $driver]] == 1} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects $object]
  }
  # a pin without a net gives none, or the null object in some timers
  set net_name [expr {[llength $net] == 1 && $net ne "NULL" ? [get_full_name $net] : ""}]
  set index 0
  foreach entry $listed {
    lassign $entry kind name pattern
    set subject [expr {$kind eq "net" ? $net_name : $driver}]
    if {$subject ne "" && [string match $pattern $subject]} {
      break
    }
    incr index
  }
  if {$index < [llength $listed]} {
    lset matched $index [expr {[lindex $matched $index] + 1}]
  } else {
    lappend unlisted [list $driver $net_name]
  }
}

puts "  $unannotated drivers without parasitics, $partial partly without"
set index 0
foreach entry $listed {
  lassign $entry kind name pattern reason
  puts [format "  %5d  %-4s %-26s %s" [lindex $matched $index] $kind $name $reason]
  incr index
}

# A cut file leaves thousands of drivers bare: name the first twenty
set faults {}
foreach item [lrange $unlisted 0 19] {
  lassign $item driver net_name
  puts [format "  no parasitics, not listed: %s (net %s)" $driver [expr {$net_name eq "" ? "none" : $net_name}]]
}
if {[llength $unlisted] > 20} {
  puts "  no parasitics, not listed: [expr {[llength $unlisted] - 20}] more drivers"
}
if {[llength $unlisted] > 0} {
  lappend faults "unlisted drivers without parasitics: [llength $unlisted]"
}
set index 0
foreach entry $listed {
  if {[lindex $matched $index] == 0} {
    puts "  listed, but no driver without parasitics matches: [lindex $entry 0] [lindex $entry 1]"
    lappend faults "entry [lindex $entry 1] matches nothing"
  }
  incr index
}
foreach driver [regexp -all -inline {\S+} $partly] {
  puts "  partly without parasitics: $driver"
}
if {$partial > 0} {
  lappend faults "drivers partly without parasitics: $partial"
}
if {[llength $faults] > 0} {
  error "flat: parasitics do not match [file tail $listed_file]: [join $faults {; }]"
}
