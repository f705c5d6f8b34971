# ----------------------------------------------------------------------------
# tukuche.sdc : chip constraints, functional and scan shift modes
# ----------------------------------------------------------------------------

# Times in ns, loads in pF.  Sign-off names the mode in SIGNOFF_MODE (func or
# shift); a flow that names none gets the functional mode.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "tukuche.sdc: mode $sdc_mode is neither func nor shift"
}

set sdc_inputs  [get_ports {core_clk adc_clk ring_clk rst_n ring_in scan_en test_mode scan_in[*]}]
set sdc_outputs [get_ports {ring_out out_data[*] out_valid out_last out_clk irq scan_out[*]}]

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# Scan shift runs at 25 MHz on the core clock pad
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 8.333 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# adc_clk
# ----------------------------------------------------------------------------

# The converter's data pins carry their own arcs from clk (valid 10 ns after
# the edge in the slow view, changing no sooner than 2 ns in the fast one)
if {$sdc_mode eq "func"} {
  create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks adc_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks adc_clk]
} else {
  # The tester holds adc_clk low through scan shift: the capture flops shift
  # on core_clk behind their clock mux, and the converter's clock pin is quiet.
  set_case_analysis 0 [get_ports adc_clk]
}

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]
} else {
  # The tester holds ring_clk low through scan shift, while the ring flops
  # shift on core_clk behind their clock mux.
  set_case_analysis 0 [get_ports ring_clk]
}

# ----------------------------------------------------------------------------
# out_clk and out_launch_clk
# ----------------------------------------------------------------------------

# The output port's Johnson counter makes two copies of core_clk / 4, the
# second one core period behind the first.  Each passes a clock mux that
# selects core_clk in test mode.
if {$sdc_mode eq "func"} {
  set launch_pin [get_pins -quiet {u_output_port.u_launch_clock_mux.u_cell/X u_output_port/u_launch_clock_mux/u_cell/X}]
  if {[llength $launch_pin] != 1} {
    error "tukuche.sdc: no single output pin of u_output_port's launch clock mux"
  }

  # Launch clock of the out_ data flops, defined on the mux after its divider
  # flop: it rises on the core edge after out_clk does, which gives the port
  # about 10 ns of setup and 8 ns of hold against the 15 ns budget.
  create_generated_clock -name out_launch_clk -source [get_ports core_clk] -edges {3 7 11} $launch_pin
  set_clock_uncertainty -setup 0.25 [get_clocks out_launch_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks out_launch_clk]

  # Forwarded clock, defined on its own port so that the port's data count
  # from the edge seen at that pin.
  create_generated_clock -name out_clk -source [get_ports core_clk] -edges {1 5 9} [get_ports out_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks out_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks out_clk]
} else {
  # In test mode the port forwards core_clk itself through the out_clk mux.
  create_generated_clock -name out_clk -source [get_ports core_clk] -combinational [get_ports out_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks out_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks out_clk]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The analog pads hold one placeholder arc, the same at every corner, so they
# count as cells with a typical view only and take the wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# ============================================================================
# Test mode
# ============================================================================

if {$sdc_mode eq "func"} {
  # Functional mode: test_mode and scan_en are strapped low, which selects the
  # functional clocks at every clock mux and the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan shift: test_mode and scan_en are high, which puts every flop on
  # core_clk through the clock muxes and its scan input.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The tester holds rst_n high through shift, and each reset bypass passes
  # it straight to its domain, so no reset edge occurs here.
  set_case_analysis 1 [get_ports rst_n]
}

# ============================================================================
# Pads
# ============================================================================

# Board edges at the input pads, and the board load on every output pad
set_input_transition 1.0 $sdc_inputs
set_load 10.0 $sdc_outputs

# ============================================================================
# Interfaces, functional mode
# ============================================================================

if {$sdc_mode eq "func"} {

  # --------------------------------------------------------------------------
  # Register ring, against ring_clk at its pad
  # --------------------------------------------------------------------------

  set_input_delay  -clock ring_clk -max 40.0 [get_ports ring_in]
  set_input_delay  -clock ring_clk -min  0.0 [get_ports ring_in]
  set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
  set_output_delay -clock ring_clk -min  0.0 [get_ports ring_out]

  # --------------------------------------------------------------------------
  # Output port, against out_clk at its pad
  # --------------------------------------------------------------------------

  set_output_delay -clock out_clk -max 15.0 [get_ports {out_data[*] out_valid out_last}]
  set_output_delay -clock out_clk -min  0.0 [get_ports {out_data[*] out_valid out_last}]

  # --------------------------------------------------------------------------
  # Asynchronous ports
  # --------------------------------------------------------------------------

  # rst_n asserts asynchronously and each domain releases it through its own
  # synchronizer, so its paths need no hold check and only a bound of two core
  # periods from the pad to every reset pin.
  set_max_delay 16.666 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # The host samples irq on a clock of its own: bound its delay to two core
  # periods, which cover the route to the south-east pad and 10 pF.
  set_max_delay 16.666 -ignore_clock_latency -to [get_ports irq]

  # The chains exist once the flow has stitched them, with a lock-up latch at
  # the end of each segment; until then scan_out is tied low.
  if {[llength [get_cells -quiet scan_lockup_*]]} {
    # scan_out follows the last latch of each chain and means nothing outside
    # test mode: its paths are only bounded.
    set_max_delay 16.666 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  }
}

# ============================================================================
# Tester ports, against core_clk at its pad
# ============================================================================

# The tester drives every input within 5 ns of the core_clk edge at the pads
# and strobes every output 5 ns before the next one.  scan_in keeps that
# budget in functional mode too, where the board holds it and it reaches only
# the chains' scan inputs.
set_input_delay -clock core_clk -max 5.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]

