# ====================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ====================================================================

# Extraction alters the database's wires, so it runs in a session of its
# own and the ECO reads only the SPEF files
set build $::env(BUILD)
read_db $build/5_2_route.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $build/eco
dict for {corner scale} $rc_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/eco/5_2_route_$corner.spef
}
