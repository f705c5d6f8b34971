# ----------------------------------------------------------------------------
# port_timing.tcl : chip ports, ADC pins and scan, one mode and corner
# ----------------------------------------------------------------------------

# One mode and one corner a session, since with several corners loaded a
# generated clock's latency mixes them.  The partition is timed by its
# Liberty view, so paths inside it are its own sign-off's.

set port_mode   [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]
set port_corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "slow"}]
set port_build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set port_sdc    constraints/tukuche.sdc
if {$port_mode ni {func shift}} {
  error "port timing: mode $port_mode is neither func nor shift"
}
if {![info exists ::env(REPORTS)] || $::env(REPORTS) eq ""} {
  error "port timing: REPORTS names no folder for the reports"
}
set reports $::env(REPORTS)
file mkdir $reports

# ============================================================================
# Targets
# ============================================================================

array set spec_period {core_clk 8.333 adc_clk 25.0 ring_clk 100.0}
set spec_shift_period 40.0
set spec_out_division 4
set spec_ring_input   40.0
set spec_ring_output  45.0
set spec_out_output   15.0
set spec_out_load     10.0
set spec_adc_valid    10.0
set spec_adc_hold     2.0
set spec_chains       4
set spec_chain_length 2300

# Chains within 1% of the longest count as balanced
set chain_balance     0.01

# ============================================================================
# Views of the corner
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set corner_files {
  slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C   typ  typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast fast_1p32V_m40C}
}
if {![info exists corner_files($port_corner)]} {
  error "port timing: corner $port_corner is none of [array names corner_files]"
}
lassign $corner_files($port_corner) cell_lib io_lib sram_corner view_corner signoff_corner

set adc_lib views/adc_dual10_$view_corner.lib
set inputs [list \
  "cell library"         $kit/sg13g2_stdcell/lib/$cell_lib.lib \
  "pad library"          $kit/sg13g2_io/lib/$io_lib.lib \
  "SRAM library"         $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
  "ADC view"             $adc_lib \
  "partition view"       $port_build/search/search_$view_corner.lib \
  "chip netlist"         [expr {[info exists ::env(CHIP_NETLIST)] ? $::env(CHIP_NETLIST) : "$port_build/tukuche/final.v"}] \
  "chip parasitics"      [expr {[info exists ::env(CHIP_PARASITICS)] ? $::env(CHIP_PARASITICS) : "$port_build/signoff/tukuche/parasitics"}]/$signoff_corner.spef \
  "constraints"          $port_sdc \
  "clear constraints"    constraints/tukuche_clears.sdc \
  "chip scan chains"     [expr {[info exists ::env(CHIP_SCAN_CHAINS)] ? $::env(CHIP_SCAN_CHAINS) : "$port_build/tukuche/scan_chains.txt"}] \
  "partition scan chains" [expr {[info exists ::env(PARTITION_SCAN_CHAINS)] ? $::env(PARTITION_SCAN_CHAINS) : "$port_build/search/scan_chains.txt"}] \
  "technology LEF"        $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  "cell LEF"              $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  "pad LEF"               $kit/sg13g2_io/lef/sg13g2_io.lef \
  "bond pad LEF"          [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]/lef/bondpad_70x70.lef \
  "SRAM LEF"              $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  "ADC LEF"               views/adc_dual10.lef \
  "partition LEF"         $port_build/search/search.lef]
foreach {what file} $inputs {
  if {![file readable $file]} {
    error "port timing: no $what: $file does not exist"
  }
  set input($what) $file
}

# ============================================================================
# Design
# ============================================================================

# Some timers link a netlist only once a technology is read; one that links
# from Liberty alone has no read_lef
if {[llength [info commands read_lef]]} {
  foreach what {"technology LEF" "cell LEF" "pad LEF" "bond pad LEF" "SRAM LEF" "ADC LEF" "partition LEF"} {
    read_lef $input($what)
  }
}
foreach what {"cell library" "pad library" "SRAM library" "ADC view" "partition view"} {
  read_liberty $input($what)
}
read_verilog $input(chip netlist)
link_design tukuche

