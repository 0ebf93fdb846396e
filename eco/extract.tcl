# ====================================================================
# extract.tcl : parasitics of a routed database, one file a corner
# ====================================================================

# Extraction alters the database's wires, so it runs in a session of its
# own and is never written back
read_db $::env(EXTRACT_DB)
source [file join [file dirname [file normalize [info script]]] .. flow scripts load.tcl]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
dict for {corner scale} $rc_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
