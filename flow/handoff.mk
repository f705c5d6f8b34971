# ----------------------------------------------------------------------------
# handoff.mk : chip views and the hand-off folder
# ----------------------------------------------------------------------------

.PHONY: chip_views handoff handoff_check

# Output folder, and the chip's folder that it is built from: final.odb,
# final.def, final.v and final.gds of a routed chip, such as that of an ECO.
# The chip views and the corner parasitics of both levels are written to
# HANDOFF_VIEWS.  The partition is always that of $(BUILD)/search.
HANDOFF       ?= $(BUILD)/handoff
HANDOFF_CHIP  ?= $(BUILD)/tukuche
HANDOFF_VIEWS ?= $(HANDOFF_CHIP)
HANDOFF_SPEF   = $(HANDOFF_VIEWS)/parasitics

# ============================================================================
# Corner parasitics
# ============================================================================

# The kit's patterns rules at typical, and at slow and fast the same rules
# with their capacitance scaled, as sign-off scales its corners.  The kit's
# magic-derived corner rules give about 2.5 times this capacitance and are
# not used.
RCX_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RCX_NOMINAL     = $(RCX_DIR)/IHP_rcx_patterns.rules
RCX_BUILD      ?= $(BUILD)/rcx
RCX_FACTOR_slow = 1.12
RCX_FACTOR_typ  = 1.0
RCX_FACTOR_fast = 0.88
RCX_slow        = $(RCX_BUILD)/IHP_rcx_patterns_slow.rules
RCX_typ         = $(RCX_NOMINAL)
RCX_fast        = $(RCX_BUILD)/IHP_rcx_patterns_fast.rules

# $(call factor_stamp,factor): a content stamp that holds the factor too
define factor_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "factor $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: handoff_rules
handoff_rules: $(RCX_slow) $(RCX_fast)

# $(call rcx_corner,corner): the scaled rules of one corner
define rcx_corner
$(RCX_BUILD)/IHP_rcx_patterns_$(1).md5: $(RCX_NOMINAL) flow/rcx_corner_rules.py FORCE
	$$(call factor_stamp,$(RCX_FACTOR_$(1)))
$(RCX_$(1)): $(RCX_BUILD)/IHP_rcx_patterns_$(1).md5
	$(PYTHON) flow/rcx_corner_rules.py --rules $(RCX_NOMINAL) --factor $(RCX_FACTOR_$(1)) --out $$@
endef
$(foreach corner,slow fast,$(eval $(call rcx_corner,$(corner))))

HANDOFF_CORNERS = slow typ fast
handoff_db_search  = $(BUILD)/search/final.odb
handoff_db_tukuche = $(HANDOFF_CHIP)/final.odb

# $(call handoff_extraction,level,corner): one session a corner
define handoff_extraction
$(HANDOFF_SPEF)/$(1)_$(2).md5: $(handoff_db_$(1)) $(RCX_$(2)) flow/handoff_extract.tcl FORCE
	$$(call factor_stamp,$(RCX_FACTOR_$(2)))
$(HANDOFF_SPEF)/$(1)_$(2).spef: $(HANDOFF_SPEF)/$(1)_$(2).md5
	@mkdir -p $(HANDOFF_VIEWS)/logs
	$$(call route,$(1),flow/handoff_extract.tcl,IN_DB=$(handoff_db_$(1)) CORNER=$(2) RCX_RULES=$(RCX_$(2)) RCX_FACTOR=$(RCX_FACTOR_$(2)) OUT_SPEF=$$@,$(HANDOFF_SPEF)/$(1)_$(2),$(HANDOFF_VIEWS)/logs/12_extract_$(1)_$(2).log)
endef
$(foreach level,search tukuche,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_extraction,$(level),$(corner)))))

# ============================================================================
# Chip views
# ============================================================================

IO_TYP  = $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
ADC_TYP = views/adc_dual10_typ.lib

tukuche_TYP_LIBS = $(CELL_TYP) $(IO_TYP) $(call sram_typ,$(SRAM32)) $(ADC_TYP) $(BUILD)/search/search_typ.lib

CHIP_DB   = IN_DB=$(HANDOFF_CHIP)/final.odb
CHIP_SDCS = FUNC_SDC=$(HANDOFF_VIEWS)/tukuche_func.sdc SHIFT_SDC=$(HANDOFF_VIEWS)/tukuche_shift.sdc

chip_views: $(HANDOFF_VIEWS)/tukuche.lef $(HANDOFF_VIEWS)/tukuche_func.sdc $(HANDOFF_VIEWS)/tukuche_shift.sdc \
            $(HANDOFF_VIEWS)/tukuche_slow.lib $(HANDOFF_VIEWS)/tukuche_typ.lib $(HANDOFF_VIEWS)/tukuche_fast.lib

