# ----------------------------------------------------------------------------
# lane_lockstep.mk : lane against release 1.1's lane in lockstep
# ----------------------------------------------------------------------------

# Included after unit.mk, whose simulator flags and kit models it uses.  The
# reference lane is taken from the release commit at build time and renamed,
# so that both lanes elaborate side by side.

LANE_LOCKSTEP         = $(BUILD)/unit/lane_lockstep
LANE_LOCKSTEP_RTL    ?= $(RTL)
LANE_LOCKSTEP_COMMIT ?= 3ccc222
LANE_LOCKSTEP_CLOCKS ?= 2000000
LANE_LOCKSTEP_SEED   ?= 1

# Reference lane
$(LANE_LOCKSTEP)/lane_release.sv: FORCE
	@mkdir -p $(@D)
	@command -v git > /dev/null || { echo "lane-lockstep: git is not available"; exit 1; }
	@git cat-file -e $(LANE_LOCKSTEP_COMMIT):rtl/lane.sv 2> /dev/null || \
	 { echo "lane-lockstep: rtl/lane.sv of commit $(LANE_LOCKSTEP_COMMIT) is not available"; exit 1; }
	@git show $(LANE_LOCKSTEP_COMMIT):rtl/lane.sv | sed 's/^module lane\b/module lane_release/' > $@.new
	@grep -q '^module lane_release\b' $@.new || { echo "lane-lockstep: no lane module in commit $(LANE_LOCKSTEP_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Bench
$(LANE_LOCKSTEP)/obj/bench: $(LANE_LOCKSTEP)/lane_release.sv $(LANE_LOCKSTEP_RTL)/lane.sv \
                            $(LANE_LOCKSTEP_RTL)/clock_gate.sv tests/unit/lane_lockstep_tb.sv
	@mkdir -p $(@D)
	@echo "lane-lockstep: build"
	@$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module lane_lockstep_tb -Mdir $(@D) -o bench \
	  $(addprefix -v ,$(UNIT_MODELS)) $(LANE_LOCKSTEP_RTL)/clock_gate.sv $(LANE_LOCKSTEP_RTL)/lane.sv \
	  $(LANE_LOCKSTEP)/lane_release.sv tests/unit/lane_lockstep_tb.sv \
	  > $(LANE_LOCKSTEP)/build.log 2>&1 || { tail -20 $(LANE_LOCKSTEP)/build.log; exit 1; }

# Run, passing only on the bench's BENCH PASS line and a clean exit
.PHONY: lane-lockstep
lane-lockstep: $(LANE_LOCKSTEP)/obj/bench
	@echo "lane-lockstep: $(LANE_LOCKSTEP_CLOCKS) clocks, seed $(LANE_LOCKSTEP_SEED)"
	@timeout -k 10 $(UNIT_TIMEOUT) $(LANE_LOCKSTEP)/obj/bench +clocks=$(LANE_LOCKSTEP_CLOCKS) \
	   +verilator+seed+$(LANE_LOCKSTEP_SEED) > $(LANE_LOCKSTEP)/run.log 2>&1; code=$$?; \
	 grep -v '^- ' $(LANE_LOCKSTEP)/run.log | tail -8; \
	 if [ $$code -ne 0 ]; then echo "lane-lockstep: failed, exit $$code"; exit 1; \
	 elif grep -q 'BENCH FAIL' $(LANE_LOCKSTEP)/run.log || ! grep -qx 'BENCH PASS' $(LANE_LOCKSTEP)/run.log; then \
	   echo "lane-lockstep: failed"; exit 1; \
	 else echo "lane-lockstep: passed"; fi
