# ----------------------------------------------------------------------------
# tools.mk : commands that run each stage
# ----------------------------------------------------------------------------

# Synthesis: tools/synth.tcl reads the SYNTH_* variables
SYNTHESIZE = gatesyn tools/synth.tcl

# Router: runs one OpenROAD-command script of flow/, with its log
ROUTE = laypnr -no_init -no_splash -threads $(THREADS) -exit

# gatesyn stops with MAP-001 on the analog pad's pad-to-pad arc of 1,000 ns
# in the kit's slow pad library, so synthesis reads a copy without the arcs
# of that cell; the router and sign-off read the kit's file.
SYNTH_IO_SLOW = $(BUILD)/tools/sg13g2_io_slow_synthesis.lib
synthesis_libs = $(patsubst $(IO_SLOW),$(SYNTH_IO_SLOW),$(1))

$(SYNTH_IO_SLOW): $(IO_SLOW) tools/trim_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) tools/trim_liberty.py --cell sg13g2_IOPadAnalog $(IO_SLOW) > $@

# Tools of the flow, which no package brings: each must answer --version
FLOW_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: flow-tools
flow-tools:
	@mkdir -p $(BUILD)/tools
	@for tool in $(FLOW_TOOLS); do \
	   command -v $$tool > /dev/null || { echo "flow tools: $$tool is not installed"; exit 1; }; \
	   $$tool --version > $(BUILD)/tools/$$tool.version 2>&1 || { echo "flow tools: $$tool does not run"; exit 1; }; \
	   echo "flow tools: $$(head -1 $(BUILD)/tools/$$tool.version)"; \
	 done

# Timer of the flat and port timing steps: OpenSTA, since laypnr has no
# command that turns on the arcs through asynchronous clears and presets
# (README.rst, section 5)
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

# Clock tree: the tree builder spends skew on timing unless it is bounded
export CTS_ARGS ?= -max_skew 0.15

# Simulator: four states from X, the testbench's top named tb, one fixed
# seed; the timing paths and checks of the kit's cell models are off.  A
# file list is appended as the last argument.
SIMULATE = poppy sim --top tb --seed 1 -nospecify -f
export SIMULATE

# The chip bench's runs in the same simulator, its top tukuche_tb
SIMULATE_BENCH = poppy sim --top tukuche_tb --seed 1 -nospecify -f
export SIMULATE_BENCH

# The scan_en check: the chip bench under its own top scan_en_tb
SIMULATE_SCAN_EN = poppy sim --top scan_en_tb --seed 1 -nospecify -f
export SIMULATE_SCAN_EN
