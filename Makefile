# ====================================================================
# Makefile : implementation flow of bbf
# ====================================================================

DESIGN         := bbf
TAPS           ?=
THREADS        ?= 8
OPENROAD       ?= openroad
YOSYS          ?= yosys
PYTHON         ?= $(or $(PYTHON_EXE),python3)
BUILD          := build/$(DESIGN)$(if $(TAPS),_taps$(TAPS))
REPORTS        := $(BUILD)/reports
LOGS           := $(BUILD)/logs
SIGNATURES     := $(BUILD)/signatures
SETTINGS       := flow/settings.tcl
LOAD_TCL       := flow/scripts/load.tcl
RC_TCL         := flow/scripts/rc.tcl
SDC_FUNC       := constraints/bbf_func.sdc
SDC_SHIFT      := constraints/bbf_shift.sdc
SDC_FILES      := constraints/bbf_common.sdc $(SDC_FUNC) $(SDC_SHIFT)
RTL_FILES      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
OPENROAD_FILES := $(SETTINGS) $(LOAD_TCL) $(RC_TCL)
KIT_LEFS       := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef)

$(if $(RTL_FILES),,$(error design.json lists no RTL files))

export BUILD REPORTS THREADS TAPS PYTHON RTL_FILES SDC_FUNC SDC_SHIFT

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# ====================================================================
# Signatures
# ====================================================================

# A stage is redone when the content of its inputs changes, never for a
# newer date alone. $(call signature,FILES,WORDS) rewrites the target only
# when the digests of FILES or the WORDS differ from the last run.
TOOL_VERSIONS := openroad=$(shell $(OPENROAD) -version 2>/dev/null) yosys=$(shell $(YOSYS) -V 2>/dev/null | cut -d' ' -f2)

define signature
mkdir -p $(@D) $(LOGS) $(REPORTS)
{ sha256sum $(1); printf '%s\n' $(2) $(TOOL_VERSIONS); } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ====================================================================
# Stages
# ====================================================================

.PHONY: all synth init floorplan global-place place reports ci-flow clean

all: place reports

synth:        $(BUILD)/1_synth.v
init:         $(BUILD)/2_1_init.odb
floorplan:    $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_1_gpl.odb
place:        $(BUILD)/3_place.odb
ci-flow:      $(BUILD)/3_2_stitch.odb

# Synthesis
$(SIGNATURES)/1_synth: FORCE
	$(call signature,$(RTL_FILES) flow/synth.tcl $(SETTINGS),TAPS=$(TAPS) PDK_ROOT=$(PDK_ROOT))

