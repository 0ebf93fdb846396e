# ====================================================================
# global_route.tcl : global routing and antenna repair
# ====================================================================

set build $::env(BUILD)
read_db $build/4_cts.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_root/scripts/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Test inputs stay free, as at the tree, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# ====================================================================
# Diodes beside the SRAMs' pins
# ====================================================================

# Legalization moves only the diodes and the cells in their way
source $flow_root/scripts/macro_diodes.tcl
set sram_diodes [macro_diodes_placed 4]
check_placement -verbose

# ====================================================================
# Layers and pin access
# ====================================================================

set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access

# ====================================================================
# Global route
# ====================================================================

# Without -allow_congestion the router stops on overflow, which fails the stage
global_route -congestion_report_file $::env(REPORTS)/5_1_grt_congestion.rpt \
    -congestion_iterations 30 -verbose

# ====================================================================
# Repair on global-route parasitics
# ====================================================================

# Long nets read up to 1 ns slower on their global routes than on the
# placement estimate, so slew, setup and hold are repaired again here.
set_max_transition $repair_slew_ns [current_design]
set_max_fanout $repair_fanout [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
    -max_wire_length $max_wire_um -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -match_cell_footprint \
    -sequence $setup_moves
repair_timing -hold -hold_margin $hold_margin_ns -match_cell_footprint
global_route -start_incremental
# A buffer that the repair put between an SRAM pin and its diode leaves
# the pin without one: the call adds what is missing
lappend sram_diodes {*}[macro_diodes_placed 4]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_grt_congestion_timing.rpt
puts "global_route: [llength $sram_diodes] diodes beside SRAM pins and the gates that SRAMs drive"

# ====================================================================
# Antenna repair
# ====================================================================

# The SRAM LEF gives its inputs' gate areas, so their nets are judged too
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin_pct
check_placement -verbose

set antenna_nets [check_antennas -report_file $::env(REPORTS)/5_1_grt_antennas.txt]
puts "global_route: $antenna_nets nets over the antenna ratio after repair"

# ====================================================================
# Reports
# ====================================================================

estimate_parasitics -global_routing
report_stage 5_1_grt

# Worst and total slack at each corner
set channel [open $::env(REPORTS)/5_1_grt_corners.txt w]
puts $channel [format "%-6s %-6s %9s %11s %9s" Corner Check WNS TNS Failing]
foreach corner {slow fast} {
    foreach side {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set total [expr {$total + $slack}]
            incr failing
        }
        if {$worst eq ""} {
            set path [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0]
            set worst [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
        }
        puts $channel [format "%-6s %-6s %9.3f %11.3f %9d" $corner [dict get {max setup min hold} $side] $worst $total $failing]
    }
}
close $channel

write_db $build/5_1_grt.odb
