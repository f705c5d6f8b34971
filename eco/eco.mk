# ----------------------------------------------------------------------------
# eco.mk : ECO 1 on the released chip, the capture break
# ----------------------------------------------------------------------------

# The released RTL stays in rtl/.  The ECO's RTL and test changes are
# patches, applied to copies under $(BUILD)/eco.
ECO_NAME   = tukuche-eco1
ECO_DIR    = $(BUILD)/eco
ECO_RTL    = $(ECO_DIR)/rtl
B_ECO      = $(BUILD)/$(ECO_NAME)

.PHONY: eco_rtl eco_synth eco_place eco_route

# ============================================================================
# Patched RTL
# ============================================================================

eco_rtl: $(ECO_RTL)/applied
$(ECO_DIR)/rtl.md5: $(wildcard rtl/*.sv) eco/rtl.patch FORCE
	$(stamp)
$(ECO_RTL)/applied: $(ECO_DIR)/rtl.md5
	@echo "eco: patched RTL"
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	@cp rtl/*.sv $(ECO_RTL)/
	@patch -s -p0 -d $(ECO_DIR) < eco/rtl.patch
	@touch $@

# The testbench of the patched chip: tb/ with the ECO's test changes
ECO_TB = $(ECO_DIR)/tb

.PHONY: eco_tb
eco_tb: $(ECO_TB)/applied
$(ECO_DIR)/tb.md5: $(wildcard tb/*.sv) eco/tb.patch FORCE
	$(stamp)
$(ECO_TB)/applied: $(ECO_DIR)/tb.md5
	@echo "eco: patched testbench"
	@rm -rf $(ECO_TB) && mkdir -p $(ECO_TB)
	@cp tb/*.sv $(ECO_TB)/
	@patch -s -p0 -d $(ECO_DIR) < eco/tb.patch
	@touch $@

# ============================================================================
# Synthesis of the patched chip, the equivalence reference
# ============================================================================

ECO_SYNTH_RTL = $(shell $(PYTHON) flow/rtl_files.py --top tukuche --stop search --stop adc_dual10 $(ECO_RTL) 2>/dev/null)

eco_synth: $(B_ECO)/1_synth.v
$(B_ECO)/1_synth.md5: $(ECO_DIR)/rtl.md5 $(tukuche_SDC) $(call synthesis_libs,$(tukuche_LIBS)) $(tukuche_LEFS) \
                      tools/synth.tcl FORCE
	$(stamp)
$(B_ECO)/1_synth.v: $(B_ECO)/1_synth.md5 $(ECO_RTL)/applied
	@mkdir -p $(B_ECO)/logs $(B_ECO)/reports
	@echo "$(ECO_NAME): synthesis"
	@rm -rf $(B_ECO)/1_synth_stages
	@SYNTH_TOP=tukuche SYNTH_NETLIST=$@ SYNTH_REPORTS=$(B_ECO)/reports SYNTH_STAGES=$(B_ECO)/1_synth_stages \
	 SYNTH_RTL="$(ECO_SYNTH_RTL)" SYNTH_SDC=$(tukuche_SDC) \
	 SYNTH_LIBS="$(call synthesis_libs,$(tukuche_LIBS))" SYNTH_LEFS="$(tukuche_LEFS)" \
	 SYNTH_BLACKBOXES="$(tukuche_BLACKBOXES)" SYNTH_DONT_USE="$(DONT_USE)" \
	 SYNTH_RESETS=rst_n SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	 $(SYNTHESIZE) > $(B_ECO)/logs/1_synth.log 2>&1 || { tail -30 $(B_ECO)/logs/1_synth.log; exit 1; }

# ============================================================================
# The ECO's new logic, synthesized alone
# ============================================================================

ECO_PATCH_RTL = $(ECO_RTL)/capture_break.sv $(ECO_RTL)/break_check.sv eco/eco1_patch.sv

$(B_ECO)/patch.md5: $(ECO_DIR)/rtl.md5 eco/eco1_patch.sv eco/eco1_patch.sdc $(call synthesis_libs,$(tukuche_LIBS)) \
                    tools/synth.tcl FORCE
	$(stamp)
$(B_ECO)/patch.v: $(B_ECO)/patch.md5 $(ECO_RTL)/applied
	@mkdir -p $(B_ECO)/logs $(B_ECO)/patch_reports
	@echo "$(ECO_NAME): synthesis of the new logic"
	@rm -rf $(B_ECO)/patch_stages
	@SYNTH_TOP=eco1_patch SYNTH_NETLIST=$@ SYNTH_REPORTS=$(B_ECO)/patch_reports SYNTH_STAGES=$(B_ECO)/patch_stages \
	 SYNTH_RTL="$(ECO_PATCH_RTL)" SYNTH_SDC=eco/eco1_patch.sdc \
	 SYNTH_LIBS="$(CELL_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	 SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(DONT_USE)" \
	 SYNTH_RESETS=rst_n SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	 $(SYNTHESIZE) > $(B_ECO)/logs/patch_synth.log 2>&1 || { tail -30 $(B_ECO)/logs/patch_synth.log; exit 1; }

# ============================================================================
# ECO stages on the released chip database
# ============================================================================

# The released chip's libraries and views; the ECO starts from its routed
# database and leaves every stage in $(B_ECO) under the release's file names
ECO_START = $(BUILD)/tukuche/final.odb

# $(call eco_stage,script,input,output,log,extra)
define eco_stage
	@mkdir -p $(B_ECO)/logs $(B_ECO)/reports
	@echo "$(ECO_NAME): $(1)"
	@LEVEL=tukuche IN_DB=$(2) OUT_DB=$(3).odb OUT_DEF=$(3).def FLOW_DIR=flow \
	 LEF_FILES="$(tukuche_LEFS) $(filter %.lef,$(tukuche_VIEWS))" \
	 LIB_FILES="$(tukuche_LIBS) $(filter %.lib,$(tukuche_VIEWS))" FAST_LIB_FILES="$(tukuche_FAST_LIBS)" \
	 SDC=$(tukuche_SDC) REPORTS=$(B_ECO)/reports RESULTS=$(B_ECO) $(5) \
	 $(ROUTE) $(1) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

$(B_ECO)/cells.tcl: $(B_ECO)/patch.v eco/patch_cells.py
	$(PYTHON) eco/patch_cells.py $< --out $@

eco_place: $(B_ECO)/9_eco_place.odb
$(B_ECO)/9_eco_place.md5: $(ECO_START) $(B_ECO)/cells.tcl $(BUILD)/tukuche/scan_chains.txt $(tukuche_SDC) \
                          $(tukuche_FAST_LIBS) flow/setup.tcl flow/corners.tcl eco/eco1_place.tcl FORCE
	$(stamp)
$(B_ECO)/9_eco_place.odb $(B_ECO)/9_eco_place.def $(B_ECO)/scan_chains.txt &: $(B_ECO)/9_eco_place.md5
	$(call eco_stage,eco/eco1_place.tcl,$(ECO_START),$(B_ECO)/9_eco_place,$(B_ECO)/logs/9_eco_place.log,ECO_CELLS=$(B_ECO)/cells.tcl RELEASE_CHAINS=$(BUILD)/tukuche/scan_chains.txt)

eco_route: $(B_ECO)/final.odb
$(B_ECO)/final.md5: $(B_ECO)/9_eco_place.odb $(tukuche_SDC) $(tukuche_FAST_LIBS) flow/setup.tcl flow/corners.tcl \
                    eco/eco1_route.tcl FORCE
	$(stamp)
$(B_ECO)/final.odb $(B_ECO)/final.def &: $(B_ECO)/final.md5
	$(call eco_stage,eco/eco1_route.tcl,$(B_ECO)/9_eco_place.odb,$(B_ECO)/final,$(B_ECO)/logs/10_eco_route.log,ECO_ADDED=$(B_ECO)/reports/eco1_added.txt)

# Extracted timing, netlist, parasitics and constraints, as the release
eco_finish: $(B_ECO)/final.spef
$(B_ECO)/finish.md5: $(B_ECO)/final.odb $(tukuche_SDC) flow/setup.tcl flow/corners.tcl flow/finish.tcl FORCE
	$(stamp)
$(B_ECO)/final.spef $(B_ECO)/final.v $(B_ECO)/final.sdc &: $(B_ECO)/finish.md5
	$(call eco_stage,flow/finish.tcl,$(B_ECO)/final.odb,$(B_ECO)/finish,$(B_ECO)/logs/11_finish.log)

# GDS with the partition merged, seal ring and fill, as the release
tukuche-eco1_LEFS  = $(tukuche_LEFS)
tukuche-eco1_VIEWS = $(tukuche_VIEWS)
tukuche-eco1_GDS   = $(tukuche_GDS)

eco_gds: $(B_ECO)/final.gds
$(B_ECO)/gds.md5: $(B_ECO)/final.def $(tukuche_GDS) $(tukuche_LEFS) $(filter %.lef,$(tukuche_VIEWS)) \
                  flow/gds.py flow/fill_active.py FORCE
	$(stamp)
$(B_ECO)/final.gds: $(B_ECO)/gds.md5
	$(call stream,$(ECO_NAME),$(B_ECO)/stream.gds,-rd blackboxes=adc_dual10 -rd nofill=adc_dual10:30)
	@echo "$(ECO_NAME): seal ring and fill"
	@die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(B_ECO)/final.def); \
	 $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(B_ECO)/stream.gds \
	   -rd width=$${die% *} -rd height=$${die#* } -rd output=$(B_ECO)/sealed.gds \
	   > $(B_ECO)/logs/12_seal.log 2>&1 || { tail -20 $(B_ECO)/logs/12_seal.log; exit 1; }
	@$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(B_ECO)/metal_filled.gds -rd no_activ -rd no_metal \
	   $(B_ECO)/sealed.gds > $(B_ECO)/logs/12_fill.log 2>&1 || { tail -20 $(B_ECO)/logs/12_fill.log; exit 1; }
	@echo "$(ECO_NAME): flow/fill_active.py"
	@$(KLAYOUT) -zz -r flow/fill_active.py -rd input=$(B_ECO)/metal_filled.gds -rd output=$@ -rd top=tukuche \
	   > $(B_ECO)/logs/12_fill_active.log 2>&1 || { tail -20 $(B_ECO)/logs/12_fill_active.log; exit 1; }

.PHONY: eco_finish eco_gds eco
eco: eco_tb eco_synth eco_finish eco_gds

# The README's picture of the ECO: the routed chip with the added cells
.PHONY: eco_picture
eco_picture: doc/images/tukuche_eco1.png
doc/images/tukuche_eco1.png: $(B_ECO)/final.def $(B_ECO)/reports/eco1_added.txt flow/eco_picture.py flow/unit_picture.py
	@echo "$(ECO_NAME): picture"
	@$(PYTHON) flow/eco_picture.py --def $(B_ECO)/final.def --added $(B_ECO)/reports/eco1_added.txt --build $(BUILD) \
	 --width 1000 --out $(B_ECO)/tukuche_eco1.png > $(B_ECO)/logs/picture.log 2>&1 || { tail -20 $(B_ECO)/logs/picture.log; exit 1; }
	@$(CONVERT) $(B_ECO)/tukuche_eco1.png -colors 16 PNG8:$@
