# ====================================================================
# handoff.tcl : abstract, extracted parasitics and final timing
# ====================================================================

set handoff $::env(HANDOFF)
set view    [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "bbf"}]
read_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$::env(BUILD)/6_final.odb"}]
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_root/scripts/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ====================================================================
# Abstract
# ====================================================================

write_abstract_lef -bloat_occupied_layers $handoff/$view.lef

# Netlist with supply pins for the chip's LVS
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${view}_pg.v

# ====================================================================
# Parasitics
# ====================================================================

# The kit's rules hold one nominal model. Each corner's SPEF scales its
# capacitance as the estimates of rc.tcl do, and adjust_rc always scales
# the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

dict for {corner scale} [dict merge $rc_scale {typ 1.0}] {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $handoff/${view}_$corner.spef
}

# ====================================================================
# Extracted timing
# ====================================================================

dict for {corner scale} $rc_scale {
    read_spef -corner $corner $handoff/${view}_$corner.spef
}
report_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
