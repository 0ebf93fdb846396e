# ====================================================================
# antenna_repair.tcl : antenna rounds on a detail-routed database
# ====================================================================
#
# Each round calls repair_antennas with antenna_margin_pct, whether or
# not check_antennas finds a net over the ratio, and routes again while
# a round adds a diode. The margin does not reach every net near the
# ratio: in run r34 the enable of a clock gate that the router's check
# read at 199.3 of 200 got no diode, and the GDS read it at 200.5.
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
