# ----------------------------------------------------------------------------
# compare.mk : clock-for-clock comparison with release 1.1's RTL
# ----------------------------------------------------------------------------

COMPARE          = $(BUILD)/compare
COMPARE_RELEASE ?= 3ccc222
COMPARE_RTL     ?= $(RTL)
COMPARE_JOBS    ?= 2
COMPARE_TIMEOUT ?= 900
COMPARE_TRACES   = tests/cases/compare
COMPARE_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON          ?= python3
VERILATOR       ?= verilator

COMPARE_MODELS = $(COMPARE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(COMPARE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The testbench's main process becomes one C++ function of about 400,000
# lines, which the compiler needs over half an hour to optimize.  Every
# generated file above 4 MB is therefore compiled without optimization and
# without the precompiled header, whose flags would not match, before the
# rest is compiled as usual.
COMPARE_VERILATOR_FLAGS = --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
                          -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module compare_tb
COMPARE_SLOW_BYTES      = 4000000

# ============================================================================
# Release 1.1's RTL
# ============================================================================

COMPARE_RELEASE_RTL = $(COMPARE)/release/rtl

# The bench reads the ID register's revision, which release 2.0 raised to
# 0x02. No compared port depends on it, so the copy of release 1.1 takes it.
# The bench's output_reset test fails on release 1.1's output port, whose
# OUTPUT reset cleared the out_ flops on any core edge; no compared port
# depends on those flops, so the copy takes the mend as well: their clear is
# chip reset alone.
$(COMPARE)/release/rtl.stamp: FORCE
	@git cat-file -e $(COMPARE_RELEASE)^{commit} 2>/dev/null || \
	 { echo "compare: commit $(COMPARE_RELEASE) of release 1.1 is not in this clone, fetch the history"; exit 1; }
	@if [ "$$(git rev-parse $(COMPARE_RELEASE)^{commit}) out_clear" != "$$(cat $@ 2>/dev/null)" ] || \
	    [ ! -f $(COMPARE_RELEASE_RTL)/tukuche.sv ]; then \
	   rm -rf $(COMPARE_RELEASE_RTL) && mkdir -p $(COMPARE)/release && \
	   git archive $(COMPARE_RELEASE) rtl | tar -x -C $(COMPARE)/release && \
	   test -f $(COMPARE_RELEASE_RTL)/tukuche.sv && \
	   sed -i "s/{16'h544B, 8'h01,/{16'h544B, 8'h02,/" $(COMPARE_RELEASE_RTL)/register_file.sv && \
	   grep -q "{16'h544B, 8'h02," $(COMPARE_RELEASE_RTL)/register_file.sv && \
	   perl -0pi -e 's/(posedge launch_clk or negedge )rst_n(\) begin\s*\n\s*if \(!)rst_n/$${1}core_rst_n$${2}core_rst_n/' \
	     $(COMPARE_RELEASE_RTL)/output_port.sv && \
	   grep -q "posedge launch_clk or negedge core_rst_n" $(COMPARE_RELEASE_RTL)/output_port.sv && \
	   echo "$$(git rev-parse $(COMPARE_RELEASE)^{commit}) out_clear" > $@ || \
	   { echo "compare: rtl/ of $(COMPARE_RELEASE) cannot be extracted"; rm -f $@; exit 1; }; \
	 fi

# ============================================================================
# Benches
# ============================================================================

# $(call compare_bench,variant,rtl folder,extra prerequisite)
define compare_bench
$(COMPARE)/$(1)/sources.md5: $(3) FORCE
	@mkdir -p $$(@D)
	@files=$$$$($(PYTHON) tests/compare/compare.py files --rtl $(2)) && test -n "$$$$files" || exit 1; \
	 { echo "$(VERILATOR) $(COMPARE_VERILATOR_FLAGS)"; md5sum $$$$files $(COMPARE_MODELS); } > $$@.new || exit 1
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(COMPARE)/$(1)/obj/bench: $(COMPARE)/$(1)/sources.md5
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "compare: $(1) bench from $(2), build"
	@$(VERILATOR) $(COMPARE_VERILATOR_FLAGS) -Mdir $$(@D) -o bench $(addprefix -v ,$(COMPARE_MODELS)) \
	  $$$$($(PYTHON) tests/compare/compare.py files --rtl $(2)) \
	  > $(COMPARE)/$(1)/build.log 2>&1 || { tail -20 $(COMPARE)/$(1)/build.log; exit 1; }
	@cd $$(@D) && { \
	   $(MAKE) -f Vcompare_tb.mk Vcompare_tb__pch.h.fast.gch && \
	   for file in $$$$(ls *.cpp | grep -v Slow); do \
	     if [ $$$$(stat -c %s $$$$file) -gt $(COMPARE_SLOW_BYTES) ]; then \
	       $(MAKE) -f Vcompare_tb.mk OPT_FAST=-O0 VK_PCH_I_FAST="-include Vcompare_tb__pch.h" $$$${file%.cpp}.o || exit 1; \
	     fi; \
	   done && \
	   $(MAKE) -f Vcompare_tb.mk VM_PARALLEL_BUILDS=1 -j $(COMPARE_JOBS); \
	 } >> $(abspath $(COMPARE))/$(1)/build.log 2>&1 || { tail -20 $(COMPARE)/$(1)/build.log; exit 1; }

endef

$(eval $(call compare_bench,release,$(COMPARE_RELEASE_RTL),$(COMPARE)/release/rtl.stamp))
$(eval $(call compare_bench,new,$(COMPARE_RTL),))

# ============================================================================
# Targets
# ============================================================================

COMPARE_RUN = $(PYTHON) tests/compare/compare.py run --jobs $(COMPARE_JOBS) --timeout $(COMPARE_TIMEOUT)

.PHONY: compare compare-release compare-trace FORCE
FORCE:

compare: $(COMPARE)/new/obj/bench
	@$(COMPARE_RUN) --bench $< --out $(COMPARE)/new/traces; status=$$?; \
	 $(PYTHON) tests/compare/compare.py diff --reference $(COMPARE_TRACES) --trace $(COMPARE)/new/traces && \
	 test $$status -eq 0

compare-release: $(COMPARE)/release/obj/bench $(COMPARE)/new/obj/bench
	@$(COMPARE_RUN) --bench $(COMPARE)/release/obj/bench --out $(COMPARE)/release/traces; status=$$?; \
	 $(COMPARE_RUN) --bench $(COMPARE)/new/obj/bench --out $(COMPARE)/new/traces || status=1; \
	 $(PYTHON) tests/compare/compare.py diff --reference $(COMPARE)/release/traces --trace $(COMPARE)/new/traces && \
	 test $$status -eq 0

# The committed traces are replaced only when every run of release 1.1
# passed its bench
compare-trace: $(COMPARE)/release/obj/bench
	@$(COMPARE_RUN) --bench $< --out $(COMPARE)/release/traces \
	  --banner "generated by make compare-trace (tests/compare/compare.py), do not edit" \
	  --banner "release 1.1: rtl/ of commit $$(cut -d' ' -f1 $(COMPARE)/release/rtl.stamp), ID revision set to 0x02, out_ flops cleared by chip reset alone"
	@rm -f $(COMPARE_TRACES)/*.trace.gz $(COMPARE_TRACES)/runs.txt
	@mkdir -p $(COMPARE_TRACES)
	@cp $(COMPARE)/release/traces/*.trace.gz $(COMPARE)/release/traces/runs.txt $(COMPARE_TRACES)/
	@echo "compare: $$(ls $(COMPARE_TRACES)/*.trace.gz | wc -l) traces in $(COMPARE_TRACES), $$(du -ck $(COMPARE_TRACES)/*.trace.gz | tail -1 | cut -f1) kB"