# The mode variables as sign-off sets them, as Tcl and environment variables
foreach {name value} [list SIGNOFF_MODE $port_mode SIGNOFF_CORNER $signoff_corner SIGNOFF_ROLE $port_corner] {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $port_sdc
set_propagated_clock [all_clocks]

# Parasitics after the constraints, so that the board loads reach every net
read_spef $input(chip parasitics)

# The timer leaves the arcs through a flop's asynchronous clear and preset
# off unless asked.  With them on, the assertion of every reset, chip or soft,
# is timed through each flop that it clears to the ports and pins below.
sta::set_preset_clr_arcs_enabled 1
read_sdc $input(clear constraints)

# ============================================================================
# Table
# ============================================================================

set table_rows {}
set failed 0

proc row {target figure limit result {note ""}} {
  if {$result eq "FAIL"} {
    incr ::failed
  }
  lappend ::table_rows [list $target $figure $limit $result $note]
}

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc ns {value} {
  if {[number $value]} {
    return [format %.3f $value]
  }
  return $value
}

# Worst path end of a search, or "" where it finds none
proc worst_path {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_name {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# A row for the worst slack of a search; finding no path fails
proc slack_row {target side args} {
  set path [worst_path $side {*}$args]
  if {$path eq ""} {
    row $target "none" ">= 0" FAIL "no timed path"
    return
  }
  set slack [get_property $path slack]
  if {![number $slack]} {
    row $target $slack ">= 0" FAIL "slack unparsed: [path_name $path]"
  } else {
    row $target [ns $slack] ">= 0" [expr {$slack >= 0.0 ? "PASS" : "FAIL"}] [path_name $path]
  }
}

proc same {value target} {
  expr {[number $value] && abs($value - $target) < 0.0005}
}

# ============================================================================
# Parasitics
# ============================================================================

# Only the port nets outside the pads carry no wire of the layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "port timing: no parasitic annotation count in: $annotation"
}
set stray {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    continue
  }
  if {[regexp {^(.*)/(pad|padres)$} $name -> pad] && [llength [get_cells -quiet $pad]] == 1 \
      && [string match sg13g2_IOPad* [get_property [get_cells $pad] ref_name]]} {
    continue
  }
  lappend stray $name
}
row "drivers without parasitics" $unannotated "ports, pads" [expr {[llength $stray] ? "FAIL" : "PASS"}] \
  [expr {[llength $stray] ? "not at a port or pad: [lrange $stray 0 4]" : "port nets outside the pads"}]

# ============================================================================
# Constraints as the timer holds them
# ============================================================================

# Port delays, loads and generated clock edges are read back from the timer
# rather than from the source, so that a later command that overrides one
# is seen.
set held_sdc $reports/port_timing_${port_mode}_${port_corner}.sdc
write_sdc -no_timestamp -digits 4 $held_sdc
set stream [open $held_sdc]
set held [string map [list "\\\n" " "] [read $stream]]
close $stream

set unparsed {}
foreach line [split $held \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?( -rise| -fall)?( -min| -max)? -add_delay \[get_ports \{([^\}]+)\}\]$} \
          $line -> kind value clock fall edge bound port]} {
      lappend unparsed $line
      continue
    }
    set bounds [expr {$bound eq "" ? {min max} : [string range $bound 2 end]}]
    foreach bound $bounds {
      lappend port_delay($kind,$port,$bound) [list $value $clock[expr {$fall ne "" ? " falling" : ""}]]
    }
  } elseif {[regexp {^set_load } $line]} {
    if {![regexp {^set_load -pin_load (-?[0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
      lappend unparsed $line
      continue
    }
    set port_load($port) $value
  } elseif {[regexp {^create_generated_clock } $line]} {
    if {![regexp {\-name ([^ ]+) } $line -> name]} {
      lappend unparsed $line
      continue
    }
    if {[regexp {\-edges \{([0-9 ]+)\}} $line -> edges]} {
      set clock_edges($name) $edges
    } elseif {[regexp {\-combinational} $line]} {
      set clock_edges($name) combinational
    } elseif {[regexp {\-divide_by ([0-9]+)} $line -> divide]} {
      set clock_edges($name) [list 1 [expr {$divide + 1}] [expr {2 * $divide + 1}]]
    } else {
      lappend unparsed $line
    }
  }
}
row "constraint lines unparsed" [llength $unparsed] 0 [expr {[llength $unparsed] ? "FAIL" : "PASS"}] \
  [lindex $unparsed 0]

# {value clock} of one port's delay, or "" where the timer holds none or
# several
proc port_delay {kind port bound} {
  if {![info exists ::port_delay($kind,$port,$bound)] || [llength $::port_delay($kind,$port,$bound)] != 1} {
    return ""
  }
  return [lindex $::port_delay($kind,$port,$bound) 0]
}

# A row for one kind of delay on a group of ports: each must hold exactly
# one -max and one -min against the clock named
proc budget_row {target kind ports clock limit} {
  set faults {}
  set maxima {}
  set minima {}
  foreach port $ports {
    set high [port_delay $kind $port max]
    set low  [port_delay $kind $port min]
    if {$high eq "" || $low eq ""} {
      lappend faults "$port has no single -max and -min"
      continue
    }
    if {[lindex $high 1] ne $clock || [lindex $low 1] ne $clock} {
      lappend faults "$port is timed against [lindex $high 1]"
    }
    lappend maxima [lindex $high 0]
    lappend minima [lindex $low 0]
  }
  if {[llength $maxima] == 0} {
    row $target "none" $limit FAIL [lindex $faults 0]
    return
  }
  set high [tcl::mathfunc::max {*}$maxima]
  set low  [tcl::mathfunc::min {*}$minima]
  if {[tcl::mathfunc::min {*}$maxima] != $high} {
    lappend faults "-max ranges from [tcl::mathfunc::min {*}$maxima] to $high"
  }
  set figure "[ns $high] / [ns $low]"
  if {[number $limit]} {
    if {![same $high $limit]} {
      lappend faults "-max is not $limit"
    }
    set limit "[ns $limit] max"
  }
  set note "-max / -min, [expr {[llength $ports] == 1 ? $ports : "[llength $ports] ports"}] against $clock"
  row $target $figure $limit [expr {[llength $faults] ? "FAIL" : ([string match *max $limit] ? "PASS" : "INFO")}] \
    [expr {[llength $faults] ? [join $faults "; "] : $note}]
}

proc names {ports} {
  lmap port $ports { get_full_name $port }
}

# ============================================================================
# Clocks
# ============================================================================

# A generated clock has its period only once the timer has derived its
# waveform from the master's
sta::update_generated_clks

proc clock_period {name} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    return ""
  }
  return [get_property $clock period]
}

# Rise of a generated clock after its master's first rise, in master periods
proc launch_offset {name} {
  if {![info exists ::clock_edges($name)] || $::clock_edges($name) eq "combinational"} {
    return ""
  }
  return [expr {([lindex $::clock_edges($name) 0] - 1) / 2.0}]
}

set core_period [clock_period core_clk]
if {$port_mode eq "func"} {
  foreach name {core_clk adc_clk ring_clk} {
    set period [clock_period $name]
    if {$period eq ""} {
      row "$name period" "none" $spec_period($name) FAIL "the constraints define no clock $name"
    } else {
      row "$name period" [ns $period] [ns $spec_period($name)] [expr {[same $period $spec_period($name)] ? "PASS" : "FAIL"}]
    }
  }
} else {
  if {$core_period eq ""} {
    row "core_clk period (shift)" "none" [ns $spec_shift_period] FAIL "the constraints define no clock core_clk"
  } else {
    row "core_clk period (shift)" [ns $core_period] [ns $spec_shift_period] \
      [expr {[same $core_period $spec_shift_period] ? "PASS" : "FAIL"}] "25 MHz scan shift"
  }
  foreach name {adc_clk ring_clk} {
    set held_low [expr {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] eq "0"}]
    if {[clock_period $name] ne ""} {
      row "$name (shift)" [ns [clock_period $name]] "held low" FAIL "defined in shift mode"
    } elseif {$held_low} {
      row "$name (shift)" "held at 0" "-" UNTIMED "no clock: the tester holds the pad low"
    } else {
      row "$name (shift)" "none" "held low" FAIL "no clock and no constant on the pad"
    }
  }
}

