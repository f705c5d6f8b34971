# ----------------------------------------------------------------------------
# Makefile : flow of both levels, partition views and CI
# ----------------------------------------------------------------------------

BUILD        ?= build
THREADS      ?= 4
RTL          ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON       ?= python3
SDC_HELPERS  ?= /opt/signoff
VIEWER       ?= openroad

export THREADS PLATFORM_DIR SDC_HELPERS

.DELETE_ON_ERROR:
.PHONY: all synth place abstract pictures clean FORCE

all: search_place search_abstract search_picture tukuche_place tukuche_picture
synth: search_synth tukuche_synth
place: search_place tukuche_place
pictures: search_picture tukuche_picture
abstract: search_abstract

# ============================================================================
# Kit views
# ============================================================================

KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF   = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF   = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF     = $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BOND_LEF   = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM32     = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM64     = RM_IHPSG13_1P_512x64_c2_bm_bist

CELL_SLOW  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_TYP   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_SLOW    = $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_lef   = $(KIT)/sg13g2_sram/lef/$(1).lef
sram_slow  = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
sram_typ   = $(KIT)/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib
sram_fast  = $(KIT)/sg13g2_sram/lib/$(1)_fast_1p32V_m55C.lib

ADC_LEF    = views/adc_dual10.lef
ADC_LIB    = views/adc_dual10_slow.lib

# Pads never serve as buffers.  Scan flops and latches come only from the
# scan step, and clock gates only from the RTL's own instances.
DONT_USE   = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
             sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
export DONT_USE

include tools/tools.mk
include views/views.mk
include tests/unit/unit.mk
include tests/unit/lane_lockstep.mk
include tests/unit/channelizer_lockstep.mk
include tests/unit/search_lockstep.mk
include tests/compare/compare.mk
include tests/scan_en/scan_en.mk

# ============================================================================
# Levels
# ============================================================================

search_RTL        = $(shell $(PYTHON) flow/rtl_files.py --top search $(RTL) 2>/dev/null)
search_SDC        = constraints/search.sdc
search_BLACKBOXES =
search_LEFS       = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(SRAM64))
search_LIBS       = $(CELL_SLOW) $(call sram_slow,$(SRAM64))
search_TYP_LIBS   = $(CELL_TYP) $(call sram_typ,$(SRAM64))
search_FAST_LIBS  = $(CELL_FAST) $(call sram_fast,$(SRAM64))
search_VIEWS      =

tukuche_RTL        = $(shell $(PYTHON) flow/rtl_files.py --top tukuche --stop search --stop adc_dual10 $(RTL) 2>/dev/null)
tukuche_SDC        = constraints/tukuche.sdc
tukuche_BLACKBOXES = search adc_dual10
tukuche_LEFS       = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BOND_LEF) $(call sram_lef,$(SRAM32)) $(ADC_LEF)
tukuche_LIBS       = $(CELL_SLOW) $(IO_SLOW) $(call sram_slow,$(SRAM32)) $(ADC_LIB)
tukuche_VIEWS      = $(BUILD)/search/search.lef $(BUILD)/search/search_slow.lib

# One module synthesized alone with the levels' settings, for the area
# trials: make trial_synth TRIAL_TOP=lane [TRIAL_RTL=folder].  Its area, every
# flop at its scan twin's, is in $(BUILD)/trial/TOP/area.json.
TRIAL_TOP ?= lane
TRIAL_RTL ?= $(RTL)
TRIAL_DIR  = $(BUILD)/trial/$(TRIAL_TOP)
TRIAL_LIBS = $(CELL_SLOW) $(call sram_slow,$(SRAM64)) $(call sram_slow,$(SRAM32))
TRIAL_LEFS = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(SRAM64)) $(call sram_lef,$(SRAM32))

