# ----------------------------------------------------------------------------
# unit.mk : unit testbenches on the RTL
# ----------------------------------------------------------------------------

# Every case runs in Verilator on rtl/.  A case logs to $(UNIT)/rtl/CASE.log
# and passes only on its bench's BENCH PASS line, with no BENCH FAIL and a
# clean exit within UNIT_TIMEOUT seconds.

UNIT          = $(BUILD)/unit
UNIT_JOBS    ?= 4
UNIT_TIMEOUT ?= 300
UNIT_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERILATOR    ?= verilator

# The benches open tests/cases/ from the folder that they run in
UNIT_ROOT    ?= $(CURDIR)

# The make file that includes this one, for the make of the cases
UNIT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# ============================================================================
# Builds
# ============================================================================

# The kit's clock gate and SRAM models
UNIT_MODELS = $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The SRAM models' functional view.  Unreset flops start at zero unless a run
# asks for random values.
UNIT_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-SPECIFYIGN \
                       -Wno-TIMESCALEMOD --x-initial unique -DFUNCTIONAL +libext+.sv

UNIT_BENCHES = channelizer despreader search3 search4 periphery

unit_source_channelizer = channelizer_tb
unit_source_despreader  = despreader_tb
unit_source_search3     = search_tb
unit_source_search4     = search_tb
unit_source_periphery   = periphery_tb
unit_params_search3     = -GLANES=3
unit_params_search4     = -GLANES=4

