# ====================================================================
# eco.mk : functional ECO revision bbf_eco
# ====================================================================

include flow/eco_src.mk

# ====================================================================
# ECO stages
# ====================================================================

ECO_BASE    := $(BUILD)/6_final.odb
ECO_SPEF    := $(BUILD)/handoff/$(DESIGN)
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_SIGS    := $(ECO_BUILD)/signatures
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')

.PHONY: eco-synth eco-patch eco-final eco-gds eco-report

eco-synth:  $(ECO_BUILD)/1_synth.v
eco-patch:  $(ECO_BUILD)/patch.json
eco-final:  $(ECO_BUILD)/7_final.odb
eco-gds:    $(ECO_BUILD)/7_final.gds
eco-report: $(ECO_REPORTS)/eco_count.txt $(ECO_REPORTS)/eco_timing.txt $(ECO_REPORTS)/eco_region.png

define eco_signature
mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
{ sha256sum $(1); printf '%s\n' $(2) $(TOOL_VERSIONS); } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis of the patched RTL, with the base's script and settings
$(ECO_SIGS)/1_synth: FORCE eco-src
	$(call eco_signature,$(ECO_RTL) flow/synth.tcl $(SETTINGS),PDK_ROOT=$(PDK_ROOT))

$(ECO_BUILD)/1_synth.v: $(ECO_SIGS)/1_synth
	BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) TAPS= RTL_FILES="$(ECO_RTL)" \
	    $(YOSYS) -c flow/synth.tcl -l $(ECO_LOGS)/1_synth.log > /dev/null

# Gate patch: the changed registers' new inputs over the base's nets
$(ECO_SIGS)/patch: FORCE | $(ECO_BUILD)/1_synth.v $(ECO_BASE)
	$(call eco_signature,$(ECO_BASE) $(ECO_BUILD)/1_synth.v eco/patch_netlist.py $(ECO_LIBERTY),)

$(ECO_BUILD)/patch.json: $(ECO_SIGS)/patch
	$(OPENROAD) -no_init -no_splash -python -exit eco/patch_netlist.py \
	    $(ECO_BASE) $(ECO_BUILD)/1_synth.v $@ $(ECO_LIBERTY) 2>&1 | tee $(ECO_LOGS)/patch.log

