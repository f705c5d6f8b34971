# ----------------------------------------------------------------------------
# tukuche.toml : sign-off configuration of the chip level
# ----------------------------------------------------------------------------
include = ["signoff/tukuche.limits.toml", "signoff/tukuche.crossings.toml"]
design  = "design.json"

[files]
synth = "build/tukuche/1_synth.v"
def   = "build/tukuche/final.def"
gds   = "build/tukuche/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ============================================================================
# Corners: the kit's, with the pad library of each
# ============================================================================

# The cell libraries are the kit's own release, which the flow repairs
# against; the flow platform carries an older revision with faster cells.
[[corner]]
name      = "slow_1p08V_125C"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name  = "adc_dual10"
lef   = "views/adc_dual10.lef"
lib   = { slow = "views/adc_dual10_slow.lib", typical = "views/adc_dual10_typ.lib", fast = "views/adc_dual10_fast.lib" }
model = ["tb/adc_dual10_model.sv"]

[[macro]]
name = "search"
lef  = "build/search/search.lef"
gds  = "build/search/final.gds"
lib  = { slow = "build/search/search_slow.lib", typical = "build/search/search_typ.lib", fast = "build/search/search_fast.lib" }

# ============================================================================
# Simulation models
# ============================================================================

# The analog pads, open in digital simulation
[sim]
models = ["tb/analog_pad_model.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tukuche.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tukuche.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Tester timing of the scan inputs, in every mode
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 5.0]

# Shift mode: the tester drives within 5 ns and strobes 5 ns before the edge
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Board loads on the remaining outputs
[[timing.port]]
name    = "*"
load_ff = 10000

# The board's 10 pF lies above the output pads' own Liberty limits, though
# within their timing tables
[[timing.macro_pin]]
name   = ["u_pad_n07_ring_out/pad", "u_pad_e03_out_data7/pad", "u_pad_e04_out_data6/pad",
          "u_pad_e05_out_data5/pad", "u_pad_e06_out_data4/pad", "u_pad_e09_out_clk/pad",
          "u_pad_e10_out_data3/pad", "u_pad_e11_out_data2/pad", "u_pad_e12_out_data1/pad",
          "u_pad_e13_out_data0/pad", "u_pad_e14_out_valid/pad", "u_pad_e15_out_last/pad",
          "u_pad_e16_irq/pad", "u_pad_w07_scan_out0/pad", "u_pad_w08_scan_out1/pad",
          "u_pad_w11_scan_out2/pad", "u_pad_w12_scan_out3/pad"]
reason = "board load of 10 pF on every output pad, above the pads' Liberty capacitance and slew limits"

[[timing.analog_port]]
name   = ["adc_vin_ip", "adc_vin_in", "adc_vin_qp", "adc_vin_qn", "adc_vref_p", "adc_vref_n"]
reason = "the ADC's analog inputs pass the analog pads straight to the macro"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_search/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis; the chip's chains end in the partition's scan inputs"

# Lock-up latches of the chains, one at each segment's end and one at every
# hop between clock roots inside a segment; each is open while the clock of
# the flop before it is low
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches inserted by the layout flow between clock roots and at each segment's end"

# ============================================================================
# Rebuilt views
# ============================================================================

# The ADC views against their generator's output (make adc_views)
[[rebuilt]]
committed = "views/adc_dual10.lef"
built     = "build/views/adc_dual10.lef"

[[rebuilt]]
committed = "views/adc_dual10_slow.lib"
built     = "build/views/adc_dual10_slow.lib"

[[rebuilt]]
committed = "views/adc_dual10_typ.lib"
built     = "build/views/adc_dual10_typ.lib"

[[rebuilt]]
committed = "views/adc_dual10_fast.lib"
built     = "build/views/adc_dual10_fast.lib"

# ============================================================================
# Release 2.0 against release 1.1
# ============================================================================

# Die at least 5% below release 1.1's 2,752 um square, a side of 2,682 um or
# less; the locked die goal stays the ceiling
[[goal]]
figure = "die_area_um2"
max    = 7193124

# Power of the workload at the typical corner, as a share of release 1.1's
# 99.76 mW (run release-1.1)
[[goal]]
figure = "power_share_of_release_1_1"
value  = "power_mw / 99.7584"

# Standard-cell area of the routed chip level, as a share of release 1.1's
# 597,934 um2 (run release-1.1); the synthesis area goal of both levels is
# the synth-area step of make signoff
[[goal]]
figure = "cell_area_share_of_release_1_1"
value  = "cell_area_um2 / 597934"
