# ====================================================================
# place.tcl : detailed placement and timing repair
# ====================================================================

set build $::env(BUILD)
read_db $build/3_2_stitch.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_root/scripts/report.tcl
read_sdc $::env(SDC_FUNC)

# The test inputs are freed for repair, so that the scan enable, the chain
# inputs and the reset bypass nets are buffered and shift paths stay timed.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# ====================================================================
# Tie cells
# ====================================================================

# Constant pins are gathered by location into groups of at most eight,
# each with one tie cell at its centre. Synthesis gives every constant
# pin its own tie, and the SRAMs' masks and the reset pins of flip-flops
# without a reset would otherwise take thousands.
set block    [ord::get_db_block]
set tie_bin  [expr {$tie_bin_um * [$block getDbUnitsPerMicron]}]
set tie_made 0
set tie_gone 0
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set master [[ord::get_db] findMaster $cell]
    set bins   [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                error "place: [$inst getName] drives a port"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend bins "[expr {$x / $tie_bin}],[expr {$y / $tie_bin}]" [list $iterm $x $y]
            }
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr tie_gone
    }

    dict for {key members} $bins {
        for {set first 0} {$first < [llength $members]} {incr first 8} {
            set share [lrange $members $first [expr {$first + 7}]]
            set name  "tie_${cell}_$tie_made"
            set sum_x 0
            set sum_y 0
            foreach member $share {
                lassign $member iterm x y
                incr sum_x $x
                incr sum_y $y
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
            $inst setPlacementStatus PLACED
            # Distinct net name, since a netlist declares instance and net names alike
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $port] connect $net
            foreach member $share {
                [lindex $member 0] connect $net
            }
            incr tie_made
        }
    }
}
global_connect
puts "place: $tie_gone tie cells replaced by $tie_made"

estimate_parasitics -placement

# ====================================================================
# Electrical repair
# ====================================================================

buffer_ports

# Liberty allows slews of several nanoseconds, and weak gates then drove
# long wires at the end of the tap products and adders. A tighter limit
# for repair alone makes it buffer those nets. The SDC keeps Liberty's.
set_max_transition $repair_slew_ns [current_design]
set_max_fanout $repair_fanout [current_design]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
    -max_wire_length $max_wire_um -match_cell_footprint

detailed_placement
estimate_parasitics -placement

# ====================================================================
# Setup repair
# ====================================================================

# Hold is only reported here. With ideal clocks the SRAM inputs show the
# macro's full hold requirement, which the early SRAM clock of the tree
# covers, so buffers inserted now would be wasted.
# Rebuffering is left out. It strung dozens of buffers along one carry
# path of the gain multiplier and then failed on it.
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -match_cell_footprint \
    -sequence $setup_moves

# Slew and load after sizing
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
    -max_wire_length $max_wire_um -match_cell_footprint

# ====================================================================
# Legalize and report
# ====================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place

write_db $build/3_place.odb
