# ----------------------------------------------------------------------------
# search.toml : sign-off configuration of the search partition
# ----------------------------------------------------------------------------
include = "signoff/search.limits.toml"
design  = "designs/search.json"

[files]
synth = "build/search/1_synth.v"
def   = "build/search/final.def"
gds   = "build/search/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ============================================================================
# Corners: the kit's, with the pad library that the chip bench's pads need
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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The chip bench that tests the partition in place needs these two
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name  = "adc_dual10"
lef   = "views/adc_dual10.lef"
lib   = { slow = "views/adc_dual10_slow.lib", typical = "views/adc_dual10_typ.lib", fast = "views/adc_dual10_fast.lib" }
model = ["tb/adc_dual10_model.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/search.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/search.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The chip's lock-up latch drives scan_in on the falling edge
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 1.5]

# Shift mode: the chip's scan_out pads take the partition's last stage
[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# Sample stream, settings and detections: from and to core flops of the chip
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.5]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# The lock-up latch at the end of each chain segment, open while core_clk is
# low, so that the chip's first flop of the next segment sees the data half
# a period later
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches inserted by the layout flow at each segment's end"

# The partition holds no clock mux and no reset synchronizer: its reset
# arrives synchronized from the chip level, and scan_en alone steers its
# chains and clock gates
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode belongs to the partition's scan interface, which the chip level drives, and no logic inside the partition needs it"

# ============================================================================
# Release 2.0 against release 1.1
# ============================================================================

# Standard-cell area of the routed partition, as a share of release 1.1's
# 702,371 um2 (run release-1.1); the synthesis area goal of both levels is
# the synth-area step of make signoff
[[goal]]
figure = "cell_area_share_of_release_1_1"
value  = "cell_area_um2 / 702371"
