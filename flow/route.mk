# ====================================================================
# route.mk : routing, final views, hand-off and sign-off
# ====================================================================

PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_TECH := $(PLATFORM)/sg13g2.lyt
STREAM_MAP  := $(PLATFORM)/sg13g2.map
RCX_RULES   := $(PLATFORM)/IHP_rcx_patterns.rules
KIT_GDS     := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/gds/sg13g2_stdcell.gds sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds)
HANDOFF     := $(BUILD)/handoff
CORNERS     := slow fast

# The SRAM's bit-cell array holds cells that carry no shapes of their own
EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

export RCX_RULES HANDOFF

.PHONY: global-route route eco final gds handoff signoff

global-route: $(BUILD)/5_1_grt.odb
route:        $(BUILD)/5_2_route.odb
eco:          $(BUILD)/5_3_eco.odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds

# ====================================================================
# Routing
# ====================================================================

# Global route and antenna repair
$(SIGNATURES)/5_1_grt: FORCE | $(BUILD)/4_cts.odb
	$(call signature,$(BUILD)/4_cts.odb flow/scripts/global_route.tcl flow/scripts/report.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(BUILD)/5_1_grt.odb: $(SIGNATURES)/5_1_grt
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Detailed route
$(SIGNATURES)/5_2_route: FORCE | $(BUILD)/5_1_grt.odb
	$(call signature,$(BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl $(OPENROAD_FILES),THREADS=$(THREADS))

$(BUILD)/5_2_route.odb: $(SIGNATURES)/5_2_route
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Timing repair on the extracted routed database, in two sessions since
# extraction alters the wires
$(SIGNATURES)/5_3_eco: FORCE | $(BUILD)/5_2_route.odb
	$(call signature,$(BUILD)/5_2_route.odb flow/scripts/eco_extract.tcl flow/scripts/eco_timing.tcl flow/scripts/report.tcl $(RCX_RULES) $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(BUILD)/5_3_eco.odb: $(SIGNATURES)/5_3_eco
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_timing.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# ====================================================================
# Final views
# ====================================================================

# Fill, database, DEF and netlist
$(SIGNATURES)/6_final: FORCE | $(BUILD)/5_3_eco.odb
	$(call signature,$(BUILD)/5_3_eco.odb flow/scripts/final.tcl $(OPENROAD_FILES),)

$(BUILD)/6_final.odb: $(SIGNATURES)/6_final
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	test -s $@

# GDS
$(SIGNATURES)/6_final_gds: FORCE | $(BUILD)/6_final.def
	$(call signature,$(BUILD)/6_final.def flow/scripts/stream_gds.py $(KIT_LEFS) $(KIT_GDS) $(STREAM_TECH) $(STREAM_MAP),)

$(BUILD)/6_final.gds: $(SIGNATURES)/6_final_gds
	$(PYTHON) flow/scripts/stream_gds.py $(BUILD)/6_final.def $@ --top $(DESIGN) \
	    --tech $(STREAM_TECH) --map $(STREAM_MAP) --lef $(KIT_LEFS) --cells $(KIT_GDS) \
	    --allow-empty '$(EMPTY_CELLS)' 2>&1 | tee $(LOGS)/6_final_gds.log

# ====================================================================
# Hand-off views
# ====================================================================

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef \
         $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
         $(addprefix $(HANDOFF)/,$(notdir $(SDC_FILES)))

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Abstract, parasitics of each corner and the extracted timing report
$(SIGNATURES)/handoff: FORCE | $(BUILD)/6_final.odb
	$(call signature,$(BUILD)/6_final.odb flow/scripts/handoff.tcl flow/scripts/report.tcl $(RCX_RULES) $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(HANDOFF)/$(DESIGN).lef: $(SIGNATURES)/handoff
	mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff.tcl 2>&1 | tee $(LOGS)/handoff.log

$(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef): $(HANDOFF)/$(DESIGN).lef
	test -s $@

# Liberty views, one session a corner, since a session that holds both
# corners gives the fast view the slow clock-to-output
$(SIGNATURES)/timing_model_%: FORCE | $(HANDOFF)/$(DESIGN)_%.spef
	$(call signature,$(HANDOFF)/$(DESIGN)_$*.spef flow/scripts/timing_model.tcl $(SETTINGS) $(SDC_FILES),CORNER=$*)

$(HANDOFF)/$(DESIGN)_%.lib: $(SIGNATURES)/timing_model_%
	CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/timing_model.tcl \
	    2>&1 | tee $(LOGS)/timing_model_$*.log

# ====================================================================
# Sign-off
# ====================================================================

# Every check runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/6_final.gds $(BUILD)/1_synth.v handoff
	failed=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(notdir $(BUILD)) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) check-clock CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF=$(HANDOFF)/$(DESIGN)_slow.spef || failed=1; \
	$(MAKE) check-scan SCAN_DB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) check-reset RESET_DB=$(BUILD)/6_final.odb || failed=1; \
	exit $$failed