# Forwarded clock and the launch clock of the out_ data flops
set out_period [clock_period out_clk]
if {$out_period eq "" || $core_period eq ""} {
  row "out_clk division" "none" $spec_out_division FAIL "no out_clk or core_clk"
} elseif {$port_mode eq "func"} {
  set division [expr {$out_period / $core_period}]
  row "out_clk division" [format %.3f $division] $spec_out_division \
    [expr {abs($division - $spec_out_division) < 1e-6 ? "PASS" : "FAIL"}] "out_clk [ns $out_period] ns"
  set offset [launch_offset out_launch_clk]
  set origin [launch_offset out_clk]
  if {$offset eq "" || $origin eq "" || [clock_period out_launch_clk] eq ""} {
    row "out_launch_clk after out_clk" "none" "1 period" FAIL "no edges of out_launch_clk or out_clk"
  } else {
    set lag [expr {($offset - $origin) * $core_period}]
    row "out_launch_clk after out_clk" [ns $lag] [ns $core_period] [expr {[same $lag $core_period] ? "PASS" : "FAIL"}] \
      "one core period, edges {$clock_edges(out_launch_clk)}"
  }
} else {
  row "out_clk division (shift)" [format %.3f [expr {$out_period / $core_period}]] "-" INFO \
    "forwarded as [expr {[info exists clock_edges(out_clk)] ? $clock_edges(out_clk) : {given}}] core_clk"
}

