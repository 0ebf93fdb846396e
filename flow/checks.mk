# ====================================================================
# checks.mk : clock, scan and reset checks of the implementation
# ====================================================================

CHECKS        ?= build/checks/$(notdir $(BUILD))
CHECK_SECONDS ?= 1200
CLOCK_DB      ?= $(BUILD)/4_cts.odb
CLOCK_SPEF    ?=
SCAN_DB       ?= $(BUILD)/3_2_stitch.odb
RESET_DB      ?= $(BUILD)/3_place.odb
NEGATIVE_DB   ?= $(CLOCK_DB)

export CHECK_SECONDS

MARGIN_DB          ?= $(BUILD)/6_final.odb
MARGIN_PARASITICS  ?= build/signoff/$(DESIGN)/parasitics
MARGIN_GOAL_NS     ?= 0.05
MARGIN_REVISIONS   ?= kit
MARGIN_JUDGE       ?= 0.1.4
MARGIN_CELLS_kit      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
MARGIN_CELLS_platform := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MARGIN_LIB_slow    := sg13g2_stdcell_slow_1p08V_125C.lib
MARGIN_LIB_fast    := sg13g2_stdcell_fast_1p32V_m40C.lib
MARGIN_SPEF_slow   := slow_1p08V_125C.spef
MARGIN_SPEF_fast   := fast_1p32V_m40C.spef

.PHONY: check-clock check-scan check-reset check-negative check-margin check-macro-diodes check-antenna-strict

# The databases are read here and never made, so that a check cannot
# start a flow stage. A missing database fails inside the check.

# Insertion delay, port register skew and SRAM clock lead
check-clock:
	mkdir -p $(CHECKS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) timeout $(CHECK_SECONDS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/checks/clock_targets.tcl \
	    2>&1 | tee $(CHECKS)/clock_targets.log

# Scan shift through every chain
check-scan:
	mkdir -p $(CHECKS)
	SCAN_DB=$(SCAN_DB) CHECK_DIR=$(CHECKS) OPENROAD=$(OPENROAD) \
	    flow/checks/scan_flush.sh 2>&1 | tee $(CHECKS)/scan_flush.log

# Known control outputs after reset
check-reset:
	mkdir -p $(CHECKS)
	RESET_DB=$(RESET_DB) CHECK_DIR=$(CHECKS) OPENROAD=$(OPENROAD) \
	    flow/checks/reset_xcheck.sh 2>&1 | tee $(CHECKS)/reset_xcheck.log

# Setup margin and hold on the standard cells' Liberty revisions, one
# session for each revision, mode and corner, on sign-off's parasitics.
# The kit's revision 0.1.4, which sign-off does not read, is judged.
check-margin:
	rm -rf $(CHECKS)/margin
	mkdir -p $(CHECKS)/margin
	for cells in $(MARGIN_REVISIONS); do for mode in func shift; do for corner in slow fast; do \
	    echo $$cells $$mode $$corner; done; done; done | \
	while read cells mode corner; do \
	    case $$cells in kit) dir=$(MARGIN_CELLS_kit);; platform) dir=$(MARGIN_CELLS_platform);; *) dir=none;; esac; \
	    case $$corner in slow) lib=$(MARGIN_LIB_slow); spef=$(MARGIN_SPEF_slow);; *) lib=$(MARGIN_LIB_fast); spef=$(MARGIN_SPEF_fast);; esac; \
	    echo "MARGIN_DB=$(MARGIN_DB) MARGIN_SPEF=$(MARGIN_PARASITICS)/$$spef MARGIN_CELLS=$$dir/$$lib" \
	         "MARGIN_MODE=$$mode MARGIN_CORNER=$$corner MARGIN_REPORT=$(CHECKS)/margin/$${cells}_$${mode}_$${corner}.txt"; \
	done | xargs -P 4 -I{} sh -c 'env THREADS=2 {} timeout $(CHECK_SECONDS) $(OPENROAD) -no_init -no_splash -exit \
	    flow/checks/margin_check.tcl > /dev/null 2>&1 || echo "margin: session failed: {}"' \
	    | tee $(CHECKS)/margin_sessions.log
	$(PYTHON) flow/checks/margin_check.py --goal $(MARGIN_GOAL_NS) $(addprefix --judge ,$(MARGIN_JUDGE)) \
	    $(foreach cells,$(MARGIN_REVISIONS),$(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS)/margin/$(cells)_$(mode)_$(corner).txt))) \
	    2>&1 | tee $(CHECKS)/margin_check.log

# An antenna diode beside each SRAM input and each gate an SRAM drives
DIODE_DB ?= $(BUILD)/6_final.odb
check-macro-diodes:
	mkdir -p $(CHECKS)
	DIODE_DB=$(DIODE_DB) timeout $(CHECK_SECONDS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/checks/macro_diodes.tcl \
	    2>&1 | tee $(CHECKS)/macro_diodes.log

# The kit's antenna deck made strict, on the GDS with the SRAMs' own
# metal and gates: a driver or diode counts only from the metal that
# joins it. The copy of the deck is written in the check's folder at
# run time. It takes about an hour on a revision.
ANTENNA_GDS     ?= $(BUILD)/6_final.gds
ANTENNA_DIR     ?= $(CHECKS)/antenna_strict
ANTENNA_TOP     ?= $(DESIGN)
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_SECONDS ?= 7200
check-antenna-strict:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	test -r $(ANTENNA_DECKS)/antenna.drc || { echo "FAIL antenna strict: no kit deck $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	test -r $(ANTENNA_GDS) || { echo "FAIL antenna strict: no GDS $(ANTENNA_GDS)"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	$(PYTHON) flow/checks/antenna_strict.py --deck-only $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc
	timeout $(ANTENNA_SECONDS) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/klayout.log 2>&1
	$(PYTHON) flow/checks/antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/klayout.log \
	    2>&1 | tee $(ANTENNA_DIR)/antenna_strict.log

# Each check on faulty copies of a good database and on a missing one
check-negative:
	mkdir -p $(CHECKS)
	NEGATIVE_DB=$(NEGATIVE_DB) NEGATIVE_DIR=$(CHECKS)/negative OPENROAD=$(OPENROAD) \
	    flow/checks/negative.sh 2>&1 | tee $(CHECKS)/negative.log
