# ====================================================================
# macro_diodes.tcl : an antenna diode beside every SRAM pin
# ====================================================================
#
# Each SRAM input on a signal or clock net, and each gate input that an
# SRAM output drives, must have an sg13g2_antennanp on its net within
# 20 um of the pin (Manhattan, pin centre to pin centre). The check
# reads a database only.

set database $::env(DIODE_DB)
if {![file readable $database]} {
    error "macro_diodes: no database $database"
}
read_db $database

set reach_um 20.0
set diode    sg13g2_antennanp

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Distance in um from a point to the nearest diode of the net, or -1
# where the net has none
proc nearest {net point} {
    global diode dbu
    set best -1
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $diode} continue
        lassign [centre $iterm] x y
        set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $dbu}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set macros 0
set inputs 0
set sinks 0
set misses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    incr macros
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set point [centre $iterm]
        if {[$iterm isInputSignal]} {
            incr inputs
            set to_diode [nearest $net $point]
            if {$to_diode < 0 || $to_diode > $reach_um} {
                lappend misses [format "input %s (net %s): diode %s um" $pin [$net getName] \
                    [expr {$to_diode < 0 ? "none" : [format %.1f $to_diode]}]]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set master [[$sink getInst] getMaster]
                if {[$master getType] eq "BLOCK" || [$master getName] eq $diode} continue
                incr sinks
                set to_diode [nearest $net [centre $sink]]
                if {$to_diode < 0 || $to_diode > $reach_um} {
                    lappend misses [format "gate %s/%s driven by %s (net %s): diode %s um" \
                        [[$sink getInst] getName] [[$sink getMTerm] getName] $pin [$net getName] \
                        [expr {$to_diode < 0 ? "none" : [format %.1f $to_diode]}]]
                }
            }
        }
    }
}

puts "macro_diodes: database $database, $macros SRAMs, reach $reach_um um"
puts [format "macro_diodes: %d SRAM inputs and %d gates driven by SRAM outputs" $inputs $sinks]
foreach miss [lrange $misses 0 19] {
    puts "  miss: $miss"
}
if {[llength $misses] > 20} {
    puts "  ... and [expr {[llength $misses] - 20}] more"
}
if {$macros != 9} {
    puts "FAIL macro diodes: $macros SRAMs found, 9 expected"
    exit 1
}
if {[llength $misses] > 0} {
    puts "FAIL macro diodes: [llength $misses] of [expr {$inputs + $sinks}] pins without protection within $reach_um um"
    exit 1
}
puts "PASS macro diodes: [expr {$inputs + $sinks}] pins protected within $reach_um um"
