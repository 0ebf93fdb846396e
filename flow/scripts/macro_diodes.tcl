# ====================================================================
# macro_diodes.tcl : antenna diodes beside the SRAMs' pins
# ====================================================================
#
# The SRAM's LEF gives each pin's gate area and the metal inside the
# macro, but check_antennas and repair_antennas do not count that metal
# against the routed wire, and the metal of an address pin alone takes
# up to 41% of the ratio. A net into an SRAM input can therefore break
# the kit's antenna rule in the GDS while check_antennas passes, and a
# net out of an SRAM output likewise at the gates that it drives.
#
# macro_diodes puts an sg13g2_antennanp beside each SRAM input and
# beside each gate that an SRAM output drives, joined to the pin's net,
# unless a diode on that net already lies within reach of the pin. A
# second call adds only what is missing, so a stage calls it again after
# legalization, which can push a diode out of reach, and after a repair
# that changed the nets. The new diodes are left PLACED at their targets
# for the caller's legalization, and their supply pins for its
# global_connect.
#
# Returns the names of the diodes added.

set macro_diode_reach_um 20.0
set macro_diode_master   sg13g2_antennanp
set macro_diode_prefix   sram_diode

proc macro_diode_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_diode_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Whether a diode of the net lies within reach of the point
proc macro_diode_near {net point reach} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::macro_diode_master} {
            continue
        }
        if {[macro_diode_distance [macro_diode_point $iterm] $point] <= $reach} {
            return 1
        }
    }
    return 0
}

proc macro_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::macro_diode_reach_um * $dbu)}]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $::macro_diode_master"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set row_height $height

    set index 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "$::macro_diode_prefix*" $name]} {
            incr index
        }
    }

    # Targets: a point for each diode, and the side it should lie on
    set targets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set point [macro_diode_point $iterm]
            if {[$iterm isInputSignal]} {
                if {![macro_diode_near $net $point $reach]} {
                    # Two rows outside the macro edge nearest the pin
                    set x [lindex $point 0]
                    set y [lindex $point 1]
                    set edges [list \
                        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2 * $row_height}]] \
                        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $row_height}]] \
                        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 4 * $width}] $y] \
                        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 3 * $width}] $y]]
                    set edge [lindex [lsort -real -index 0 $edges] 0]
                    lappend targets [list $net [lindex $edge 1] [lindex $edge 2] $point]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set sink_master [[$sink getInst] getMaster]
                    if {[$sink_master getType] eq "BLOCK" || [$sink_master getName] eq $::macro_diode_master} {
                        continue
                    }
                    set sink_point [macro_diode_point $sink]
                    if {![macro_diode_near $net $sink_point $reach]} {
                        # At the gate's pin, in its row: legalization
                        # moves the diode to the nearest free site
                        set sink_box [[$sink getInst] getBBox]
                        lappend targets [list $net [lindex $sink_point 0] [$sink_box yMin] $sink_point]
                    }
                }
            }
        }
    }

    set added {}
    foreach target $targets {
        lassign $target net x y point
        # An earlier diode of this call may already serve this point
        if {[macro_diode_near $net $point $reach]} {
            continue
        }
        set name "${::macro_diode_prefix}_$index"
        incr index
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            error "macro_diodes: instance $name exists already"
        }
        [$diode findITerm A] connect $net
        $diode setOrient R0
        $diode setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
        $diode setPlacementStatus PLACED
        lappend added $name
    }
    puts "macro_diodes: [llength $added] diodes added beside SRAM pins and the gates that SRAMs drive"
    return $added
}

# Adds the diodes and legalizes, then repeats for the pins whose diode
# legalization pushed out of reach, for at most the given number of
# rounds. Diodes already placed stay where they are in later rounds.
proc macro_diodes_placed {rounds} {
    set block [ord::get_db_block]
    set all {}
    set converged 0
    for {set round 0} {$round < $rounds} {incr round} {
        set added [macro_diodes]
        if {[llength $added] == 0} {
            set converged 1
            break
        }
        lappend all {*}$added
        global_connect
        detailed_placement
        foreach name $all {
            [$block findInst $name] setPlacementStatus LOCKED
        }
    }
    if {!$converged && [llength [macro_diodes]] > 0} {
        error "macro_diodes: diodes still out of reach after $rounds rounds of legalization"
    }

    # A diode that legalization pushed out of reach of every pin that it
    # was added for serves none, and goes
    set reach [expr {round($::macro_diode_reach_um * [$block getDbUnitsPerMicron])}]
    set kept {}
    set removed 0
    foreach name $all {
        set diode [$block findInst $name]
        set own [$diode findITerm A]
        set point [macro_diode_point $own]
        set net [$own getNet]
        set driven_by_macro 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                set driven_by_macro 1
            }
        }
        set serves 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $own} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $::macro_diode_master} continue
            if {[$master getType] ne "BLOCK" && !$driven_by_macro} continue
            if {[macro_diode_distance [macro_diode_point $iterm] $point] <= $reach} {
                set serves 1
                break
            }
        }
        if {$serves} {
            $diode setPlacementStatus PLACED
            lappend kept $name
        } else {
            odb::dbInst_destroy $diode
            incr removed
        }
    }
    puts "macro_diodes: [llength $kept] diodes placed, $removed out of reach removed"
    return $kept
}