$(BUILD)/1_synth.v: $(SIGNATURES)/1_synth
	$(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

# Netlist into the database
$(SIGNATURES)/2_1_init: FORCE | $(BUILD)/1_synth.v
	$(call signature,$(BUILD)/1_synth.v flow/scripts/init.tcl $(OPENROAD_FILES),THREADS=$(THREADS))

$(BUILD)/2_1_init.odb: $(SIGNATURES)/2_1_init
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/init.tcl 2>&1 | tee $(LOGS)/2_1_init.log

include flow/floorplan.mk

# Global placement and its checks
$(SIGNATURES)/3_1_gpl: FORCE | $(BUILD)/2_floorplan.odb
	$(call signature,$(BUILD)/2_floorplan.odb flow/scripts/global_place.tcl flow/scripts/report.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(BUILD)/3_1_gpl.odb: $(SIGNATURES)/3_1_gpl
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/global_place.tcl 2>&1 | tee $(LOGS)/3_1_gpl.log

# Detailed placement and timing repair
$(SIGNATURES)/3_place: FORCE | $(BUILD)/3_2_stitch.odb
	$(call signature,$(BUILD)/3_2_stitch.odb flow/scripts/place.tcl flow/scripts/report.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(BUILD)/3_place.odb: $(SIGNATURES)/3_place
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# ====================================================================
# Reports on the placed design
# ====================================================================

reports: $(REPORTS)/sram_early_clock.txt $(REPORTS)/clock_tree_trial.txt $(REPORTS)/3_place.png

$(SIGNATURES)/sram_early_clock: FORCE | $(BUILD)/3_place.odb
	$(call signature,$(BUILD)/3_place.odb flow/scripts/sram_early_clock.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(REPORTS)/sram_early_clock.txt: $(SIGNATURES)/sram_early_clock
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/sram_early_clock.tcl 2>&1 | tee $(LOGS)/sram_early_clock.log

$(SIGNATURES)/clock_tree_trial: FORCE | $(BUILD)/3_place.odb
	$(call signature,$(BUILD)/3_place.odb flow/scripts/clock_tree_trial.tcl $(OPENROAD_FILES) $(SDC_FILES),THREADS=$(THREADS))

$(REPORTS)/clock_tree_trial.txt: $(SIGNATURES)/clock_tree_trial
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/clock_tree_trial.tcl 2>&1 | tee $(LOGS)/clock_tree_trial.log

$(SIGNATURES)/image: FORCE | $(BUILD)/3_place.odb
	$(call signature,$(BUILD)/3_place.odb flow/scripts/image.tcl flow/scripts/image.py,)

$(REPORTS)/3_place.png: $(SIGNATURES)/image
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/image.tcl 2>&1 | tee $(LOGS)/image.log
	$(PYTHON) flow/scripts/image.py $(BUILD)/3_place.def $@ $(KIT_LEFS) 2>&1 | tee -a $(LOGS)/image.log
	test -s $@

clean:
	rm -rf $(BUILD)

# ====================================================================
# Own tests
# ====================================================================

.PHONY: check-cases check-taps check-read check-booth check-compare check-fir-netlist check-equiv

# The committed cases equal what the model generates now
check-cases:
	rm -rf build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases > /dev/null
	diff -r tests/cases/taps6 build/cases/taps6
	diff -r tests/cases/taps7 build/cases/taps7
	diff -r tests/cases/taps8 build/cases/taps8
	@echo "check-cases: 1 passed, 0 failed"

# The RTL against the model at 7 and 8 taps
check-taps:
	BUILD_DIR=build/taps bash tests/run_taps.sh

# Coefficient read-back across lanes, commits and both resets
check-read:
	BUILD_DIR=build/read bash tests/run_read.sh

# Every product of the carry-save Booth rows. Verilator 5.046 drops the
# bench's counters in its optimized build, so the bench is built with -O0.
check-booth:
	mkdir -p build/booth
	verilator --binary --timing -O0 -j 4 -Wno-fatal --top-module booth_rows_tb \
	    --Mdir build/booth -o sim rtl/bbf_csa_tree.sv rtl/bbf_booth_rows.sv tests/booth_rows_tb.sv \
	    > build/booth/build.log 2>&1
	timeout 600 build/booth/sim | tee build/booth/sim.log
	grep -q "^booth_rows: PASS" build/booth/sim.log

# bbf against release 1.2 on every port, cycle by cycle
check-compare:
	BUILD_DIR=build/compare bash tests/run_compare.sh

# bbf and its sequencer against release 1.2, registers matched
check-equiv:
	BUILD_DIR=build/equiv bash tests/run_equiv.sh

# The synthesized FIR against its RTL at 6, 7 and 8 taps
check-fir-netlist:
	BUILD_DIR=build/firnet bash tests/run_fir_netlist.sh

# ====================================================================
# Mends of the event overrun and the bridge's reset crossings
# ====================================================================

.PHONY: check-overrun check-reset-cross check-reset-cross-async check-mends-base check-short-reset check-short-reset-base
.PHONY: check-address-reset

# Overrun after a detection or an expiry, at 6 and 8 taps
check-overrun:
	BUILD_DIR=build/mends bash tests/run_overrun.sh

# The bridge netlist with resets inside setup, and its reset structure,
# with a master that meets the port timing at a reset
check-reset-cross:
	MASTERS=0:held BUILD_DIR=build/mends bash tests/run_reset_cross.sh

# The same with a master that clears its outputs at once
check-reset-cross-async:
	MASTERS=1:async BUILD_DIR=build/mends/async bash tests/run_reset_cross.sh

# The mends' checks fail on the RTL before each mend, and on the defects alone
check-mends-base:
	PRE_MEND=1 BUILD_DIR=build/mends bash tests/run_overrun.sh
	PRE_MEND=1 BUILD_DIR=build/mends bash tests/run_reset_cross.sh
	PRE_MEND=run32 MASTERS=1:async BUILD_DIR=build/mends bash tests/run_reset_cross.sh
	PRE_MEND=1 BUILD_DIR=build/mends bash tests/run_address_reset.sh
	@echo "check-mends-base: each check fails on the RTL before its mend"

# Short core resets across a register write, on bbf
check-short-reset:
	BUILD_DIR=build/mends bash tests/run_short_reset.sh

# The same bench finds the write performed twice before the short reset mend
check-short-reset-base:
	BASE=2c5496f BUILD_DIR=build/mends bash tests/run_short_reset.sh

# Core resets across the address phase of a write, on bbf
check-address-reset:
	BUILD_DIR=build/mends bash tests/run_address_reset.sh

# ====================================================================
# Area by unit
# ====================================================================

# Synthesized area, flip-flops and constant pins by unit, for release
# 1.2 (run r24), the rows reduced in their module (run r25) and now.
# The two earlier netlists keep the arithmetic modules apart, as their
# synthesis did.
UNITS       := build/units
UNITS_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNITS_ROWS  := r24:dcc8543 r25:0f015d0

.PHONY: synth-units
synth-units: $(BUILD)/1_synth.v
	for entry in $(UNITS_ROWS); do \
	    name=$${entry%%:*}; commit=$${entry#*:}; \
	    rm -rf $(UNITS)/$$name && mkdir -p $(UNITS)/$$name/source; \
	    git archive $$commit rtl | tar -x -C $(UNITS)/$$name/source; \
	    BUILD=$(UNITS)/$$name REPORTS=$(UNITS)/$$name/reports KEEP_ARITH=1 \
	    RTL_FILES="$(addprefix $(UNITS)/$$name/source/,$(RTL_FILES))" \
	        $(YOSYS) -c flow/synth.tcl -l $(UNITS)/$$name/synth.log > /dev/null; \
	done
	$(PYTHON) flow/scripts/synth_units.py --liberty $(UNITS_LIB) \
	    $(foreach entry,$(UNITS_ROWS),$(firstword $(subst :, ,$(entry)))=$(UNITS)/$(firstword $(subst :, ,$(entry)))/1_synth_units.v) \
	    now=$(BUILD)/1_synth_units.v | tee $(UNITS)/units.txt

include flow/cts.mk
include flow/route.mk
include flow/checks.mk
include flow/eco.mk