.PHONY: trial_synth
trial_synth:
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	@rm -rf $(TRIAL_DIR)/stages
	@echo "trial: synthesis of $(TRIAL_TOP) from $(TRIAL_RTL)"
	@SYNTH_TOP=$(TRIAL_TOP) SYNTH_NETLIST=$(TRIAL_DIR)/1_synth.v SYNTH_REPORTS=$(TRIAL_DIR)/reports \
	 SYNTH_STAGES=$(TRIAL_DIR)/stages SYNTH_SDC=constraints/trial.sdc \
	 SYNTH_RTL="$(TRIAL_RTL)/tukuche_pkg.sv $$($(PYTHON) flow/rtl_files.py --top $(TRIAL_TOP) $(TRIAL_RTL) | tr ' ' '\n' | grep -v '/tukuche_pkg.sv$$')" \
	 SYNTH_LIBS="$(TRIAL_LIBS)" SYNTH_LEFS="$(TRIAL_LEFS)" SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(DONT_USE)" \
	 SYNTH_RESETS=rst_n SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	 $(SYNTHESIZE) > $(TRIAL_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(TRIAL_DIR)/logs/1_synth.log; exit 1; }
	@$(PYTHON) scripts/synth_area.py --netlist $(TRIAL_DIR)/1_synth.v --lib $(CELL_SLOW) --json $(TRIAL_DIR)/area.json

# The standard-cell area of both levels' synthesis, every flop at its scan
# twin's area, against release 1.1's RTL synthesized with the same settings
# (commit 3ccc222, run record area-recovery): at least 10% below it
SYNTH_AREA_BASELINE = 1196275
SYNTH_AREA_CUT      = 10

.PHONY: synth_area
synth_area: $(BUILD)/search/1_synth.v $(BUILD)/tukuche/1_synth.v
	@$(PYTHON) scripts/synth_area.py --netlist $(BUILD)/search/1_synth.v --netlist $(BUILD)/tukuche/1_synth.v \
	   --lib $(CELL_SLOW) --baseline $(SYNTH_AREA_BASELINE) --cut $(SYNTH_AREA_CUT) --json $(BUILD)/synth_area.json

# The chip bench's runs of design.json in the four-state simulator (the
# sign-off command runs them in Verilator)
BENCH_SIM_JOBS ?= 6

.PHONY: bench_sim
bench_sim:
	@rm -rf $(BUILD)/bench_sim
	@$(PYTHON) scripts/bench_sim.py --design design.json --out $(BUILD)/bench_sim --jobs $(BENCH_SIM_JOBS)

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the content of its inputs changes.  Its stamp
# holds their sums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# $(call route,level,script,input,output,log)
define route
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(3) OUT_DB=$(4).odb OUT_DEF=$(4).def \
	 LEF_FILES="$($(1)_LEFS) $(filter %.lef,$($(1)_VIEWS))" \
	 LIB_FILES="$($(1)_LIBS) $(filter %.lib,$($(1)_VIEWS))" \
	 SDC=$($(1)_SDC) REPORTS=$(BUILD)/$(1)/reports RESULTS=$(BUILD)/$(1) \
	 $(ROUTE) $(2) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
endef

# ============================================================================
# Stages of one level
# ============================================================================

define level_rules
B_$(1) = $(BUILD)/$(1)

# Synthesis
$(1)_synth: $$(B_$(1))/1_synth.v
$$(B_$(1))/1_synth.md5: $$($(1)_RTL) $$($(1)_SDC) $$(call synthesis_libs,$$($(1)_LIBS)) $$($(1)_LEFS) tools/synth.tcl FORCE
	$$(stamp)
$$(B_$(1))/1_synth.v: $$(B_$(1))/1_synth.md5
	@mkdir -p $$(B_$(1))/logs $$(B_$(1))/reports
	@echo "$(1): synthesis"
	@test -n "$$($(1)_RTL)" || { echo "$(1): no RTL file declares module $(1)"; exit 1; }
	@rm -rf $$(B_$(1))/1_synth_stages
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(B_$(1))/reports SYNTH_STAGES=$$(B_$(1))/1_synth_stages \
	 SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	 SYNTH_LIBS="$$(call synthesis_libs,$$($(1)_LIBS))" SYNTH_LEFS="$$($(1)_LEFS)" \
	 SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_DONT_USE="$$(DONT_USE)" \
	 SYNTH_RESETS=rst_n SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	 $$(SYNTHESIZE) > $$(B_$(1))/logs/1_synth.log 2>&1 || { tail -30 $$(B_$(1))/logs/1_synth.log; exit 1; }