$(HANDOFF_VIEWS)/chip_views.md5: $(HANDOFF_CHIP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/tukuche_$(corner).spef) \
                                 $(tukuche_SDC) $(tukuche_LIBS) $(filter %.lib,$(tukuche_VIEWS)) $(tukuche_TYP_LIBS) \
                                 $(tukuche_FAST_LIBS) flow/setup.tcl flow/corners.tcl flow/chip_views.tcl FORCE
	$(stamp)

# Abstract and the constraints of both modes, then one Liberty view a corner
# timed with those constraints and that corner's parasitics
$(HANDOFF_VIEWS)/tukuche.lef $(HANDOFF_VIEWS)/tukuche_func.sdc $(HANDOFF_VIEWS)/tukuche_shift.sdc &: $(HANDOFF_VIEWS)/chip_views.md5
	@mkdir -p $(HANDOFF_VIEWS)/logs
	$(call route,tukuche,flow/chip_views.tcl,$(CHIP_DB) CORNER=slow $(CHIP_SDCS) OUT_LEF=$(HANDOFF_VIEWS)/tukuche.lef,$(HANDOFF_VIEWS)/chip_views,$(HANDOFF_VIEWS)/logs/12_views_constraints.log)
$(HANDOFF_VIEWS)/tukuche_slow.lib: $(HANDOFF_VIEWS)/chip_views.md5 $(HANDOFF_VIEWS)/tukuche_func.sdc
	$(call route,tukuche,flow/chip_views.tcl,$(CHIP_DB) CORNER=slow $(CHIP_SDCS) IN_SPEF=$(HANDOFF_SPEF)/tukuche_slow.spef OUT_LIB=$@,$(HANDOFF_VIEWS)/chip_views_slow,$(HANDOFF_VIEWS)/logs/12_views_slow.log)
$(HANDOFF_VIEWS)/tukuche_typ.lib: $(HANDOFF_VIEWS)/chip_views.md5 $(HANDOFF_VIEWS)/tukuche_func.sdc
	$(call route,tukuche,flow/chip_views.tcl,$(CHIP_DB) CORNER=typ CORNER_LIB_FILES="$(tukuche_TYP_LIBS)" $(CHIP_SDCS) IN_SPEF=$(HANDOFF_SPEF)/tukuche_typ.spef OUT_LIB=$@,$(HANDOFF_VIEWS)/chip_views_typ,$(HANDOFF_VIEWS)/logs/12_views_typ.log)
$(HANDOFF_VIEWS)/tukuche_fast.lib: $(HANDOFF_VIEWS)/chip_views.md5 $(HANDOFF_VIEWS)/tukuche_func.sdc
	$(call route,tukuche,flow/chip_views.tcl,$(CHIP_DB) CORNER=fast CORNER_LIB_FILES="$(tukuche_FAST_LIBS)" $(CHIP_SDCS) IN_SPEF=$(HANDOFF_SPEF)/tukuche_fast.spef OUT_LIB=$@,$(HANDOFF_VIEWS)/chip_views_fast,$(HANDOFF_VIEWS)/logs/12_views_fast.log)

# ============================================================================
# Hand-off folder
# ============================================================================

# Name in the folder and the file it is copied from
HANDOFF_COPIES = \
  tukuche.gds:$(HANDOFF_CHIP)/final.gds \
  tukuche.lef:$(HANDOFF_VIEWS)/tukuche.lef \
  tukuche_slow.lib:$(HANDOFF_VIEWS)/tukuche_slow.lib \
  tukuche_typ.lib:$(HANDOFF_VIEWS)/tukuche_typ.lib \
  tukuche_fast.lib:$(HANDOFF_VIEWS)/tukuche_fast.lib \
  tukuche.v:$(HANDOFF_CHIP)/final.v \
  search.v:$(BUILD)/search/final.v \
  tukuche_slow.spef:$(HANDOFF_SPEF)/tukuche_slow.spef \
  tukuche_typ.spef:$(HANDOFF_SPEF)/tukuche_typ.spef \
  tukuche_fast.spef:$(HANDOFF_SPEF)/tukuche_fast.spef \
  search_slow.spef:$(HANDOFF_SPEF)/search_slow.spef \
  search_typ.spef:$(HANDOFF_SPEF)/search_typ.spef \
  search_fast.spef:$(HANDOFF_SPEF)/search_fast.spef \
  tukuche_func.sdc:$(HANDOFF_VIEWS)/tukuche_func.sdc \
  tukuche_shift.sdc:$(HANDOFF_VIEWS)/tukuche_shift.sdc \
  adc_dual10.lef:$(ADC_LEF) \
  adc_dual10_slow.lib:$(ADC_LIB) \
  adc_dual10_typ.lib:$(ADC_TYP) \
  adc_dual10_fast.lib:$(ADC_FAST)

