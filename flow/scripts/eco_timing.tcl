# ====================================================================
# eco_timing.tcl : timing repair on the routed database
# ====================================================================

set build $::env(BUILD)
read_db $build/5_2_route.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_root/scripts/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Test inputs stay free, as at the tree, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

set block [ord::get_db_block]

# ====================================================================
# Extracted parasitics
# ====================================================================

# The placement estimate goes in first, so that nets the repair changes
# are estimated again, and the extracted values replace it on the rest
estimate_parasitics -placement
dict for {corner scale} $rc_scale {
    read_spef -corner $corner $build/eco/5_2_route_$corner.spef
}
report_stage 5_3_eco_before

# ====================================================================
# Repair
# ====================================================================

# Each instance's cell and pin connections before the repair, so that
# resized and pin-swapped cells can be found after it
proc connections {inst} {
    set pins [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [connections $inst]
}

# Sizing and pin swaps only. Buffering needs global routes, which a
# session on the routed database does not have (RSZ-0074).
set eco_moves           sizeup,swap
set eco_setup_margin_ns 0.15

global_route -start_incremental

# Liberty's own limits first, with the usual margins. An SRAM address pin
# (limit 0.595 ns) can exceed its limit on its routed wire.
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -match_cell_footprint

set_max_transition $repair_slew_ns [current_design]
set_max_fanout $repair_fanout [current_design]
repair_timing -setup -setup_margin $eco_setup_margin_ns -match_cell_footprint -sequence $eco_moves
# The scan inputs get the shift mode's earliest arrival, so that a chain
# that starts on a late-clocked tap product is held too
set_input_delay {*}[at_mean_arrival clk] -min 0.0 \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports {scan_in[9]}]
repair_timing -hold -hold_margin $hold_margin_ns -match_cell_footprint

# Only added and changed cells may move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [connections $inst]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets of new, resized and swapped cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco_timing: [llength $changed] cells added, resized or swapped, $rerouted nets to route again"
global_route -end_incremental

# ====================================================================
# Detailed route
# ====================================================================

set drc_report $::env(REPORTS)/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
source $flow_root/scripts/antenna_repair.tcl
set round [antenna_repair_rounds $drc_report]

set violations   [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS)/5_3_eco_antennas.txt]
puts "eco_timing: $violations routing violations, $antenna_nets antenna nets, $round repair rounds"
if {![design_is_routed -verbose]} {
    error "eco_timing: nets are left unrouted"
}

report_design_area
write_db $build/5_3_eco.odb
