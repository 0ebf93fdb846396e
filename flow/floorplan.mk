# ====================================================================
# floorplan.mk : scan, floorplan, power grid and stitching stages
# ====================================================================

FLOORPLAN_PY := flow/scripts/floorplan.py
PDN_TCL      := flow/scripts/pdn.tcl

.PHONY: scan stitch check-floorplan power-sources check-power-sources

scan:   $(BUILD)/2_2_scan.odb
stitch: $(BUILD)/3_2_stitch.odb

# Scan flip-flops, before the grid exists
$(SIGNATURES)/2_2_scan: FORCE | $(BUILD)/2_1_init.odb
	$(call signature,$(BUILD)/2_1_init.odb flow/scripts/scan_replace.py,)

$(BUILD)/2_2_scan.odb: $(SIGNATURES)/2_2_scan
	$(OPENROAD) -no_init -no_splash -python -exit flow/scripts/scan_replace.py \
	    $(BUILD)/2_1_init.odb $@ 2>&1 | tee $(LOGS)/2_2_scan.log

# Outline, macros, keep-outs and pins
$(SIGNATURES)/2_3_outline: FORCE | $(BUILD)/2_2_scan.odb
	$(call signature,$(BUILD)/2_2_scan.odb $(FLOORPLAN_PY),)

$(BUILD)/2_3_outline.odb: $(SIGNATURES)/2_3_outline
	$(OPENROAD) -no_init -no_splash -python -exit $(FLOORPLAN_PY) \
	    $(BUILD)/2_2_scan.odb $@ 2>&1 | tee $(LOGS)/2_3_outline.log

# Power grid
$(SIGNATURES)/2_floorplan: FORCE | $(BUILD)/2_3_outline.odb
	$(call signature,$(BUILD)/2_3_outline.odb $(PDN_TCL),)

$(BUILD)/2_floorplan.odb: $(SIGNATURES)/2_floorplan
	$(OPENROAD) -no_init -no_splash -exit $(PDN_TCL) 2>&1 | tee $(LOGS)/2_4_pdn.log

# Scan chains by placement
$(SIGNATURES)/3_2_stitch: FORCE | $(BUILD)/3_1_gpl.odb
	$(call signature,$(BUILD)/3_1_gpl.odb flow/scripts/scan_stitch.py,)

$(BUILD)/3_2_stitch.odb: $(SIGNATURES)/3_2_stitch
	$(OPENROAD) -no_init -no_splash -python -exit flow/scripts/scan_stitch.py \
	    $(BUILD)/3_1_gpl.odb $@ 2>&1 | tee $(LOGS)/3_2_stitch.log

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_2_stitch.odb
	$(OPENROAD) -no_init -no_splash -python -exit flow/scripts/check_floorplan.py \
	    $(BUILD)/3_2_stitch.odb $(SETTINGS) 2>&1 | tee $(LOGS)/check_floorplan.log

# Feed points of the IR-drop check, committed as signoff/bbf.power.toml
power-sources: $(BUILD)/2_floorplan.odb
	$(OPENROAD) -no_init -no_splash -python -exit flow/scripts/power_sources.py \
	    $(BUILD)/2_floorplan.odb signoff/bbf.power.toml

# The committed feed points must match this floorplan's straps
check-power-sources: $(BUILD)/2_floorplan.odb
	$(OPENROAD) -no_init -no_splash -python -exit flow/scripts/power_sources.py \
	    $(BUILD)/2_floorplan.odb $(BUILD)/bbf.power.toml
	diff -q signoff/bbf.power.toml $(BUILD)/bbf.power.toml