# ============================================================================
# Ring port and output port
# ============================================================================

set clear_arcs [sta::preset_clr_arcs_enabled]
row "clear and preset arcs timed" [expr {$clear_arcs == 1 ? "on" : "off"}] "on" [expr {$clear_arcs == 1 ? "PASS" : "FAIL"}] \
  "[llength [get_pins -quiet -hierarchical {*/RESET_B */SET_B}]] clear and preset pins"

set ring_in   [get_ports ring_in]
set ring_out  [get_ports ring_out]
set out_ports [get_ports {out_data[*] out_valid out_last}]
if {[llength $out_ports] != 10} {
  row "output port pins" [llength $out_ports] 10 FAIL "out_data[7:0], out_valid and out_last"
}

if {$port_mode eq "func"} {
  budget_row "ring_in input delay" input ring_in ring_clk $spec_ring_input
  budget_row "ring_out output delay" output ring_out ring_clk $spec_ring_output
  budget_row "out_ output delay" output [names $out_ports] out_clk $spec_out_output
} else {
  budget_row "ring_in input delay (tester)" input ring_in core_clk "-"
  budget_row "ring_out output delay (tester)" output ring_out core_clk "-"
  budget_row "out_ output delay (tester)" output [names $out_ports] core_clk "-"
}
slack_row "ring_in setup" max -from $ring_in
slack_row "ring_in hold" min -from $ring_in
slack_row "ring_out setup" max -to $ring_out
slack_row "ring_out hold" min -to $ring_out
slack_row "out_ setup" max -to $out_ports
slack_row "out_ hold" min -to $out_ports

# Board load on the output port and its forwarded clock
set loads {}
set light {}
foreach port [concat [names $out_ports] out_clk] {
  if {![info exists port_load($port)]} {
    lappend light "$port has none"
  } else {
    lappend loads $port_load($port)
    if {![same $port_load($port) $spec_out_load]} {
      lappend light "$port $port_load($port)"
    }
  }
}
set lightest [expr {[llength $loads] ? [tcl::mathfunc::min {*}$loads] : "none"}]
row "out_ and out_clk load (pF)" [ns $lightest] [ns $spec_out_load] [expr {[llength $light] ? "FAIL" : "PASS"}] \
  [expr {[llength $light] ? [join $light "; "] : "[llength $loads] ports"}]

# ============================================================================
# ADC
# ============================================================================

set adc [get_cells -filter "ref_name == adc_dual10" *]
if {[llength $adc] != 1} {
  error "port timing: [llength $adc] instances of adc_dual10, not one"
}
set adc_name [get_full_name $adc]

