# ----------------------------------------------------------------------------
# top_lockstep.mk : chip-level units against release 1.1 in lockstep
# ----------------------------------------------------------------------------

# Included after unit.mk, whose simulator flags and kit models it uses.  Each
# unit's release 1.1 modules are taken from the release commit at build time
# and renamed with a _release suffix, so that both versions elaborate side by
# side; the new modules come from $(TOP_LOCKSTEP_RTL).

TOP_LOCKSTEP          = $(BUILD)/unit/top_lockstep
TOP_LOCKSTEP_RTL     ?= $(RTL)
TOP_LOCKSTEP_COMMIT  ?= 3ccc222
TOP_LOCKSTEP_CLOCKS  ?= 1000000
TOP_LOCKSTEP_SEED    ?= 1
TOP_LOCKSTEP_TIMEOUT ?= 3600

TOP_LOCKSTEP_UNITS = record_fifo capture despreader history_port register_file ring_port

# Release modules of each unit
top_lockstep_modules_record_fifo   = record_fifo
top_lockstep_modules_capture       = capture adc_fifo sync_bit
top_lockstep_modules_despreader    = despreader despread_context symbol_engine chip_phase symbol_correlator break_check
top_lockstep_modules_history_port  = history_port
top_lockstep_modules_register_file = register_file tukuche_pkg
top_lockstep_modules_ring_port     = ring_port sync_bit

top_lockstep_empty :=
top_lockstep_space := $(top_lockstep_empty) $(top_lockstep_empty)

# $(call top_lockstep_unit,unit)
define top_lockstep_unit
$(TOP_LOCKSTEP)/$(1)/release.sv: FORCE
	@mkdir -p $$(@D)
	@command -v git > /dev/null || { echo "top-lockstep: git is not available"; exit 1; }
	@git rev-parse --verify --quiet $(TOP_LOCKSTEP_COMMIT)^{commit} > /dev/null || \
	 { echo "top-lockstep: commit $(TOP_LOCKSTEP_COMMIT) is not in this repository"; exit 1; }
	@for module in $(top_lockstep_modules_$(1)); do \
	   git cat-file -e $(TOP_LOCKSTEP_COMMIT):rtl/$$$$module.sv 2> /dev/null || \
	   { echo "top-lockstep: rtl/$$$$module.sv of commit $(TOP_LOCKSTEP_COMMIT) is not available"; exit 1; }; \
	 done
	@for module in $(top_lockstep_modules_$(1)); do git show $(TOP_LOCKSTEP_COMMIT):rtl/$$$$module.sv; done | \
	 sed -E 's/\b($(subst $(top_lockstep_space),|,$(strip $(top_lockstep_modules_$(1)))))\b/\1_release/g' > $$@.new
	@grep -q '^module $(1)_release\b' $$@.new || { echo "top-lockstep: no $(1) module in commit $(TOP_LOCKSTEP_COMMIT)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_LOCKSTEP)/$(1)/obj/bench: $(TOP_LOCKSTEP)/$(1)/release.sv $(wildcard $(TOP_LOCKSTEP_RTL)/*.sv) \
                                tests/unit/$(1)_lockstep_tb.sv tests/unit/top_lockstep.mk
	@mkdir -p $$(@D)
	@echo "top-lockstep: $(1), build"
	@$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module $(1)_lockstep_tb -Mdir $$(@D) -o bench \
	  -y $(TOP_LOCKSTEP_RTL) $(addprefix -v ,$(UNIT_MODELS)) $(TOP_LOCKSTEP_RTL)/tukuche_pkg.sv \
	  $(TOP_LOCKSTEP)/$(1)/release.sv tests/unit/$(1)_lockstep_tb.sv \
	  > $(TOP_LOCKSTEP)/$(1)/build.log 2>&1 || { tail -20 $(TOP_LOCKSTEP)/$(1)/build.log; exit 1; }
	@touch $$@

# The result file holds the verdict and the bench's summary line; a failing
# unit still writes it, so that every unit runs.
$(TOP_LOCKSTEP)/$(1).result: $(TOP_LOCKSTEP)/$(1)/obj/bench FORCE
	@rm -f $$@
	@( cd $(UNIT_ROOT) && exec timeout -k 10 $(TOP_LOCKSTEP_TIMEOUT) $(abspath $(TOP_LOCKSTEP)/$(1)/obj/bench) \
	   +clocks=$(TOP_LOCKSTEP_CLOCKS) +verilator+seed+$(TOP_LOCKSTEP_SEED) ) > $(TOP_LOCKSTEP)/$(1)/run.log 2>&1; code=$$$$?; \
	 if [ $$$$code -eq 124 ] || [ $$$$code -eq 137 ]; then verdict="failed, timed out after $(TOP_LOCKSTEP_TIMEOUT) s"; \
	 elif grep -q 'BENCH FAIL' $(TOP_LOCKSTEP)/$(1)/run.log; then verdict="failed, BENCH FAIL"; \
	 elif [ $$$$code -ne 0 ]; then verdict="failed, exit $$$$code"; \
	 elif ! grep -qx 'BENCH PASS' $(TOP_LOCKSTEP)/$(1)/run.log; then verdict="failed, no BENCH PASS line"; \
	 else verdict=passed; fi; \
	 echo "$(1): $$$$verdict; $$$$(grep '^$(1): ' $(TOP_LOCKSTEP)/$(1)/run.log | tail -1 | cut -d' ' -f2-)" > $$@
endef

$(foreach unit,$(TOP_LOCKSTEP_UNITS),$(eval $(call top_lockstep_unit,$(unit))))

TOP_LOCKSTEP_RESULTS = $(patsubst %,$(TOP_LOCKSTEP)/%.result,$(TOP_LOCKSTEP_UNITS))

# Every unit, passing only when each bench printed BENCH PASS
.PHONY: top-lockstep
top-lockstep: $(TOP_LOCKSTEP_RESULTS)
	@cat $(TOP_LOCKSTEP_RESULTS)
	@! grep -q ': failed' $(TOP_LOCKSTEP_RESULTS) || { echo "top-lockstep: failed"; exit 1; }
	@echo "top-lockstep: passed"