UNIT_RTL_rtl     = rtl
UNIT_BENCHES_rtl = tests/unit
UNIT_DEPS_rtl    = $(wildcard rtl/*.sv) $(wildcard tests/unit/*.sv)

# $(call unit_build,variant,bench)
define unit_build
$(UNIT)/$(1)/$(2)/obj/bench: $(UNIT_DEPS_$(1)) tests/unit/unit.mk
	@mkdir -p $$(@D)
	@echo "unit: $(1) $(2), build"
	@$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module $(unit_source_$(2)) $(unit_params_$(2)) \
	  -Mdir $$(@D) -o bench -y $(UNIT_RTL_$(1)) $(addprefix -v ,$(UNIT_MODELS)) \
	  $(UNIT_RTL_$(1))/tukuche_pkg.sv $(UNIT_BENCHES_$(1))/$(unit_source_$(2)).sv \
	  > $(UNIT)/$(1)/$(2)/build.log 2>&1 || { tail -20 $(UNIT)/$(1)/$(2)/build.log; exit 1; }
	@touch $$@
endef

$(foreach variant,rtl,$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_build,$(variant),$(bench)))))

# ============================================================================
# Cases
# ============================================================================

UNIT_CASES :=

# $(call unit_case,name,bench,plusargs)
define unit_case
UNIT_CASES += $(1)
unit_bench_$(1) = $(2)
unit_args_$(1) = $(3)
endef

# Channelizer at the four ADC rates, and nominal from random flop values
$(foreach rate,nominal fast slow edge,$(eval $(call unit_case,channelizer_$(rate),channelizer,+rate=$(rate) +verilator+seed+1)))
$(foreach seed,1 2 3,$(eval $(call unit_case,channelizer_random$(seed),channelizer,+verilator+rand+reset+2 +verilator+seed+$(seed))))

$(foreach case,multi restart noise reset timing cancel lag,$(eval $(call unit_case,despreader_$(case),despreader,+case=$(case) +verilator+seed+1)))

# Search at every lane count, and with a frame every 23 clocks (overload sets its own)
UNIT_SEARCH_CASES = frames short fullscale dwell3 overload reset
$(foreach lanes,3 4,$(foreach case,$(UNIT_SEARCH_CASES),\
  $(eval $(call unit_case,search$(lanes)_$(case),search$(lanes),+case=$(case) +verilator+seed+1))))
$(foreach lanes,3 4,$(foreach case,$(filter-out overload,$(UNIT_SEARCH_CASES)),\
  $(eval $(call unit_case,search$(lanes)_$(case)_frame23,search$(lanes),+case=$(case) +frame=23 +verilator+seed+1))))

# Resets released inside a boundary tag's sample group, from random flop and
# SRAM values, so that an accumulator word read before its first write shows
$(foreach lanes,3 4,$(eval $(call unit_case,search$(lanes)_reset_group,search$(lanes),\
  +case=reset_group +verilator+rand+reset+2 +verilator+seed+1)))

# Equal peak values across two phases, across the two accumulator words of
# one phase, and both, from tests/compare/tie_cases.py
UNIT_TIE_CASES = ties_phase ties_word ties_both
$(foreach lanes,3 4,$(foreach case,$(UNIT_TIE_CASES),\
  $(eval $(call unit_case,search$(lanes)_$(case),search$(lanes),+case=$(case) +folder=tests/cases/compare/ +verilator+seed+1))))

$(eval $(call unit_case,periphery,periphery,+verilator+seed+1))

$(eval $(call unit_case,despreader_break,despreader,+case=break +verilator+seed+1))

UNIT_RESULTS = $(patsubst %,$(UNIT)/rtl/%.result,$(UNIT_CASES)) $(UNIT)/rtl/search2_elaboration.result

# The partition at LANES = 2 must stop elaboration with its message.  The
# lint makes that message alone an error, since -Wno-fatal would demote it and
# other warnings would stop the lint without it.
UNIT_LANES2_MESSAGE = search: LANES = 2 is not supported, only 3 or 4 lanes search eight bins
UNIT_LANES2_LOG     = $(UNIT)/rtl/search2_elaboration.log

$(UNIT)/rtl/search2_elaboration.result: $(wildcard rtl/*.sv) tests/unit/unit.mk FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	 $(VERILATOR) --lint-only --timing -Wno-fatal -Werror-USERFATAL -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL \
	   --top-module search -GLANES=2 -y $(UNIT_RTL_rtl) $(addprefix -v ,$(UNIT_MODELS)) \
	   $(UNIT_RTL_rtl)/tukuche_pkg.sv $(UNIT_RTL_rtl)/search.sv > $(UNIT_LANES2_LOG) 2>&1; code=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ $$code -eq 0 ]; then verdict="failed, LANES = 2 elaborated"; \
	 elif ! grep '^%Error-USERFATAL: ' $(UNIT_LANES2_LOG) | grep -qF '$(UNIT_LANES2_MESSAGE)'; then \
	   verdict="failed, no LANES message"; \
	 elif grep '^%Error' $(UNIT_LANES2_LOG) | grep -qv -e '^%Error-USERFATAL: ' -e '^%Error: Exiting due to'; then \
	   verdict="failed, other elaboration errors"; \
	 else verdict=passed; fi; \
	 echo "$$seconds $$verdict" > $@

# $(call unit_run,variant,case): the case's result file holds its verdict and
# seconds; a failing case still makes its result, so that every case runs
define unit_run
$(UNIT)/$(1)/$(2).result: $(UNIT)/$(1)/$(unit_bench_$(2))/obj/bench FORCE
	@rm -f $$@
	@start=$$$$(date +%s); \
	 ( cd $(UNIT_ROOT) && exec timeout -k 10 $(UNIT_TIMEOUT) $(abspath $(UNIT)/$(1)/$(unit_bench_$(2))/obj/bench) \
	   $(unit_args_$(2)) ) > $(UNIT)/$(1)/$(2).log 2>&1; code=$$$$?; \
	 seconds=$$$$(( $$$$(date +%s) - start )); \
	 if [ $$$$code -eq 124 ] || [ $$$$code -eq 137 ]; then verdict="failed, timed out after $(UNIT_TIMEOUT) s"; \
	 elif grep -q 'BENCH FAIL' $(UNIT)/$(1)/$(2).log; then verdict="failed, BENCH FAIL"; \
	 elif [ $$$$code -ne 0 ]; then verdict="failed, exit $$$$code"; \
	 elif ! grep -qx 'BENCH PASS' $(UNIT)/$(1)/$(2).log; then verdict="failed, no BENCH PASS line"; \
	 else verdict=passed; fi; \
	 echo "$$$$seconds $$$$verdict" > $$@
endef

$(foreach case,$(UNIT_CASES),$(eval $(call unit_run,rtl,$(case))))

# ============================================================================
# Target
# ============================================================================

# The cases run in a make of their own with at most UNIT_JOBS jobs.  A case
# without a result (its bench did not build) fails.
.PHONY: unit unit-cases
unit-cases: $(UNIT_RESULTS)

unit:
	@mkdir -p $(UNIT)
	@rm -f $(UNIT)/rtl/*.result $(UNIT)/results.txt
	@$(MAKE) --no-print-directory -f $(UNIT_MAKEFILE) -k -j $(UNIT_JOBS) unit-cases; status=$$?; \
	 for result in $(UNIT_RESULTS); do \
	   name=$${result#$(UNIT)/}; name=$${name%.result}; \
	   if [ -f $$result ]; then read seconds verdict < $$result; \
	   else seconds=0; verdict="failed, no result (see its build.log)"; fi; \
	   printf "%-8s %-32s %5s s  %s\n" $${name%%/*} $${name#*/} $$seconds "$$verdict"; \
	 done > $(UNIT)/results.txt; \
	 grep -v '  passed$$' $(UNIT)/results.txt | sed 's/^/unit: /'; \
	 echo "unit: $$(grep -c '  passed$$' $(UNIT)/results.txt) of $$(wc -l < $(UNIT)/results.txt) cases passed, see $(UNIT)/results.txt"; \
	 test $$status -eq 0 && ! grep -qv '  passed$$' $(UNIT)/results.txt