# In functional mode scan_in reaches only the scan data pins of the chains'
# first flops, and scan_en, held at 0 by the case analysis above, selects the
# functional data pin there, so no scan_in value is ever captured.  Its setup
# paths into the core domain are cut; the hold check stays, and a chain that
# starts on an adc_clk or ring_clk flop keeps the crossing bound below.
if {$sdc_mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks {core_clk out_launch_clk}]
}

if {$sdc_mode eq "shift"} {
  set tester_outputs [get_ports {ring_out out_data[*] out_valid out_last irq scan_out[*]}]
  set_input_delay  -clock core_clk -max 5.0 [get_ports ring_in]
  set_input_delay  -clock core_clk -min 0.0 [get_ports ring_in]
  set_output_delay -clock core_clk -max 5.0 $tester_outputs
  set_output_delay -clock core_clk -min 0.0 $tester_outputs
}

# ============================================================================
# Crossings between the asynchronous clocks
# ============================================================================

# Every crossing passes a two-flop synchronizer, or carries data that is held
# until a synchronized control bit qualifies it, so no path between these
# clocks has a hold check and each has only a bound, taken without clock
# latency.  The target lists name every clock of the other domains, so that
# scan hops between neighbouring flops are bounded too.
if {$sdc_mode eq "func"} {
  set core_domain [get_clocks {core_clk out_launch_clk}]

  # ADC capture into the core: FIFO words, read only once the synchronized
  # write pointer shows them, two core periods after they were written
  set_max_delay 16.666 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks {core_clk out_launch_clk ring_clk}]
  set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks {core_clk out_launch_clk ring_clk}]

  # Core into ADC capture: the capture enable and the capture reset request
  set_max_delay 16.666 -ignore_clock_latency -from $core_domain -to [get_clocks adc_clk]
  set_false_path -hold -from $core_domain -to [get_clocks adc_clk]

  # Register ring into the core: address and write data, held from the
  # request toggle until the next frame, and read through the register file's
  # decode within two core periods of the toggle's synchronizer
  set_max_delay 16.666 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk out_launch_clk adc_clk}]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk out_launch_clk adc_clk}]

  # Core into the register ring: read data and error, held while the
  # acknowledge toggle passes two ring periods of synchronizer
  set_max_delay 16.666 -ignore_clock_latency -from $core_domain -to [get_clocks ring_clk]
  set_false_path -hold -from $core_domain -to [get_clocks ring_clk]

  # Synchronizer first stages take the Gray pointers, whose bits must arrive
  # within one read period of each other, and single control bits: hold the
  # data input of every first stage to one core period.
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {adc_clk ring_clk core_clk out_launch_clk}] -to [get_pins -hierarchical *first_stage*/D]
}
