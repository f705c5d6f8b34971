# ----------------------------------------------------------------------------
# handoff_extract.tcl : one corner's parasitics of a routed level
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# Cut resistances of the kit's technology LEF, in ohms a cut.  Every stage
# sources the platform's setRC.tcl, which leaves a tenth of these (less for
# the top vias) in the routed database, so they are set again here.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# ============================================================================
# Extraction
# ============================================================================

set corner $::env(CORNER)
set rules  $::env(RCX_RULES)
define_process_corner -ext_model_index 0 $corner

# Nets of the chip's pad ring: no standard cell and no partition pin on them
proc is_pad_ring_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "u_search" || [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      return 0
    }
  }
  return 1
}

# The chip's AVDD and AVSS run on special wires alone, so the extraction
# counts them open and keeps nothing.  The extraction is then run again and
# kept, as at the finish stage, if those pad ring nets are its only faults.
if {[catch {tee -variable extraction [list extract_parasitics -ext_model_file $rules]} message]} {
  set open {}
  set others {}
  foreach line [regexp -all -inline {\[(?:WARNING|ERROR) RCX-[0-9]+\][^\n]*} $extraction] {
    if {[string match {*RCX-0577*} $line]} {
      continue
    }
    if {![regexp {RCX-05(?:70|80)\] Net (\S+) } $line -> name] || ![is_pad_ring_net $name]} {
      lappend others $line
      continue
    }
    lappend open $name
  }
  set open [lsort -unique $open]
  if {[llength $open] == 0 || [llength $others] > 0 || ![string match *RCX-0577* $message]} {
    error "extraction $corner: faults beyond the pad ring's nets ([lrange $others 0 9]): $message"
  }
  puts "extraction $corner: pad ring nets without routed metal, as expected: $open"
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# ============================================================================
# SPEF
# ============================================================================

# A comment after the first line names the corner, its rules and their
# capacitance factor, which the hand-off check holds against the flow's
set spef $::env(OUT_SPEF)
write_spef $spef.raw
set digest [lindex [exec sha256sum $rules] 0]

set input  [open $spef.raw]
set output [open $spef.new w]
fconfigure $input -translation binary
fconfigure $output -translation binary
puts $output [gets $input]
puts $output "// extraction corner $corner rules [file tail $rules] sha256 $digest factor $::env(RCX_FACTOR)"
fcopy $input $output
close $input
close $output
file delete $spef.raw
file rename -force $spef.new $spef
puts "extraction $corner: [file tail $rules] (capacitance x $::env(RCX_FACTOR)), $spef"
