# ====================================================================
# route.mk : routing, final views, hand-off and sign-off
# ====================================================================

PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_TECH := $(PLATFORM)/sg13g2.lyt
STREAM_MAP  := $(PLATFORM)/sg13g2.map
RCX_RULES   := $(PLATFORM)/IHP_rcx_patterns.rules
KIT_GDS     := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/gds/sg13g2_stdcell.gds sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds)
CORNERS     := slow fast

# The SRAM's bit-cell array holds cells that carry no shapes of their own
EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

export RCX_RULES HANDOFF

.PHONY: global-route route eco final gds handoff signoff signoff-base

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

# The rules below build the views of one revision, named after it. The
# base revision's are the default, and the ECO revision's are made by a
# second make with the VIEW variables set.
VIEW        ?= $(DESIGN)
VIEW_BUILD  ?= $(BUILD)
VIEW_STAGE  ?= 6_final
VIEW_DB      = $(VIEW_BUILD)/$(VIEW_STAGE).odb
HANDOFF      = $(VIEW_BUILD)/handoff
VIEW_SIGS    = $(VIEW_BUILD)/signatures
VIEW_LOGS    = $(VIEW_BUILD)/logs
VIEW_ENV     = BUILD=$(VIEW_BUILD) REPORTS=$(VIEW_BUILD)/reports HANDOFF=$(HANDOFF) \
               FINAL_DB=$(VIEW_DB) VIEW=$(VIEW) STAGE=$(VIEW_STAGE)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

.PHONY: handoff-views

handoff: handoff-views
	$(MAKE) handoff-views VIEW=$(DESIGN)_eco VIEW_BUILD=$(ECO_BUILD) VIEW_STAGE=7_final

handoff-views: $(HANDOFF)/$(VIEW).gds $(HANDOFF)/$(VIEW).v $(HANDOFF)/$(VIEW)_pg.v $(HANDOFF)/$(VIEW).lef \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW)_$(corner).lib) \
               $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(VIEW)_$(mode).sdc)

$(HANDOFF)/$(VIEW).gds: $(VIEW_BUILD)/$(VIEW_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(VIEW).v: $(VIEW_BUILD)/$(VIEW_STAGE).v
	mkdir -p $(@D)
	cp $< $@

# Abstract, netlist with supply pins, parasitics of each corner and the
# extracted timing report
$(VIEW_SIGS)/handoff: FORCE | $(VIEW_DB)
	$(call signature,$(VIEW_DB) flow/scripts/handoff.tcl flow/scripts/report.tcl $(RCX_RULES) $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS) VIEW=$(VIEW))

$(HANDOFF)/$(VIEW).lef: $(VIEW_SIGS)/handoff
	mkdir -p $(@D) $(VIEW_LOGS)
	$(VIEW_ENV) $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff.tcl 2>&1 | tee $(VIEW_LOGS)/handoff.log

$(HANDOFF)/$(VIEW)_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW)_$(corner).spef): $(HANDOFF)/$(VIEW).lef
	test -s $@

# Liberty views, one session a corner, since a session that holds both
# corners gives the fast view the slow clock-to-output
$(VIEW_SIGS)/timing_model_%: FORCE | $(HANDOFF)/$(VIEW)_%.spef
	$(call signature,$(HANDOFF)/$(VIEW)_$*.spef flow/scripts/timing_model.tcl $(SETTINGS) $(SDC_FILES),CORNER=$* VIEW=$(VIEW))

$(HANDOFF)/$(VIEW)_%.lib: $(VIEW_SIGS)/timing_model_%
	CORNER=$* $(VIEW_ENV) $(OPENROAD) -no_init -no_splash -exit flow/scripts/timing_model.tcl \
	    2>&1 | tee $(VIEW_LOGS)/timing_model_$*.log

# Mode SDC with the measured clock arrivals, which loads without the
# sign-off tool's helper, and its port slacks against the project's SDC
$(VIEW_SIGS)/handoff_sdc_%: FORCE | $(HANDOFF)/$(VIEW).lef
	$(call signature,$(VIEW_DB) $(HANDOFF)/$(VIEW)_slow.spef $(HANDOFF)/$(VIEW)_fast.spef constraints/bbf_$*.sdc constraints/bbf_common.sdc flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl $(OPENROAD_FILES),MODE=$* VIEW=$(VIEW))

$(HANDOFF)/$(VIEW)_%.sdc: $(VIEW_SIGS)/handoff_sdc_%
	$(VIEW_ENV) SPEF_PREFIX=$(HANDOFF)/$(VIEW) SDC_IN=constraints/bbf_$*.sdc SDC_OUT=$@.new \
	    $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/handoff_sdc_$*.log
	$(VIEW_ENV) SPEF_PREFIX=$(HANDOFF)/$(VIEW) SDC_READ=constraints/bbf_$*.sdc ROLE=reference \
	    SLACK_FILE=$(VIEW_BUILD)/reports/handoff_sdc_$*.slacks \
	    $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl 2>&1 | tee $(VIEW_LOGS)/handoff_sdc_check_$*.log
	$(VIEW_ENV) SPEF_PREFIX=$(HANDOFF)/$(VIEW) SDC_READ=$@.new ROLE=handoff \
	    SLACK_FILE=$(VIEW_BUILD)/reports/handoff_sdc_$*.slacks CHECK_REPORT=$(VIEW_BUILD)/reports/handoff_sdc_$*.txt \
	    $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl 2>&1 | tee -a $(VIEW_LOGS)/handoff_sdc_check_$*.log
	mv $@.new $@

# Arcs of the Liberty abstract against flat timing of the final netlist
.PHONY: abstract-check

abstract-check: handoff-views
	mkdir -p $(VIEW_BUILD)/reports/abstract
	for corner in $(HANDOFF_CORNERS); do \
	    for role in flat abstract; do \
	        ROLE=$$role CORNER=$$corner CHECK_DIR=$(VIEW_BUILD)/reports/abstract $(VIEW_ENV) \
	            $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract_check.tcl \
	            2>&1 | tee $(VIEW_LOGS)/abstract_$${role}_$$corner.log || exit 1; \
	    done; \
	done

# ====================================================================
# Sign-off
# ====================================================================

# Every check runs, and the target fails if any of them failed. The base
# revision is signed off first, then the ECO revision made from it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv; --release, which cannot
# be given with it, applies the release bars.
SIGNOFF_FLAGS ?=

signoff:
	failed=0; \
	$(MAKE) signoff-base || failed=1; \
	$(MAKE) signoff-eco || failed=1; \
	exit $$failed

signoff-base: $(BUILD)/6_final.gds $(BUILD)/1_synth.v handoff-views
	failed=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(notdir $(BUILD)) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) check-clock CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF=$(HANDOFF)/$(DESIGN)_slow.spef || failed=1; \
	$(MAKE) check-scan SCAN_DB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) check-reset RESET_DB=$(BUILD)/6_final.odb || failed=1; \
	exit $$failed
