# ====================================================================
# antenna_repair.tcl : antenna rounds on a detail-routed database
# ====================================================================
#
# The router's antenna check judges a net only above the ratio, but the
# GDS can read a net within 1% of the ratio as over it: a clock gate's
# input read 199.3 against 200 here and 200.5 in the GDS. So each round
# repairs every net over the ratio less antenna_margin_pct, not only the
# nets that check_antennas finds, and routes again while a round adds a
# diode.
#
# Returns the number of rounds that added diodes.

proc antenna_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            incr count
        }
    }
    return $count
}

proc antenna_repair_rounds {drc_report} {
    set rounds 0
    while {$rounds < $::antenna_rounds} {
        set before [antenna_diode_count]
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin_pct
        set added [expr {[antenna_diode_count] - $before}]
        puts "antenna_repair: round [expr {$rounds + 1}], $added diodes added"
        if {$added == 0} {
            break
        }
        detailed_route -output_drc $drc_report -verbose 1
        incr rounds
    }
    return $rounds
}