# Patch, placement in the ECO regions, incremental route and fill
$(ECO_SIGS)/7_final: FORCE | $(ECO_BUILD)/patch.json $(ECO_SPEF)_slow.spef
	$(call eco_signature,$(ECO_BASE) $(ECO_BUILD)/patch.json $(ECO_SPEF)_slow.spef $(ECO_SPEF)_fast.spef eco/apply_patch.py flow/scripts/macro_diodes.tcl flow/scripts/antenna_repair.tcl flow/scripts/report.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(ECO_BUILD)/7_final.odb: $(ECO_SIGS)/7_final
	BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -python -exit \
	    eco/apply_patch.py $(ECO_BASE) $(ECO_BUILD)/patch.json $@ $(ECO_SPEF) 2>&1 | tee $(ECO_LOGS)/7_final.log

$(ECO_BUILD)/7_final.def $(ECO_BUILD)/7_final.v: $(ECO_BUILD)/7_final.odb
	test -s $@

# GDS
$(ECO_SIGS)/7_final_gds: FORCE | $(ECO_BUILD)/7_final.def
	$(call eco_signature,$(ECO_BUILD)/7_final.def flow/scripts/stream_gds.py $(KIT_LEFS) $(KIT_GDS) $(STREAM_TECH) $(STREAM_MAP),)

$(ECO_BUILD)/7_final.gds: $(ECO_SIGS)/7_final_gds
	$(PYTHON) flow/scripts/stream_gds.py $(ECO_BUILD)/7_final.def $@ --top $(DESIGN) \
	    --tech $(STREAM_TECH) --map $(STREAM_MAP) --lef $(KIT_LEFS) --cells $(KIT_GDS) \
	    --allow-empty '$(EMPTY_CELLS)' 2>&1 | tee $(ECO_LOGS)/7_final_gds.log

# ====================================================================
# ECO reports
# ====================================================================

# Instances added and moved, counted against the base database
$(ECO_REPORTS)/eco_count.txt: FORCE | $(ECO_BUILD)/7_final.odb
	$(OPENROAD) -no_init -no_splash -python -exit eco/count.py $(ECO_BASE) $(ECO_BUILD)/7_final.odb $@ \
	    --boxes $(ECO_REPORTS)/eco_added.json 2>&1 | tee $(ECO_LOGS)/count.log

# Pictures of the three regions with the added cells
$(ECO_REPORTS)/eco_region.png: $(ECO_REPORTS)/eco_count.txt | $(ECO_BUILD)/7_final.gds
	$(PYTHON) eco/region_image.py $(ECO_BUILD)/7_final.gds $(ECO_BUILD)/patch.json \
	    $(ECO_REPORTS)/eco_added.json $(ECO_REPORTS)/eco_region 2>&1 | tee $(ECO_LOGS)/region_image.log
	cp $(ECO_REPORTS)/eco_region_lane0.png $@

# Slot-state paths of the base on the flow's and on sign-off's parasitics,
# and of the ECO on sign-off's, so that this target follows both sign-off
# runs
SIGNOFF_OUT := build/signoff
SLOW_SPEF   := parasitics/slow_1p08V_125C.spef
FAST_SPEF   := parasitics/fast_1p32V_m40C.spef
SLOT_TIMING  = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit eco/slot_timing.tcl

$(ECO_REPORTS)/eco_timing.txt: FORCE
	mkdir -p $(@D) $(ECO_LOGS)
	SLOT_DB=$(ECO_BASE) SLOT_SPEF_SLOW=$(BUILD)/handoff/$(DESIGN)_slow.spef SLOT_SPEF_FAST=$(BUILD)/handoff/$(DESIGN)_fast.spef \
	    SLOT_REPORT=$(ECO_REPORTS)/slot_timing_base_flow.txt $(SLOT_TIMING) 2>&1 | tee $(ECO_LOGS)/slot_timing_base_flow.log
	SLOT_DB=$(ECO_BASE) SLOT_SPEF_SLOW=$(SIGNOFF_OUT)/$(DESIGN)/$(SLOW_SPEF) SLOT_SPEF_FAST=$(SIGNOFF_OUT)/$(DESIGN)/$(FAST_SPEF) \
	    SLOT_REPORT=$(ECO_REPORTS)/slot_timing_base.txt $(SLOT_TIMING) 2>&1 | tee $(ECO_LOGS)/slot_timing_base.log
	SLOT_DB=$(ECO_BUILD)/7_final.odb SLOT_SPEF_SLOW=$(SIGNOFF_OUT)/$(DESIGN)_eco/$(SLOW_SPEF) SLOT_SPEF_FAST=$(SIGNOFF_OUT)/$(DESIGN)_eco/$(FAST_SPEF) \
	    SLOT_REPORT=$(ECO_REPORTS)/slot_timing_eco.txt $(SLOT_TIMING) 2>&1 | tee $(ECO_LOGS)/slot_timing_eco.log
	$(PYTHON) eco/slot_table.py $(ECO_REPORTS)/slot_timing_base_flow.txt $(ECO_REPORTS)/slot_timing_base.txt \
	    $(ECO_REPORTS)/slot_timing_eco.txt > $@
	cat $@

# ====================================================================
# Sign-off of the ECO revision
# ====================================================================

ECO_CHECKS := build/checks/$(DESIGN)_eco

.PHONY: signoff-eco

signoff-eco: $(ECO_BUILD)/7_final.gds $(ECO_BUILD)/1_synth.v
	$(MAKE) handoff-views VIEW=$(DESIGN)_eco VIEW_BUILD=$(ECO_BUILD) VIEW_STAGE=7_final
	failed=0; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) eco-report || failed=1; \
	$(MAKE) abstract-check VIEW=$(DESIGN)_eco VIEW_BUILD=$(ECO_BUILD) VIEW_STAGE=7_final || failed=1; \
	$(MAKE) check-clock CHECKS=$(ECO_CHECKS) CLOCK_DB=$(ECO_BUILD)/7_final.odb CLOCK_SPEF=$(ECO_BUILD)/handoff/$(DESIGN)_eco_slow.spef || failed=1; \
	$(MAKE) check-scan CHECKS=$(ECO_CHECKS) SCAN_DB=$(ECO_BUILD)/7_final.odb || failed=1; \
	$(MAKE) check-reset CHECKS=$(ECO_CHECKS) RESET_DB=$(ECO_BUILD)/7_final.odb || failed=1; \
	$(MAKE) check-margin CHECKS=$(ECO_CHECKS) MARGIN_DB=$(ECO_BUILD)/7_final.odb \
	    MARGIN_PARASITICS=$(SIGNOFF_OUT)/$(DESIGN)_eco/parasitics || failed=1; \
	$(MAKE) check-macro-diodes CHECKS=$(ECO_CHECKS) DIODE_DB=$(ECO_BUILD)/7_final.odb || failed=1; \
	$(MAKE) check-antenna-strict CHECKS=$(ECO_CHECKS) ANTENNA_GDS=$(ECO_BUILD)/7_final.gds || failed=1; \
	exit $$failed
