# ----------------------------------------------------------------------------
# search_lockstep.mk : partition against release 1.1, clock for clock
# ----------------------------------------------------------------------------

# Included after unit.mk, whose simulator flags and kit models it uses. The
# reference is release 1.1's RTL, taken from its commit at build time with
# every module and package renamed by the suffix _release. The partition under
# test is SEARCH_LOCKSTEP_RTL, with release 1.1's lane in both copies. A run
# passes only on its bench's BENCH PASS line, with no BENCH FAIL and a clean
# exit.

SEARCH_LOCKSTEP          = $(BUILD)/unit/search_lockstep
SEARCH_LOCKSTEP_RTL     ?= $(RTL)
SEARCH_LOCKSTEP_COMMIT  ?= 3ccc222
SEARCH_LOCKSTEP_CLOCKS  ?= 2000000
SEARCH_LOCKSTEP_TIMEOUT ?= 3600
SEARCH_LOCKSTEP_LANES   ?= 3 4

# ============================================================================
# Sources
# ============================================================================

# Release 1.1 from git, renamed, and the partition under test with the
# released lane. The sources are laid out anew on every run and replace the
# previous ones only where they differ, so a bench is rebuilt only then.
$(SEARCH_LOCKSTEP)/sources.stamp: FORCE
	@command -v git > /dev/null || { echo "search-lockstep: git is not installed, release 1.1 cannot be extracted"; exit 1; }
	@git cat-file -e "$(SEARCH_LOCKSTEP_COMMIT)^{commit}" 2> /dev/null || \
	  { echo "search-lockstep: commit $(SEARCH_LOCKSTEP_COMMIT) of release 1.1 is not in this repository"; exit 1; }
	@rm -rf $(SEARCH_LOCKSTEP)/new
	@mkdir -p $(SEARCH_LOCKSTEP)/new/release $(SEARCH_LOCKSTEP)/new/reference $(SEARCH_LOCKSTEP)/new/design
	@git archive $(SEARCH_LOCKSTEP_COMMIT) rtl | tar -x -C $(SEARCH_LOCKSTEP)/new/release
	@test -f $(SEARCH_LOCKSTEP)/new/release/rtl/search.sv -a -f $(SEARCH_LOCKSTEP)/new/release/rtl/lane.sv || \
	  { echo "search-lockstep: commit $(SEARCH_LOCKSTEP_COMMIT) holds no rtl/search.sv or rtl/lane.sv"; exit 1; }
	@names=$$(sed -nE 's/^(module|package)[[:space:]]+([[:alnum:]_]+).*/\2/p' $(SEARCH_LOCKSTEP)/new/release/rtl/*.sv | paste -sd '|'); \
	 for file in $(SEARCH_LOCKSTEP)/new/release/rtl/*.sv; do \
	   name=$$(basename $$file .sv); \
	   sed -E "s/\b($$names)\b/\1_release/g" $$file > $(SEARCH_LOCKSTEP)/new/reference/$${name}_release.sv || exit 1; \
	 done
	@cp $(SEARCH_LOCKSTEP_RTL)/*.sv $(SEARCH_LOCKSTEP)/new/design/
	@cp $(SEARCH_LOCKSTEP)/new/release/rtl/lane.sv $(SEARCH_LOCKSTEP)/new/design/lane.sv
	@if [ -f $@ ] && diff -rq $(SEARCH_LOCKSTEP)/new $(SEARCH_LOCKSTEP)/sources > /dev/null 2>&1; then \
	   rm -rf $(SEARCH_LOCKSTEP)/new; \
	 else \
	   rm -rf $(SEARCH_LOCKSTEP)/sources && mv $(SEARCH_LOCKSTEP)/new $(SEARCH_LOCKSTEP)/sources && touch $@; \
	 fi

# ============================================================================
# Builds and runs
# ============================================================================

# $(call search_lockstep_run,lanes)
define search_lockstep_run
$(SEARCH_LOCKSTEP)/lanes$(1)/obj/bench: $(SEARCH_LOCKSTEP)/sources.stamp tests/unit/search_lockstep_tb.sv
	@mkdir -p $$(@D)
	@echo "search-lockstep: $(1) lanes, build"
	@$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module search_lockstep_tb -GLANES=$(1) \
	  -Mdir $$(@D) -o bench -y $(SEARCH_LOCKSTEP)/sources/design -y $(SEARCH_LOCKSTEP)/sources/reference $(addprefix -v ,$(UNIT_MODELS)) \
	  $(SEARCH_LOCKSTEP)/sources/design/tukuche_pkg.sv $(SEARCH_LOCKSTEP)/sources/reference/tukuche_pkg_release.sv tests/unit/search_lockstep_tb.sv \
	  > $(SEARCH_LOCKSTEP)/lanes$(1)/build.log 2>&1 || { tail -20 $(SEARCH_LOCKSTEP)/lanes$(1)/build.log; exit 1; }

$(SEARCH_LOCKSTEP)/lanes$(1).result: $(SEARCH_LOCKSTEP)/lanes$(1)/obj/bench FORCE
	@rm -f $$@
	@echo "search-lockstep: $(1) lanes, $(SEARCH_LOCKSTEP_CLOCKS) clocks"
	@( cd $(UNIT_ROOT) && exec timeout -k 10 $(SEARCH_LOCKSTEP_TIMEOUT) $(abspath $(SEARCH_LOCKSTEP)/lanes$(1)/obj/bench) \
	   +clocks=$(SEARCH_LOCKSTEP_CLOCKS) +verilator+seed+$(1) ) > $(SEARCH_LOCKSTEP)/lanes$(1).log 2>&1; code=$$$$?; \
	 if [ $$$$code -eq 124 ] || [ $$$$code -eq 137 ]; then verdict="failed, timed out after $(SEARCH_LOCKSTEP_TIMEOUT) s"; \
	 elif grep -q 'BENCH FAIL' $(SEARCH_LOCKSTEP)/lanes$(1).log; then verdict="failed, BENCH FAIL"; \
	 elif [ $$$$code -ne 0 ]; then verdict="failed, exit $$$$code"; \
	 elif ! grep -qx 'BENCH PASS' $(SEARCH_LOCKSTEP)/lanes$(1).log; then verdict="failed, no BENCH PASS line"; \
	 else verdict=passed; fi; \
	 echo "$$$$verdict" > $$@
endef

$(foreach lanes,$(SEARCH_LOCKSTEP_LANES),$(eval $(call search_lockstep_run,$(lanes))))

# ============================================================================
# Target
# ============================================================================

.PHONY: search-lockstep
search-lockstep: $(patsubst %,$(SEARCH_LOCKSTEP)/lanes%.result,$(SEARCH_LOCKSTEP_LANES))
	@status=0; \
	 for lanes in $(SEARCH_LOCKSTEP_LANES); do \
	   verdict=$$(cat $(SEARCH_LOCKSTEP)/lanes$$lanes.result); \
	   grep -E '^(ERROR|FIGURE)' $(SEARCH_LOCKSTEP)/lanes$$lanes.log | sed "s/^/search-lockstep: $$lanes lanes: /"; \
	   echo "search-lockstep: $$lanes lanes $$verdict, see $(SEARCH_LOCKSTEP)/lanes$$lanes.log"; \
	   [ "$$verdict" = passed ] || status=1; \
	 done; \
	 exit $$status
