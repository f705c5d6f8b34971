# ----------------------------------------------------------------------------
# channelizer_lockstep.mk : channelizer against release 1.1, clock by clock
# ----------------------------------------------------------------------------

# Included after unit.mk, whose simulator flags and kit models it uses.  The
# channelizer of release 1.1 is taken from its commit at build time, with its
# module names suffixed, and runs beside the channelizer of
# CHANNELIZER_LOCKSTEP_RTL.  A run passes only on the bench's BENCH PASS line,
# with no BENCH FAIL and a clean exit within CHANNELIZER_LOCKSTEP_TIMEOUT
# seconds.

CHANNELIZER_LOCKSTEP          = $(BUILD)/unit/channelizer_lockstep
CHANNELIZER_LOCKSTEP_RTL     ?= $(RTL)
CHANNELIZER_LOCKSTEP_COMMIT  ?= 3ccc222
CHANNELIZER_LOCKSTEP_CLOCKS  ?= 2500000
CHANNELIZER_LOCKSTEP_TIMEOUT ?= 1800

CHANNELIZER_LOCKSTEP_MODULES = channelizer polyphase_filter polyphase_coefficients channel_dft \
                               twiddle_rotator resampler resampler_coefficients

# Each run starts the unreset flops of both channelizers at zero, or at random values
CHANNELIZER_LOCKSTEP_RUNS        = zero random
channelizer_lockstep_args_zero   = +verilator+seed+1
channelizer_lockstep_args_random = +verilator+rand+reset+2 +verilator+seed+2

channelizer_lockstep_empty :=
channelizer_lockstep_names  = $(subst $(channelizer_lockstep_empty) ,|,$(strip $(CHANNELIZER_LOCKSTEP_MODULES)))

# ============================================================================
# Reference
# ============================================================================

# Read again on every call, so that a missing git or commit always fails
$(CHANNELIZER_LOCKSTEP)/release11.sv: FORCE
	@mkdir -p $(@D)
	@command -v git > /dev/null || { echo "channelizer-lockstep: git is not available"; exit 1; }
	@git rev-parse --verify --quiet '$(CHANNELIZER_LOCKSTEP_COMMIT)^{commit}' > /dev/null || \
	 { echo "channelizer-lockstep: commit $(CHANNELIZER_LOCKSTEP_COMMIT) (release 1.1) is not available"; exit 1; }
	@rm -f $@.new
	@for module in $(CHANNELIZER_LOCKSTEP_MODULES); do \
	   git show $(CHANNELIZER_LOCKSTEP_COMMIT):rtl/$$module.sv >> $@.new 2> /dev/null || \
	   { echo "channelizer-lockstep: rtl/$$module.sv of commit $(CHANNELIZER_LOCKSTEP_COMMIT) is not available"; \
	     rm -f $@.new; exit 1; }; \
	 done
	@sed -i -E 's/\b($(channelizer_lockstep_names))\b/\1_release11/g' $@.new
	@grep -q '^module channelizer_release11\b' $@.new || \
	 { echo "channelizer-lockstep: no channelizer module in commit $(CHANNELIZER_LOCKSTEP_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Bench
# ============================================================================

$(CHANNELIZER_LOCKSTEP)/obj/bench: $(CHANNELIZER_LOCKSTEP)/release11.sv tests/unit/channelizer_lockstep_tb.sv \
                                   tests/unit/channelizer_lockstep.mk \
                                   $(patsubst %,$(CHANNELIZER_LOCKSTEP_RTL)/%.sv,$(CHANNELIZER_LOCKSTEP_MODULES))
	@mkdir -p $(@D)
	@echo "channelizer-lockstep: build against $(CHANNELIZER_LOCKSTEP_RTL)"
	@$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module channelizer_lockstep_tb -Mdir $(@D) -o bench \
	  -y $(CHANNELIZER_LOCKSTEP_RTL) $(addprefix -v ,$(UNIT_MODELS)) $(CHANNELIZER_LOCKSTEP)/release11.sv \
	  tests/unit/channelizer_lockstep_tb.sv > $(CHANNELIZER_LOCKSTEP)/build.log 2>&1 || \
	  { tail -20 $(CHANNELIZER_LOCKSTEP)/build.log; exit 1; }
	@touch $@

# $(call channelizer_lockstep_run,run): the run's result file holds its
# verdict and seconds
define channelizer_lockstep_run
$(CHANNELIZER_LOCKSTEP)/$(1).result: $(CHANNELIZER_LOCKSTEP)/obj/bench FORCE
	@rm -f $$@
	@echo "channelizer-lockstep: run $(1), $(CHANNELIZER_LOCKSTEP_CLOCKS) clocks"
	@start=$$$$(date +%s); \
	 timeout -k 10 $(CHANNELIZER_LOCKSTEP_TIMEOUT) $(abspath $(CHANNELIZER_LOCKSTEP)/obj/bench) \
	   $(channelizer_lockstep_args_$(1)) +clocks=$(CHANNELIZER_LOCKSTEP_CLOCKS) \
	   > $(CHANNELIZER_LOCKSTEP)/$(1).log 2>&1; code=$$$$?; \
	 seconds=$$$$(( $$$$(date +%s) - start )); \
	 if [ $$$$code -eq 124 ] || [ $$$$code -eq 137 ]; then verdict="failed, timed out after $(CHANNELIZER_LOCKSTEP_TIMEOUT) s"; \
	 elif grep -q 'BENCH FAIL' $(CHANNELIZER_LOCKSTEP)/$(1).log; then verdict="failed, BENCH FAIL"; \
	 elif [ $$$$code -ne 0 ]; then verdict="failed, exit $$$$code"; \
	 elif ! grep -qx 'BENCH PASS' $(CHANNELIZER_LOCKSTEP)/$(1).log; then verdict="failed, no BENCH PASS line"; \
	 else verdict=passed; fi; \
	 echo "$$$$seconds $$$$verdict" > $$@
endef

$(foreach run,$(CHANNELIZER_LOCKSTEP_RUNS),$(eval $(call channelizer_lockstep_run,$(run))))

# ============================================================================
# Target
# ============================================================================

.PHONY: channelizer-lockstep
channelizer-lockstep: $(patsubst %,$(CHANNELIZER_LOCKSTEP)/%.result,$(CHANNELIZER_LOCKSTEP_RUNS))
	@status=0; \
	 for run in $(CHANNELIZER_LOCKSTEP_RUNS); do \
	   read seconds verdict < $(CHANNELIZER_LOCKSTEP)/$$run.result; \
	   grep -h '^clocks compared\|^samples\|^core resets' $(CHANNELIZER_LOCKSTEP)/$$run.log | \
	     sed "s/^/channelizer-lockstep: $$run: /"; \
	   echo "channelizer-lockstep: $$run: $$verdict in $$seconds s, see $(CHANNELIZER_LOCKSTEP)/$$run.log"; \
	   [ "$$verdict" = passed ] || status=1; \
	 done; \
	 if [ $$status -eq 0 ]; then echo "channelizer-lockstep: passed"; else echo "channelizer-lockstep: failed"; fi; \
	 exit $$status