# Clock pins, pin limits and analog pins, as the ADC view gives them
set stream [open $adc_lib]
set adc_view [read $stream]
close $stream
set adc_clock_pins {}
set adc_analog {}
foreach {whole name head} [regexp -all -inline {(?:pin|bus) \(([A-Za-z_0-9]+)\) \{([^\{\}]*)} $adc_view] {
  if {[regexp {\mclock : true;} $head]} {
    lappend adc_clock_pins $name
    if {![regexp {\mmax_transition : ([0-9.]+);} $head -> limit]} {
      error "port timing: $adc_lib gives no max_transition on clock pin $name"
    }
    set adc_slew_limit($name) $limit
  }
  if {[regexp {\mis_analog : true;} $head]} {
    lappend adc_analog $name
  }
}
if {[llength $adc_clock_pins] != 1} {
  error "port timing: $adc_lib gives [llength $adc_clock_pins] clock pins ($adc_clock_pins), not one"
}
set adc_clock_name [lindex $adc_clock_pins 0]
set adc_clock [get_pins $adc_name/$adc_clock_name]

set adc_data  {}
set adc_other {}
foreach pin [get_pins $adc_name/*] {
  set name [get_property $pin name]
  if {$name eq $adc_clock_name || $name in $adc_analog} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    lappend adc_data $pin
  } else {
    lappend adc_other $pin
  }
}
if {[llength $adc_data] == 0} {
  error "port timing: $adc_name has no data outputs"
}

# Capture flops: the registers that each data pin reaches
proc capture_pins {pin} {
  get_fanout -from $pin -endpoints_only -flat
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_property $clock name }]
}

# Arrival at one pin of a path
proc arrival_at {path pin} {
  foreach point [get_property $path points] {
    if {[get_property $point pin] eq $pin} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Scan data input of a scan flop
proc scan_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] eq "SCD"} {
      return $pin
    }
  }
  return ""
}

proc path_slack {side args} {
  set path [worst_path $side {*}$args]
  expr {$path eq "" ? "none" : [get_property $path slack]}
}

set adc_tsv $reports/port_timing_adc_${port_mode}_${port_corner}.tsv
set tsv [open $adc_tsv w]
puts $tsv [join {mode corner pin capture_pin capture_clock setup_view_ns hold_view_ns clock_to_data_late_ns \
  clock_to_data_early_ns setup_valid_ns hold_held_ns scan_setup_ns scan_hold_ns result} \t]

# Capture flops of every data pin, and their scan inputs
set capture_flops [dict create]
set scan_pins {}
foreach pin $adc_data {
  foreach capture [capture_pins $pin] {
    set cell [get_cells -of_objects $capture]
    set scan [scan_pin $cell]
    if {$scan eq ""} {
      row "ADC capture scan input" "none" "SCD" FAIL "[get_full_name $cell] has no scan data pin"
      continue
    }
    dict lappend capture_flops [get_full_name $pin] [list $capture $cell $scan]
    lappend scan_pins $scan
  }
}
if {[llength $scan_pins] == 0} {
  error "port timing: no ADC data pin reaches a scan flop"
}

if {$port_mode eq "func"} {

  # --------------------------------------------------------------------------
  # Data pins, functional
  # --------------------------------------------------------------------------

  # The view's own arcs give the slack that sign-off judges.  The window
  # figures put the specification's valid and hold times in place of the
  # view's clock-to-data delay at this corner, without derate, since each view
  # holds only one of the two edges of the window.
  set clock_late  [get_property $adc_clock arrival_max_rise]
  set clock_early [get_property $adc_clock arrival_min_rise]
  set adc_clocks  [clock_names $adc_clock]
  row "ADC clock pin clock" [join $adc_clocks ,] adc_clk [expr {$adc_clocks eq "adc_clk" ? "PASS" : "FAIL"}] \
    [get_full_name $adc_clock]
  if {![number $clock_late] || ![number $clock_early]} {
    error "port timing: no clock arrival at [get_full_name $adc_clock]"
  }

  set timed 0
  set worst {}
  foreach pin $adc_data {
    set name [get_full_name $pin]
    # Each search frees the path ends of the one before: read the setup
    # path before the hold search
    set setup [worst_path max -through $pin]
    if {$setup ne ""} {
      set capture [get_property $setup endpoint]
      set capture_clock [get_property [get_property $setup endpoint_clock] name]
      set late [arrival_at $setup $pin]
      set setup_slack [get_property $setup slack]
    }
    set hold  [worst_path min -through $pin]
    if {$setup eq "" || $hold eq "" || ![dict exists $capture_flops $name]} {
      puts $tsv [join [list $port_mode $port_corner $name - - - - - - - - - - FAIL] \t]
      row "ADC data pin timed" "none" ">= 0" FAIL "$name reaches no timed register"
      continue
    }
    set early [arrival_at $hold $pin]
    set hold_slack [get_property $hold slack]
    if {![number $late] || ![number $early]} {
      error "port timing: no arrival at $name on its own paths"
    }
    set late  [expr {$late - $clock_late}]
    set early [expr {$early - $clock_early}]
    set scan [scan_pin [get_cells -of_objects $capture]]
    set figures(setup_view)  $setup_slack
    set figures(hold_view)   $hold_slack
    set figures(setup_valid) [expr {$figures(setup_view) + $late - $spec_adc_valid}]
    set figures(hold_held)   [expr {$figures(hold_view) - ($early - $spec_adc_hold)}]
    set figures(scan_setup)  [expr {$scan eq "" ? "none" : [path_slack max -to $scan]}]
    set figures(scan_hold)   [expr {$scan eq "" ? "none" : [path_slack min -to $scan]}]
    set result PASS
    foreach key {setup_view hold_view setup_valid hold_held scan_setup scan_hold} {
      if {![number $figures($key)] || $figures($key) < 0.0} {
        set result FAIL
        continue
      }
      if {![dict exists $worst $key] || $figures($key) < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $figures($key) "$name -> [get_full_name $capture]"]
      }
    }
    if {$capture_clock ne "adc_clk"} {
      set result FAIL
      row "ADC capture clock" $capture_clock adc_clk FAIL "$name -> [get_full_name $capture]"
    }
    if {$result eq "PASS"} {
      incr timed
    }
    puts $tsv [join [list $port_mode $port_corner $name [get_full_name $capture] $capture_clock \
      {*}[lmap key {setup_view hold_view} { ns $figures($key) }] [ns $late] [ns $early] \
      {*}[lmap key {setup_valid hold_held scan_setup scan_hold} { ns $figures($key) }] $result] \t]
  }
  row "ADC data pins timed and met" "$timed of [llength $adc_data]" "all" \
    [expr {$timed == [llength $adc_data] ? "PASS" : "FAIL"}] "capture flops on adc_clk, list in the ADC pin table"
  foreach {key target} [list setup_view "ADC data setup, view" hold_view "ADC data hold, view" \
                             setup_valid "ADC data setup, valid [format %g $spec_adc_valid] ns" \
                             hold_held "ADC data hold, held [format %g $spec_adc_hold] ns"] {
    if {![dict exists $worst $key]} {
      row $target "none" ">= 0" FAIL "no data pin was timed"
      continue
    }
    lassign [dict get $worst $key] slack where
    row $target [ns $slack] ">= 0" [expr {$slack >= 0.0 ? "PASS" : "FAIL"}] $where
  }
  slack_row "ADC capture scan-in setup" max -to $scan_pins
  slack_row "ADC capture scan-in hold" min -to $scan_pins

  # --------------------------------------------------------------------------
  # Clock pin slew
  # --------------------------------------------------------------------------

  set slew [get_property $adc_clock slew_max]
  if {![number $slew]} {
    row "ADC clock pin slew" $slew [ns $adc_slew_limit($adc_clock_name)] FAIL "slew unparsed"
  } else {
    row "ADC clock pin slew" [ns $slew] [ns $adc_slew_limit($adc_clock_name)] \
      [expr {$slew <= $adc_slew_limit($adc_clock_name) ? "PASS" : "FAIL"}] "max_transition of the view"
  }

} else {

  # --------------------------------------------------------------------------
  # Data pins, shift
  # --------------------------------------------------------------------------

  # The converter's clock pin is held low, so its data pins launch nothing
  # and the capture flops' functional inputs are untimed.  The flops
  # themselves shift on core_clk through their scan inputs.
  set clock_value [sta::pin_sim_logic_value $adc_clock]
  row "ADC clock pin" "held at $clock_value" "held at 0" [expr {$clock_value eq "0" ? "UNTIMED" : "FAIL"}] \
    "adc_clk held low: no clock, no slew check"
  set launched 0
  set on_core 0
  foreach pin $adc_data {
    set name [get_full_name $pin]
    if {[worst_path max -through $pin] ne "" || [worst_path min -through $pin] ne ""} {
      incr launched
    }
    if {![dict exists $capture_flops $name]} {
      row "ADC data pin capture" "none" "a flop" FAIL "$name reaches no register"
      continue
    }
    foreach capture [dict get $capture_flops $name] {
      lassign $capture data cell scan
      set clock_pin [register_clock_pin $cell]
      set clocks [expr {$clock_pin eq "" ? "none" : [join [clock_names $clock_pin] ,]}]
      if {$clocks eq "core_clk"} {
        incr on_core
      }
      set scan_setup [path_slack max -to $scan]
      set scan_hold  [path_slack min -to $scan]
      set result [expr {[number $scan_setup] && [number $scan_hold] && $scan_setup >= 0.0 && $scan_hold >= 0.0 ? "UNTIMED" : "FAIL"}]
      puts $tsv [join [list $port_mode $port_corner $name [get_full_name $data] $clocks - - - - - - \
        [ns $scan_setup] [ns $scan_hold] $result] \t]
    }
  }
  row "ADC data pins timed" "$launched of [llength $adc_data]" "0" [expr {$launched == 0 ? "UNTIMED" : "FAIL"}] \
    "no clock launches them: capture D inputs untimed"
  row "ADC capture flops on core_clk" "$on_core of [llength $scan_pins]" "all" \
    [expr {$on_core == [llength $scan_pins] ? "PASS" : "FAIL"}] "their clock mux selects core_clk"
  slack_row "ADC capture scan-in setup" max -to $scan_pins
  slack_row "ADC capture scan-in hold" min -to $scan_pins
}
close $tsv

# --------------------------------------------------------------------------
# Other digital pins
# --------------------------------------------------------------------------

row "ADC other digital pins" [llength $adc_other] "-" INFO \
  [expr {[llength $adc_other] ? [join [names $adc_other] ", "] : "none: the view holds clk, [llength $adc_data] data and [llength $adc_analog] analog pins"}]
foreach pin $adc_other {
  set name [get_full_name $pin]
  if {$port_mode eq "shift" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    row "ADC $name (shift)" "held at [sta::pin_sim_logic_value $pin]" "-" UNTIMED "constant in shift mode"
    continue
  }
  slack_row "ADC $name setup" max -through $pin
  slack_row "ADC $name hold" min -through $pin
}

# ============================================================================
# Scan chains
# ============================================================================

# {chain {{position cell instance} ...}} of a chain list, and its unparsed
# rows
proc read_chains {file} {
  set chains [dict create]
  set unparsed {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*([0-9]+)\s+([0-9]+|-)\s+(sg13g2_[a-z0-9_]+)\s+(\S+)\s*$} $line -> chain position cell instance]} {
      lappend unparsed [string trim $line]
      continue
    }
    dict lappend chains $chain [list $position $cell $instance]
  }
  close $stream
  return [list $chains $unparsed]
}

proc latch {cell} {
  string match sg13g2_dll* $cell
}

lassign [read_chains $input(chip scan chains)] chip_chains chip_unparsed
lassign [read_chains $input(partition scan chains)] partition_chains partition_unparsed
set unparsed [concat $chip_unparsed $partition_unparsed]
row "scan chain rows unparsed" [llength $unparsed] 0 [expr {[llength $unparsed] ? "FAIL" : "PASS"}] [lindex $unparsed 0]
row "scan chains" [dict size $chip_chains] $spec_chains [expr {[dict size $chip_chains] == $spec_chains ? "PASS" : "FAIL"}] \
  "partition list: [dict size $partition_chains]"
if {[dict size $partition_chains] != $spec_chains} {
  row "partition scan chains" [dict size $partition_chains] $spec_chains FAIL $input(partition scan chains)
}

# The partition's segments without their positions
set segments [dict create]
dict for {chain links} $partition_chains {
  dict set segments $chain [lmap link $links { lrange $link 1 2 }]
}

# Chip-level cells of the netlist
set netlist_cells [dict create]
foreach cell [get_cells *] {
  dict set netlist_cells [get_full_name $cell] [get_property $cell ref_name]
}

set lengths {}
set listed [dict create]
set used {}
dict for {chain links} $chip_chains {
  set faults {}
  set position 0
  set flops 0
  set latches 0
  set inside {}
  set previous ""
  foreach link $links {
    lassign $link at cell instance
    set partition [string match u_search/* $instance]
    if {[latch $cell]} {
      incr latches
      if {$at ne "-"} {
        lappend faults "latch $instance has position $at"
      }
    } else {
      if {$at ne $position} {
        lappend faults "$instance at position $at, not $position"
      }
      incr position
      incr flops
    }
    if {$partition} {
      lappend inside [list $cell [string range $instance 9 end]]
    } elseif {![dict exists $netlist_cells $instance]} {
      lappend faults "$instance is not in the netlist"
    } elseif {[dict get $netlist_cells $instance] ne $cell} {
      lappend faults "$instance is a [dict get $netlist_cells $instance], not $cell"
    } else {
      dict set listed $instance 1
    }

    # A lock-up latch ends the segment on each side of a level crossing
    if {$previous ne "" && [lindex $previous 0] != $partition && ![latch [lindex $previous 1]]} {
      lappend faults "no lock-up latch after [lindex $previous 2]"
    }
    set previous [list $partition $cell $instance]
  }

  # One whole partition chain, in its own order, inside each chip chain
  set matched ""
  dict for {segment entries} $segments {
    if {$entries eq $inside} {
      set matched $segment
    }
  }
  set first [lsearch -glob -index 2 $links u_search/*]
  set last  [lsearch -glob -index 2 -all $links u_search/*]
  if {$matched eq ""} {
    lappend faults "its [llength $inside] partition rows are no chain of the partition list"
  } elseif {$matched in $used} {
    lappend faults "partition chain $matched is used twice"
  } elseif {[lindex $last end] - $first + 1 != [llength $inside]} {
    lappend faults "the partition rows are not one run"
  }
  lappend used $matched
  set partition_flops [llength [lsearch -all -index 0 -not -glob $inside sg13g2_dll*]]
  lappend lengths $flops
  row "scan chain $chain length" $flops "balanced" [expr {[llength $faults] ? "FAIL" : "PASS"}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 2] "; "] : \
      "[expr {$flops - $partition_flops}] chip + $partition_flops partition (its chain $matched), $latches latches"}]
}

if {[llength $lengths] > 0} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  row "scan chain balance" [expr {$longest - $shortest}] "<= [expr {int($chain_balance * $longest)}]" \
    [expr {$longest - $shortest <= $chain_balance * $longest ? "PASS" : "FAIL"}] "longest $longest, shortest $shortest"
  row "scan chain length, estimate" $longest "about $spec_chain_length" INFO "the specification's estimate per chain"
}

# Every chip-level register but the macros is in a chain
set outside {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || $name eq "u_search"} {
    continue
  }
  if {![dict exists $listed $name]} {
    lappend outside $name
  }
}
row "chip registers in no chain" [llength $outside] 0 [expr {[llength $outside] ? "FAIL" : "PASS"}] \
  [expr {[llength $outside] ? [join [lrange $outside 0 2] ", "] : "[dict size $listed] listed, macros aside"}]

# ============================================================================
# Scan shift and the whole design
# ============================================================================

if {$port_mode eq "shift"} {
  set scan_in  [get_ports {scan_in[*]}]
  set scan_out [get_ports {scan_out[*]}]
  slack_row "scan_in setup" max -from $scan_in
  slack_row "scan_in hold" min -from $scan_in
  slack_row "scan_out setup" max -to $scan_out
  slack_row "scan_out hold" min -to $scan_out
}
set label [expr {$port_mode eq "shift" ? "shift at 25 MHz" : "all paths"}]
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack -$side]
  if {![number $slack]} {
    row "$label, $check" $slack ">= 0" FAIL "slack unparsed"
  } else {
    row "$label, $check" [ns $slack] ">= 0" [expr {$slack >= 0.0 ? "PASS" : "FAIL"}] "worst of every endpoint"
  }
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "port timing: mode $port_mode, corner $port_corner"
foreach {what file} $inputs {
  puts [format "  %-22s %s" $what $input($what)]
}
puts [format "  %-22s %s" "ADC pin table" $adc_tsv]
puts ""
puts [format "%-36s %-17s %-14s %-8s %s" target figure limit result "object or note"]
foreach entry $table_rows {
  lassign $entry target figure limit result note
  puts [format "%-36s %-17s %-14s %-8s %s" $target $figure $limit $result $note]
}
puts ""
if {$failed > 0} {
  error "port timing: $failed of [llength $table_rows] targets failed in $port_mode at $port_corner"
}
puts "port timing: $port_mode $port_corner pass, [llength $table_rows] targets"
