# ====================================================================
# global_place.tcl : constraint and floorplan checks, global placement
# ====================================================================

set build $::env(BUILD)
read_db $build/2_floorplan.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_root/scripts/report.tcl

set block    [ord::get_db_block]
set problems {}

# ====================================================================
# Constraints
# ====================================================================

# A name in the SDC that matches nothing is an error here
tee -variable sdc_log [list read_sdc $::env(SDC_FUNC)]
foreach line [split $sdc_log "\n"] {
    if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
        lappend problems "constraints: $line"
    }
}

# Unconstrained endpoints, unclocked registers and loops
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems "check_setup: $line"
    }
}

# ====================================================================
# Macros
# ====================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    lappend problems "macros: [llength $macros] found, 9 expected"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro $name: placement status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name: outside the core"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend problems "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ====================================================================
# Supply connections
# ====================================================================

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr floating
            if {$floating <= 20} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$floating > 20} {
    lappend problems "[expr {$floating - 20}] more supply pins are not connected"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend problems "grid [$net getName]: $message"
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "ERROR: $problem"
    }
    error "global_place: [llength $problems] problems in constraints, macros or supplies"
}

# ====================================================================
# Global placement
# ====================================================================

# The test inputs are freed for placement and repair, so that the scan
# enable, the chain inputs and the reset bypass nets are buffered and
# shift paths stay timed.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# The bunch counter sits at the west end with the lanes' input registers,
# and the bucket compare needs it and the event bucket in one cycle. The
# event registers are fixed there for global placement, so that the wire
# from the event pins falls in the input cycle, which has no logic.
# Placed at the pins, they made the compare cross the die twice (run
# r27).
set event_registers {}
foreach bterm [$block getBTerms] {
    if {![string match event_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend event_registers [$iterm getInst]
        }
    }
}
if {[llength $event_registers] != 12} {
    error "global_place: expected 12 event registers, found [llength $event_registers]"
}

lassign [[odb::dbStringProperty_find $block band_sequencer] getValue] band_x0 band_y0 band_x1 band_y1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set event_x [expr {[$core xMin] + ([$core dx] / 8 / $site_width) * $site_width}]
set event_y [expr {[$core yMin] + (($band_y0 + $band_y1) / 2 - [$core yMin]) / $row_height * $row_height - 3 * $row_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $event_registers] index [lsearch -all [lrepeat 12 x] x] {
    $inst setLocation [expr {$event_x + ($index / 6) * 20 * $site_width}] [expr {$event_y + ($index % 6) * $row_height}]
    $inst setPlacementStatus FIRM
}

global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

foreach inst $event_registers {
    $inst setPlacementStatus PLACED
}

# Buffers from the timing-driven passes belong to no band region, and the
# placer leaves them in a heap. Each is moved to the centre of the cells
# that it connects, twice so that chains of new buffers settle as well.
if {[llength [$block getRegions]]} {
    set added {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
            lappend added $inst
        }
    }
    foreach pass {1 2} {
        foreach inst $added {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ($pass == 1 && [$neighbour getGroup] eq "NULL")} continue
                    set box [$other getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
        }
    }
    puts "global_place: [llength $added] added cells moved to their nets"
}

estimate_parasitics -placement
report_stage 3_1_gpl

write_db $build/3_1_gpl.odb
