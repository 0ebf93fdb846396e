# ====================================================================
# final.tcl : filler cells and the final database, DEF and netlist
# ====================================================================

set build $::env(BUILD)
read_db $build/5_3_eco.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

# ====================================================================
# Filler
# ====================================================================

# Plain fill only. Decap cells break the Metal1 spacing rule M1.b here.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ====================================================================
# Final views
# ====================================================================

# The database and the DEF go out before any extraction, which drops the
# router's patches
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

report_design_area
