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

.PHONY: check-clock check-scan check-reset check-negative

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

# Each check on faulty copies of a good database and on a missing one
check-negative:
	mkdir -p $(CHECKS)
	NEGATIVE_DB=$(NEGATIVE_DB) NEGATIVE_DIR=$(CHECKS)/negative OPENROAD=$(OPENROAD) \
	    flow/checks/negative.sh 2>&1 | tee $(CHECKS)/negative.log