HANDOFF_ENTRIES = $(HANDOFF_COPIES) pads.rst:scripts/pad_list.py pads.tsv:scripts/pad_list.py
HANDOFF_FILES   = $(foreach entry,$(HANDOFF_ENTRIES),$(word 1,$(subst :, ,$(entry))))

# A file that changes takes the manifest with it, until the folder has
# passed its checks again
define handoff_copy
$(HANDOFF)/$(word 1,$(subst :, ,$(1))): $(word 2,$(subst :, ,$(1)))
	@mkdir -p $$(@D)
	@rm -f $$(@D)/MANIFEST.tsv
	@echo "handoff: $$(@F)"
	@cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# The pad list of the routed chip, which must agree with the committed one
$(HANDOFF)/pads.rst $(HANDOFF)/pads.tsv &: $(HANDOFF_CHIP)/final.def doc/pads.rst scripts/pad_list.py scripts/layout_files.py
	@mkdir -p $(@D)
	@rm -f $(@D)/MANIFEST.tsv
	$(PYTHON) scripts/pad_list.py --def $(HANDOFF_CHIP)/final.def --build $(BUILD) --check doc/pads.rst \
	  --out $(HANDOFF)/pads.rst --tsv $(HANDOFF)/pads.tsv

# ============================================================================
# Checks and manifest
# ============================================================================

# Every file there and not empty, the ADC's cell (its LEF macro) placed and
# empty in the GDS, and each SPEF extracted with its own corner's rules and
# factor
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
CHECK_HANDOFF   = $(HANDOFF_PYTHON) scripts/check_handoff.py $(addprefix --file ,$(HANDOFF_FILES)) \
                  --gds tukuche.gds --adc-lef $(ADC_LEF) --top tukuche \
                  $(foreach corner,$(HANDOFF_CORNERS),--rules $(corner)=$(RCX_$(corner)) --factor $(corner)=$(RCX_FACTOR_$(corner)))

handoff_check: $(RCX_slow) $(RCX_fast)
	$(CHECK_HANDOFF) --folder $(HANDOFF)

# The manifest names the commit of the checkout and every change in it, the
# chip and partition databases, and each SPEF's extraction
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/check_handoff.py
	@rm -f $(HANDOFF)/MANIFEST.tsv
	$(CHECK_HANDOFF) --folder $(HANDOFF)
	@commit=$$(git rev-parse HEAD) || { echo "handoff: no commit to name"; exit 1; }; \
	 changes=$$(git status --porcelain) || exit 1; \
	 { printf '# commit\t%s\n' $$commit; \
	   if [ -n "$$changes" ]; then printf '# tree\tdirty, %d paths changed or untracked\n' $$(echo "$$changes" | wc -l); \
	   else printf '# tree\tclean\n'; fi; \
	   echo "$$changes" | sed -n 's/^\(..\) \(.*\)$$/# change\t\1\t\2/p'; \
	   printf '# chip\t%s\t%s\n' $(HANDOFF_CHIP)/final.odb $$(sha256sum < $(HANDOFF_CHIP)/final.odb | cut -d ' ' -f 1); \
	   printf '# partition\t%s\t%s\n' $(handoff_db_search) $$(sha256sum < $(handoff_db_search) | cut -d ' ' -f 1); \
	   for name in $(filter %.spef,$(HANDOFF_FILES)); do \
	     printf '# parasitics\t%s\t%s\n' $$name "$$(grep -m 1 '^// extraction' $(HANDOFF)/$$name)"; \
	   done; \
	   printf 'file\tbytes\tsha256\tsource\n'; \
	   for entry in $(HANDOFF_ENTRIES); do \
	     name=$${entry%%:*}; \
	     printf '%s\t%s\t%s\t%s\n' $$name $$(stat -c %s $(HANDOFF)/$$name) \
	       $$(sha256sum < $(HANDOFF)/$$name | cut -d ' ' -f 1) $${entry#*:}; \
	   done; \
	 } > $(HANDOFF)/MANIFEST.tsv.new && mv $(HANDOFF)/MANIFEST.tsv.new $(HANDOFF)/MANIFEST.tsv
	@echo "handoff: $(HANDOFF)/MANIFEST.tsv, chip $(HANDOFF_CHIP), commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ', tree dirty')"
