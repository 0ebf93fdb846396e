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
	$(call signature,$(BUILD)/4_cts.odb flow/scripts/global_route.tcl flow/scripts/macro_diodes.tcl flow/scripts/report.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(BUILD)/5_1_grt.odb: $(SIGNATURES)/5_1_grt
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Detailed route
$(SIGNATURES)/5_2_route: FORCE | $(BUILD)/5_1_grt.odb
	$(call signature,$(BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl flow/scripts/antenna_repair.tcl $(OPENROAD_FILES),THREADS=$(THREADS))

$(BUILD)/5_2_route.odb: $(SIGNATURES)/5_2_route
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Timing repair on the extracted routed database, in two sessions since
# extraction alters the wires
$(SIGNATURES)/5_3_eco: FORCE | $(BUILD)/5_2_route.odb
	$(call signature,$(BUILD)/5_2_route.odb flow/scripts/eco_extract.tcl flow/scripts/eco_timing.tcl flow/scripts/antenna_repair.tcl flow/scripts/report.tcl $(RCX_RULES) $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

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
VIEW_LIBS        = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW)_$(mode)_$(corner).lib))
ABSTRACT_DIR     = $(VIEW_BUILD)/abstract
ABSTRACT_VIEWS  ?= $(HANDOFF)
ABSTRACT_FILES  := flow/scripts/abstract_common.tcl $(SETTINGS) $(SDC_FILES)
CELL_LIB_slow   := sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ    := sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast   := sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: handoff-views

handoff: handoff-views
	$(MAKE) handoff-views VIEW=$(DESIGN)_eco VIEW_BUILD=$(ECO_BUILD) VIEW_STAGE=7_final

handoff-views: $(HANDOFF)/$(VIEW).gds $(HANDOFF)/$(VIEW).v $(HANDOFF)/$(VIEW)_pg.v $(HANDOFF)/$(VIEW).lef \
               $(VIEW_LIBS) \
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

# Liberty views, one for each mode and corner. Each table point of each
# standard-cell revision is timed in a session of its own, and the view
# takes the worse of the two revisions on each arc.
$(VIEW_SIGS)/abstract_tables_%: FORCE | $(HANDOFF)/$(VIEW).lef
	$(call signature,$(VIEW_DB) $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW)_$(word 2,$(subst _, ,$*)).spef flow/scripts/abstract_char.tcl $(ABSTRACT_FILES),VIEW=$(VIEW))

$(ABSTRACT_DIR)/%/tables: $(VIEW_SIGS)/abstract_tables_%
	rm -rf $(@D)
	mkdir -p $(@D)
	for cells in kit platform; do for clock in 0 1 2 3 4; do for position in 0 1 2 3 4 5; do \
	    echo $$cells $$clock $$position; done; done; done | \
	    xargs -P $(THREADS) -n 3 sh -c 'name=$$0_$$1_$$2; \
	        MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CELLS=$$0 CLOCK_POSITION=$$1 POSITION=$$2 \
	        WORK=$(@D)/sdc_$$name DATA=$(@D)/$$name.txt THREADS=1 $(VIEW_ENV) \
	        $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract_char.tcl > $(@D)/$$name.log 2>&1 \
	        || { echo "abstract: session $$name of $(VIEW) $* failed"; exit 255; }'
	ls $(@D)/*.txt > $@

$(VIEW_SIGS)/abstract_liberty_%: FORCE | $(ABSTRACT_DIR)/%/tables
	$(call signature,$(ABSTRACT_DIR)/$*/tables $(shell cat $(ABSTRACT_DIR)/$*/tables 2>/dev/null) flow/scripts/abstract_liberty.py,VIEW=$(VIEW))

$(HANDOFF)/$(VIEW)_%.lib: $(VIEW_SIGS)/abstract_liberty_%
	$(PYTHON) flow/scripts/abstract_liberty.py $(shell cat $(ABSTRACT_DIR)/$*/tables) --out $@.new --lef $(HANDOFF)/$(VIEW).lef \
	    --cell-libs $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$(CELL_LIB_$(word 2,$(subst _, ,$*))) \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(CELL_LIB_$(word 2,$(subst _, ,$*)))
	mv $@.new $@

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

# Every port bit of each view against flat timing of the final netlist,
# in each mode and corner, at the SDC's port driver and load and at a
# slow transition with a heavy load. ABSTRACT_VIEWS names another folder
# of views to check.
.PHONY: abstract-check

abstract-check: handoff-views
	rm -rf $(VIEW_BUILD)/reports/abstract
	mkdir -p $(VIEW_BUILD)/reports/abstract
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for condition in sdc slow; do \
	    for cells in kit platform; do echo flat $$mode $$corner $$condition $$cells; done; done; done; done | \
	    xargs -P $(THREADS) -n 5 sh -c 'ROLE=$$0 MODE=$$1 CORNER=$$2 CONDITION=$$3 CELLS=$$4 THREADS=1 \
	        CHECK_DIR=$(VIEW_BUILD)/reports/abstract $(VIEW_ENV) $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract_check.tcl \
	        > $(VIEW_BUILD)/reports/abstract/$$0_$$1_$$2_$$3_$$4.log 2>&1 \
	        || { echo "abstract-check: flat session $$1 $$2 $$3 $$4 failed"; exit 255; }'
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for condition in sdc slow; do \
	    echo abstract $$mode $$corner $$condition; done; done; done | \
	    xargs -P $(THREADS) -n 4 sh -c 'ROLE=$$0 MODE=$$1 CORNER=$$2 CONDITION=$$3 THREADS=1 \
	        VIEW_LIB=$(ABSTRACT_VIEWS)/$(VIEW)_$$1_$$2.lib CHECK_DIR=$(VIEW_BUILD)/reports/abstract $(VIEW_ENV) \
	        $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract_check.tcl \
	        > $(VIEW_BUILD)/reports/abstract/$$0_$$1_$$2_$$3.log 2>&1 \
	        || { echo "abstract-check: view session $$1 $$2 $$3 failed"; exit 255; }'
	$(PYTHON) flow/scripts/abstract_compare.py --dir $(VIEW_BUILD)/reports/abstract --view $(VIEW) \
	    --out $(VIEW_BUILD)/reports/abstract_check.txt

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
	$(MAKE) abstract-check || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) check-clock CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF=$(HANDOFF)/$(DESIGN)_slow.spef || failed=1; \
	$(MAKE) check-scan SCAN_DB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) check-reset RESET_DB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) check-margin MARGIN_DB=$(BUILD)/6_final.odb MARGIN_PARASITICS=build/signoff/$(DESIGN)/parasitics || failed=1; \
	$(MAKE) check-macro-diodes DIODE_DB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) check-antenna-strict ANTENNA_GDS=$(BUILD)/6_final.gds || failed=1; \
	exit $$failed
