# ----------------------------------------------------------------------------
# scan_en.mk : the scan_en check of the chip bench, at the RTL
# ----------------------------------------------------------------------------

# Included after compare.mk, whose kit models and source list it uses: the
# comparison's sources with scan_en_tb in place of the trace top.  The check
# runs once in the four-state simulator and once in Verilator, and a run
# passes only with BENCH PASS, no mismatch and its SCAN_EN CHECK line
# (Tukuche-PS Chip Testbench, section 8.3).

SCAN_EN      = $(BUILD)/scan_en
SCAN_EN_TOP  = tests/scan_en/scan_en_tb.sv
SCAN_EN_ARGS = +test=test_mode +scan_en_check

SCAN_EN_VERILATOR_FLAGS = --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
                          -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module scan_en_tb
SCAN_EN_SOURCES = $$($(PYTHON) tests/compare/compare.py files --rtl $(RTL) | tr ' ' '\n' | \
                     grep -v '^tests/compare/compare_tb.sv$$') $(SCAN_EN_TOP)

$(SCAN_EN)/sources.md5: FORCE
	@mkdir -p $(@D)
	@files="$(SCAN_EN_SOURCES)" && test -n "$$files" || exit 1; \
	 { echo "$(VERILATOR) $(SCAN_EN_VERILATOR_FLAGS)"; md5sum $$files $(COMPARE_MODELS); } > $@.new || exit 1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench's main process is one large function: generated files above
# COMPARE_SLOW_BYTES are compiled without optimization, as for the comparison
$(SCAN_EN)/obj/bench: $(SCAN_EN)/sources.md5
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "scan_en: bench build"
	@$(VERILATOR) $(SCAN_EN_VERILATOR_FLAGS) -Mdir $(@D) -o bench $(addprefix -v ,$(COMPARE_MODELS)) \
	  $(SCAN_EN_SOURCES) > $(SCAN_EN)/build.log 2>&1 || { tail -20 $(SCAN_EN)/build.log; exit 1; }
	@cd $(@D) && { \
	   $(MAKE) -f Vscan_en_tb.mk Vscan_en_tb__pch.h.fast.gch && \
	   for file in $$(ls *.cpp | grep -v Slow); do \
	     if [ $$(stat -c %s $$file) -gt $(COMPARE_SLOW_BYTES) ]; then \
	       $(MAKE) -f Vscan_en_tb.mk OPT_FAST=-O0 VK_PCH_I_FAST="-include Vscan_en_tb__pch.h" $${file%.cpp}.o || exit 1; \
	     fi; \
	   done && \
	   $(MAKE) -f Vscan_en_tb.mk VM_PARALLEL_BUILDS=1 -j $(COMPARE_JOBS); \
	 } >> $(abspath $(SCAN_EN))/build.log 2>&1 || { tail -20 $(SCAN_EN)/build.log; exit 1; }

.PHONY: scan_en_check
scan_en_check: $(SCAN_EN)/obj/bench
	@rm -rf $(SCAN_EN)/simulator $(SCAN_EN)/verilator
	@status=0; \
	 $(PYTHON) scripts/bench_sim.py --simulator SIMULATE_SCAN_EN --top-file $(SCAN_EN_TOP) \
	   --plusargs "$(SCAN_EN_ARGS)" --require "SCAN_EN CHECK:" --out $(SCAN_EN)/simulator --jobs 1 || status=1; \
	 $(PYTHON) scripts/bench_sim.py --binary $(abspath $(SCAN_EN)/obj/bench) \
	   --plusargs "$(SCAN_EN_ARGS) +verilator+seed+1 +verilator+rand+reset+1" --require "SCAN_EN CHECK:" \
	   --out $(SCAN_EN)/verilator --jobs 1 || status=1; \
	 grep -h "SCAN_EN CHECK:" $(SCAN_EN)/simulator/run00.log $(SCAN_EN)/verilator/run00.log; \
	 test $$status -eq 0