# Floorplan: outline, macros, pins (and the pad ring at the top)
$(1)_floorplan: $$(B_$(1))/2_floorplan.odb
$$(B_$(1))/2_floorplan.md5: $$(B_$(1))/1_synth.v $$($(1)_SDC) $$($(1)_LEFS) $$(filter %.lef,$$($(1)_VIEWS)) \
                           flow/setup.tcl flow/scan_common.tcl flow/outline.tcl flow/$(1)_floorplan.tcl FORCE
	$$(stamp)
$$(B_$(1))/2_floorplan.odb $$(B_$(1))/2_floorplan.def &: $$(B_$(1))/2_floorplan.md5
	$$(call route,$(1),flow/$(1)_floorplan.tcl,IN_NETLIST=$$(B_$(1))/1_synth.v,$$(B_$(1))/2_floorplan,$$(B_$(1))/logs/2_floorplan.log)

# Scan flops in place of plain ones
$(1)_scan: $$(B_$(1))/3_scan.odb
$$(B_$(1))/3_scan.md5: $$(B_$(1))/2_floorplan.odb $$($(1)_SDC) flow/setup.tcl flow/scan_common.tcl flow/scan_swap.tcl FORCE
	$$(stamp)
$$(B_$(1))/3_scan.odb $$(B_$(1))/3_scan.def &: $$(B_$(1))/3_scan.md5
	$$(call route,$(1),flow/scan_swap.tcl,IN_DB=$$(B_$(1))/2_floorplan.odb,$$(B_$(1))/3_scan,$$(B_$(1))/logs/3_scan.log)

# Power grid
$(1)_pdn: $$(B_$(1))/4_pdn.odb
$$(B_$(1))/4_pdn.md5: $$(B_$(1))/3_scan.odb $$($(1)_SDC) flow/setup.tcl flow/outline.tcl flow/$(1)_pdn.tcl FORCE
	$$(stamp)
$$(B_$(1))/4_pdn.odb $$(B_$(1))/4_pdn.def &: $$(B_$(1))/4_pdn.md5
	$$(call route,$(1),flow/$(1)_pdn.tcl,IN_DB=$$(B_$(1))/3_scan.odb,$$(B_$(1))/4_pdn,$$(B_$(1))/logs/4_pdn.log)

# First global placement, then the scan chains stitched by location
$(1)_global: $$(B_$(1))/5_global.odb
$$(B_$(1))/5_global.md5: $$(B_$(1))/4_pdn.odb $$($(1)_SDC) $$(filter %.lib,$$($(1)_VIEWS)) flow/setup.tcl \
                         flow/scan_common.tcl flow/global.tcl flow/scan_stitch.tcl FORCE
	$$(stamp)
$$(B_$(1))/5_global.odb $$(B_$(1))/5_global.def $$(B_$(1))/5_global.v $$(B_$(1))/scan_chains.txt &: $$(B_$(1))/5_global.md5
	$$(call route,$(1),flow/global.tcl,IN_DB=$$(B_$(1))/4_pdn.odb OUT_NETLIST=$$(B_$(1))/5_global.v,$$(B_$(1))/5_global,$$(B_$(1))/logs/5_global.log)

# Placement with repair, and the placed timing
$(1)_place: $$(B_$(1))/6_place.odb
$$(B_$(1))/6_place.md5: $$(B_$(1))/5_global.odb $$($(1)_SDC) flow/setup.tcl flow/place.tcl FORCE
	$$(stamp)
$$(B_$(1))/6_place.odb $$(B_$(1))/6_place.def &: $$(B_$(1))/6_place.md5
	$$(call route,$(1),flow/place.tcl,IN_DB=$$(B_$(1))/5_global.odb,$$(B_$(1))/6_place,$$(B_$(1))/logs/6_place.log)

# Picture of the placed level
$(1)_picture: $$(B_$(1))/$(1)_placed.png
$$(B_$(1))/$(1)_placed.png: $$(B_$(1))/6_place.def flow/picture.tcl
	@echo "$(1): picture"
	@LEF_FILES="$$($(1)_LEFS) $$(filter %.lef,$$($(1)_VIEWS))" IN_DEF=$$< OUT_PNG=$$@ \
	 QT_QPA_PLATFORM=offscreen $$(VIEWER) -no_init -no_splash -threads $$(THREADS) -exit flow/picture.tcl \
	 > $$(B_$(1))/logs/picture.log 2>&1 || { tail -20 $$(B_$(1))/logs/picture.log; exit 1; }
