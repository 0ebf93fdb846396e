# ====================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ====================================================================

set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set view    [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "bbf"}]
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The flow times at slow and fast only, so the typical libraries are
# named here
set typ_libs [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib]

# Only this corner's libraries are read
read_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$::env(BUILD)/6_final.odb"}]
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_spef $handoff/${view}_$corner.spef

# ====================================================================
# Constraints
# ====================================================================

# The driving cell of the block's inputs is left out of the copy read
# here, since the model would count it into every arc
set work $::env(BUILD)/timing_model_$corner
file mkdir $work
foreach sdc [glob [file dirname $::env(SDC_FUNC)]/*.sdc] {
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $work/[file tail $sdc] w]
    foreach line $lines {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $channel $line
        }
    }
    close $channel
}
set ::clock_tree_built 1
read_sdc $work/[file tail $::env(SDC_FUNC)]

# ====================================================================
# Model
# ====================================================================

write_timing_model -library_name ${view}_$corner -cell_name bbf $handoff/${view}_$corner.lib
