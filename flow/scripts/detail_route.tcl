# ====================================================================
# detail_route.tcl : detailed routing and antenna check
# ====================================================================

set build $::env(BUILD)
read_db $build/5_1_grt.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

if {![grt::have_routes]} {
    error "detail_route: $build/5_1_grt.odb holds no global routes"
}

# ====================================================================
# Detailed route
# ====================================================================

set drc_report $::env(REPORTS)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# ====================================================================
# Antenna repair after routing
# ====================================================================

# Nets over the ratio less the margin get diodes, and each round that
# adds one routes again (flow/scripts/antenna_repair.tcl)
source $flow_root/scripts/antenna_repair.tcl
set round [antenna_repair_rounds $drc_report]

# ====================================================================
# Checks
# ====================================================================

set violations   [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS)/5_2_route_antennas.txt]
puts "detail_route: $violations routing violations, $antenna_nets antenna nets, $round repair rounds"

# Violations and antenna nets are left for sign-off to judge, so a dirty
# route still reaches the GDS. Unrouted nets stop the stage.
if {![design_is_routed -verbose]} {
    error "detail_route: nets are left unrouted"
}
if {$violations > 0} {
    puts "detail_route: WARNING $violations routing violations, see $drc_report"
}
if {$antenna_nets > 0} {
    puts "detail_route: WARNING $antenna_nets nets over the antenna ratio"
}

report_design_area
write_db $build/5_2_route.odb