endef

$(foreach level,search tukuche,$(eval $(call level_rules,$(level))))

# ============================================================================
# Views of the hardened partition
# ============================================================================

# The chip level is built on the routed partition's views, or, where the flow
# stops at placement as in CI, on the placed partition's.  Both kinds are
# written under the same names, which the sign-off configuration reads, so a
# change of kind makes them again.
PARTITION_VIEWS ?= routed
ifeq ($(filter $(PARTITION_VIEWS),routed placed),)
  $(error PARTITION_VIEWS is $(PARTITION_VIEWS), neither routed nor placed)
endif

search_abstract: $(BUILD)/search/search.lef $(BUILD)/search/search_slow.lib $(BUILD)/search/search_typ.lib \
                 $(BUILD)/search/search_fast.lib

$(BUILD)/search/views_from: FORCE
	@mkdir -p $(@D)
	@echo $(PARTITION_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/search/abstract.md5 $(BUILD)/search/views.md5: $(BUILD)/search/views_from

# One corner a session, so that each view keeps its own clock-to-output
ifeq ($(PARTITION_VIEWS),placed)
$(BUILD)/search/abstract.md5: $(BUILD)/search/6_place.odb $(search_SDC) $(search_TYP_LIBS) $(search_FAST_LIBS) \
                              flow/setup.tcl flow/abstract.tcl FORCE
	$(stamp)
$(BUILD)/search/search.lef $(BUILD)/search/search_slow.lib &: $(BUILD)/search/abstract.md5
	$(call route,search,flow/abstract.tcl,IN_DB=$(BUILD)/search/6_place.odb CORNER=slow OUT_LEF=$(BUILD)/search/search.lef OUT_LIB=$(BUILD)/search/search_slow.lib,$(BUILD)/search/abstract_slow,$(BUILD)/search/logs/abstract_slow.log)
$(BUILD)/search/search_typ.lib: $(BUILD)/search/abstract.md5
	$(call route,search,flow/abstract.tcl,IN_DB=$(BUILD)/search/6_place.odb CORNER=typ CORNER_LIB_FILES="$(search_TYP_LIBS)" OUT_LIB=$@,$(BUILD)/search/abstract_typ,$(BUILD)/search/logs/abstract_typ.log)
$(BUILD)/search/search_fast.lib: $(BUILD)/search/abstract.md5
	$(call route,search,flow/abstract.tcl,IN_DB=$(BUILD)/search/6_place.odb CORNER=fast CORNER_LIB_FILES="$(search_FAST_LIBS)" OUT_LIB=$@,$(BUILD)/search/abstract_fast,$(BUILD)/search/logs/abstract_fast.log)
endif

# The chip level sees the partition through its views, and its chains pass
# through the partition's own
$(BUILD)/tukuche/2_floorplan.md5: $(BUILD)/search/search.lef $(BUILD)/search/reports/6_place_utilization.rpt
$(BUILD)/tukuche/5_global.md5: $(BUILD)/search/search_slow.lib $(BUILD)/search/scan_chains.txt
$(BUILD)/tukuche/6_place.md5: $(BUILD)/search/reports/6_place_utilization.rpt
$(BUILD)/search/reports/6_place_utilization.rpt: $(BUILD)/search/6_place.odb
export PARTITION_CHAINS      = $(BUILD)/search/scan_chains.txt
export PARTITION_UTILIZATION = $(BUILD)/search/reports/6_place_utilization.rpt

# Equivalence of the partition's netlists with its RTL
include tools/equivalence.mk

# ============================================================================
# CI
# ============================================================================

# The flow's tools, sign-off on the sources of both levels, the flow of both
# levels to global placement on the placed partition's views, early sign-off
# on those layouts, the floorplan check and the equivalence of the
# partition's netlists.  Each step logs to $(BUILD)/ci/STEP.log and adds its
# result and time to $(BUILD)/ci/steps.txt.  The sign-off configurations name
# build/, so CI runs there.
CI_SIGNOFF ?= lock,design,bench,coverage,mutants
CI_STEPS    = tools signoff-search signoff-tukuche bench-sim compare scan-en-check flow-search flow-tukuche early-search \
              early-tukuche floorplan equivalence
CI_MAKE     = $(MAKE) --no-print-directory PARTITION_VIEWS=placed

.PHONY: ci ci-flow ci-steps $(addprefix ci-,$(CI_STEPS))
ci: ci-tools ci-signoff-search ci-signoff-tukuche ci-bench-sim ci-compare ci-scan-en-check ci-flow
ci-flow: ci-flow-search ci-flow-tukuche ci-early-search ci-early-tukuche ci-floorplan ci-equivalence
ci-steps:
	@echo $(CI_STEPS)

# $(call ci_step,step,command)
define ci_step
	@test "$(BUILD)" = build || { echo "ci: BUILD is $(BUILD); the sign-off configurations read build/"; exit 1; }
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	 if ( $(2) ) > $(BUILD)/ci/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	 seconds=$$(( $$(date +%s) - start )); \
	 echo "$(1) $$result $$seconds" >> $(BUILD)/ci/steps.txt; \
	 printf "ci: %-16s %-7s %5d s\n" $(1) $$result $$seconds; \
	 if [ $$result = failed ]; then tail -25 $(BUILD)/ci/$(1).log; exit 1; fi
endef

ci-tools:
	$(call ci_step,tools,$(MAKE) --no-print-directory flow-tools)

ci-signoff-search:
	$(call ci_step,signoff-search,signoff run signoff/search.toml --only $(CI_SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff-ci/search)
ci-signoff-tukuche:
	$(call ci_step,signoff-tukuche,signoff run signoff/tukuche.toml --only $(CI_SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff-ci/tukuche)

ci-bench-sim:
	$(call ci_step,bench-sim,$(MAKE) --no-print-directory bench_sim)

ci-compare:
	$(call ci_step,compare,$(MAKE) --no-print-directory compare)

ci-scan-en-check:
	$(call ci_step,scan-en-check,$(MAKE) --no-print-directory scan_en_check)

ci-flow-search:
	$(call ci_step,flow-search,$(CI_MAKE) search_global)
ci-flow-tukuche: ci-flow-search
	$(call ci_step,flow-tukuche,$(CI_MAKE) search_abstract tukuche_global)

ci-early-search: ci-flow-search
	$(call ci_step,early-search,signoff run signoff/search.toml --early $(BUILD)/search/5_global.def -j $(THREADS) --out $(BUILD)/signoff-early/search)
ci-early-tukuche: ci-flow-tukuche
	$(call ci_step,early-tukuche,signoff run signoff/tukuche.toml --early $(BUILD)/tukuche/5_global.def -j $(THREADS) --out $(BUILD)/signoff-early/tukuche)

ci-floorplan: ci-flow-search ci-flow-tukuche
	$(call ci_step,floorplan,$(PYTHON) scripts/check_floorplan.py --chip $(BUILD)/tukuche/5_global.def --partition $(BUILD)/search/5_global.def)

ci-equivalence: ci-flow-search
	$(call ci_step,equivalence,$(CI_MAKE) equivalence)

clean:
	rm -rf $(BUILD)/search $(BUILD)/tukuche $(BUILD)/tools $(BUILD)/views $(BUILD)/handoff

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from the sources to GDS, a whole sign-off run of the
# partition and then of the chip, the synthesis area, the chip bench in the
# four-state simulator, the comparison with release 1.1 and its lockstep
# benches, the scan_en check at the RTL, and the project's own checks on the
# final layouts: the ADC keep-out, the ADC supply's nets and current density,
# TopMetal2 spacing, the IR split of both levels, utilization, insertion
# delay, skew and clock slew across both levels, flat timing and the port
# and ADC timing in every mode and corner, the scan shift, the four-state
# start-up, the pad list against the routed chip, the hand-off folder, the
# unit testbenches and the break region's derivation. Every step runs, each
# logs to $(SIGNOFF_LOGS)/STEP.log and adds its result to steps.txt there;
# the target fails if any step did.
SIGNOFF_CHIP = tukuche
SIGNOFF_STEPS = layout signoff-search signoff-$(SIGNOFF_CHIP) synth-area bench-sim compare scan-en-check lockstep keepout adc-supply-em adc-supply-net tm2 ir-split \
                utilization clocks flat-func-slow flat-func-typical flat-func-fast flat-shift-slow flat-shift-typical \
                flat-shift-fast port-func-slow port-func-typical port-func-fast port-shift-slow port-shift-typical \
                port-shift-fast scan-shift startup pad-list handoff unit breaks
SIGNOFF_LOGS  = $(BUILD)/signoff-steps/$(SIGNOFF_CHIP)

# A release run gives SIGNOFF_FLAGS=--release, which holds both levels to
# the release bars
SIGNOFF_FLAGS ?=
CHIP_DIR      = $(BUILD)/$(SIGNOFF_CHIP)
CHIP_SIGNOFF  = $(BUILD)/signoff/$(SIGNOFF_CHIP)
FINAL_CHIP    = $(CHIP_DIR)/final
FINAL_SEARCH  = $(BUILD)/search/final
SIGNOFF_LAYOUT = adc_views search_views search_gds search_finish tukuche_finish tukuche_gds

# The chip's signed-off netlist and parasitics for the flat and port timing
corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typical,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
corner_spef = $(CHIP_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef
FLAT_CHIP   = CHIP_NETLIST=$(CHIP_SIGNOFF)/layout/final.v
PORT_CHIP   = CHIP_NETLIST=$(FINAL_CHIP).v CHIP_PARASITICS=$(CHIP_SIGNOFF)/parasitics CHIP_SCAN_CHAINS=$(CHIP_DIR)/scan_chains.txt

# $(call signoff_step,step,command)
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	 if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	 seconds=$$(( $$(date +%s) - start )); \
	 echo "$(1) $$result $$seconds" >> $(SIGNOFF_LOGS)/steps.txt; \
	 printf "signoff: %-16s %-7s %5d s\n" $(1) $$result $$seconds; \
	 tail -3 $(SIGNOFF_LOGS)/$(1).log
endef

# $(call flat_step,mode,corner)
define flat_step
	$(call signoff_step,flat-$(1)-$(2),FLAT_MODE=$(1) FLAT_CORNER=$(2) BUILD=$(BUILD) $(FLAT_CHIP) CHIP_SPEF=$(call corner_spef,$(2)) $(TIMER) scripts/flat_timing.tcl)
endef

# $(call port_step,mode,corner)
define port_step
	$(call signoff_step,port-$(1)-$(2),mkdir -p $(BUILD)/port_timing && PORT_MODE=$(1) PORT_CORNER=$(2) BUILD=$(BUILD) $(PORT_CHIP) REPORTS=$(BUILD)/port_timing $(TIMER) scripts/port_timing.tcl)
endef

.PHONY: signoff
signoff:
	@test "$(BUILD)" = build || { echo "signoff: BUILD is $(BUILD); the sign-off configurations read build/"; exit 1; }
	@test "$(PARTITION_VIEWS)" = routed || { echo "signoff: the chip is signed off on the routed partition's views"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS)
	$(call signoff_step,layout,$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT))
	$(call signoff_step,signoff-search,signoff run signoff/search.toml -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call signoff_step,signoff-$(SIGNOFF_CHIP),signoff run signoff/$(SIGNOFF_CHIP).toml -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call signoff_step,synth-area,$(MAKE) --no-print-directory synth_area)
	$(call signoff_step,bench-sim,$(MAKE) --no-print-directory bench_sim)
	$(call signoff_step,compare,$(MAKE) --no-print-directory compare-release)
	$(call signoff_step,scan-en-check,$(MAKE) --no-print-directory scan_en_check)
	$(call signoff_step,lockstep,$(MAKE) --no-print-directory -k lane-lockstep channelizer-lockstep search-lockstep)
	$(call signoff_step,keepout,$(PYTHON) scripts/check_keepout.py --def $(FINAL_CHIP).def --gds $(FINAL_CHIP).gds --build $(BUILD))
	$(call signoff_step,adc-supply-em,$(PYTHON) scripts/check_adc_supply_em.py --def $(FINAL_CHIP).def --build $(BUILD))
	$(call signoff_step,adc-supply-net,$(PYTHON) scripts/check_adc_supply_net.py --def $(FINAL_CHIP).def --lvs $(CHIP_SIGNOFF)/lvs --build $(BUILD))
	$(call signoff_step,tm2,$(PYTHON) scripts/check_tm2.py --def $(FINAL_CHIP).def --gds $(FINAL_CHIP).gds --top tukuche --build $(BUILD))
	$(call signoff_step,ir-split,$(PYTHON) scripts/check_ir_split.py --chip $(CHIP_SIGNOFF)/report.json --partition $(BUILD)/signoff/search/report.json)
	$(call signoff_step,utilization,$(PYTHON) scripts/check_floorplan.py --chip $(BUILD)/tukuche/6_place.def --partition $(BUILD)/search/6_place.def)
	$(call signoff_step,clocks,FLAT_MODE=func FLAT_CORNER=slow BUILD=$(BUILD) $(FLAT_CHIP) CHIP_SPEF=$(call corner_spef,slow) $(ROUTE) scripts/clock_report.tcl)
	$(call flat_step,func,slow)
	$(call flat_step,func,typical)
	$(call flat_step,func,fast)
	$(call flat_step,shift,slow)
	$(call flat_step,shift,typical)
	$(call flat_step,shift,fast)
	$(call port_step,func,slow)
	$(call port_step,func,typical)
	$(call port_step,func,fast)
	$(call port_step,shift,slow)
	$(call port_step,shift,typical)
	$(call port_step,shift,fast)
	$(call signoff_step,scan-shift,$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_CHIP).v --netlist $(FINAL_SEARCH).v --chains $(CHIP_DIR)/scan_chains.txt --out $(BUILD)/scan_shift)
	$(call signoff_step,startup,$(PYTHON) scripts/startup_sim.py --netlist $(FINAL_CHIP).v --netlist $(FINAL_SEARCH).v --out $(BUILD)/startup)
	$(call signoff_step,pad-list,$(PYTHON) scripts/pad_list.py --def $(FINAL_CHIP).def --build $(BUILD) --check doc/pads.rst)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff HANDOFF_CHIP=$(CHIP_DIR))
	$(call signoff_step,unit,$(MAKE) --no-print-directory unit)
	$(call signoff_step,breaks,$(PYTHON) -m model.breaks --check)
	@echo "signoff: $$(grep -c ' passed ' $(SIGNOFF_LOGS)/steps.txt) of $$(wc -l < $(SIGNOFF_LOGS)/steps.txt) steps passed"
	@! grep -q ' failed ' $(SIGNOFF_LOGS)/steps.txt

# ============================================================================
# Earlier releases
# ============================================================================

# Each earlier release is rebuilt from the committed files of its commit:
# a clone of this repository checked out at that commit in
# $(BUILD)/release-N/tree (the hand-off names its commit), whose own build
# folder starts empty, and its own make signoff runs there (release 1.1 is the
# partition of release 1.0 with ECO 1 on the chip).  Its steps' results are in
# $(BUILD)/release-N/tree/build/signoff-steps/.  Not part of CI: each takes
# about an hour at 8 threads.
RELEASE_COMMIT_1.0 = 6ae8f188625158e0fb1539e01b86557a2f062226
RELEASE_COMMIT_1.1 = 665b5faf48a93182ed75707a840882bf94dae872

.PHONY: release-1.0 release-1.1
release-1.0 release-1.1: release-%:
	@git cat-file -e $(RELEASE_COMMIT_$*)^{commit} || { echo "release $*: commit $(RELEASE_COMMIT_$*) is not in this clone"; exit 1; }
	@rm -rf $(BUILD)/release-$* && mkdir -p $(BUILD)/release-$*
	@git clone -q --no-checkout . $(BUILD)/release-$*/tree
	@git -C $(BUILD)/release-$*/tree checkout -q --detach $(RELEASE_COMMIT_$*)
	@mkdir -p $(BUILD)/release-$*/tree/build
	@echo "release $*: files of $(RELEASE_COMMIT_$*) in $(BUILD)/release-$*/tree"
	@$(MAKE) --no-print-directory -C $(BUILD)/release-$*/tree signoff BUILD=build THREADS=$(THREADS) \
	   SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Clock tree, routing and the finished layout
ifeq ($(PARTITION_VIEWS),routed)
-include flow/backend.mk
-include flow/handoff.mk
endif
