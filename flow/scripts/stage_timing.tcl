# ====================================================================
# stage_timing.tcl : setup of a stage's database on one cell library
# ====================================================================

# Times a database of the flow in the functional mode at the slow corner
# with the standard cells' Liberty given in STAGE_CELLS, so that an idea
# can be judged on both Liberty revisions before routing. Parasitics are
# the flow's own estimate: from placement, or from the global routes
# when STAGE_PARASITICS is global_routing. Clocks are ideal before the
# tree (STAGE_PROPAGATED=0) and propagated after it.
#
# Environment: STAGE_DB, STAGE_CELLS, STAGE_PARASITICS, STAGE_PROPAGATED,
# STAGE_REPORT.

source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set_thread_count 2

foreach name {STAGE_DB STAGE_CELLS STAGE_PARASITICS STAGE_PROPAGATED STAGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage_timing: $name is not set"
    }
}
foreach file [list $::env(STAGE_DB) $::env(STAGE_CELLS)] {
    if {![file readable $file]} {
        error "stage_timing: $file cannot be read"
    }
}

# The corners of load.tcl, with the slow corner's cells replaced
read_db $::env(STAGE_DB)
define_corners slow fast
read_liberty -corner slow $::env(STAGE_CELLS)
read_liberty -corner slow [lindex $slow_libs 1]
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
source $flow_root/scripts/rc.tcl

# The tree's wires lie on its own layers, as the flow sets them after it
if {$::env(STAGE_PROPAGATED)} {
    foreach corner {slow fast} {
        set_wire_rc -clock -layers $cts_wire_layers -corner $corner
    }
}

set ::clock_tree_built $::env(STAGE_PROPAGATED)
read_sdc constraints/bbf_func.sdc
estimate_parasitics -$::env(STAGE_PARASITICS)
report_worst_slack -max > /dev/null

set report [open $::env(STAGE_REPORT) w]
puts $report "Database    $::env(STAGE_DB)"
puts $report "Cells       $::env(STAGE_CELLS)"
puts $report "Parasitics  $::env(STAGE_PARASITICS) estimate"
puts $report "Clocks      [expr {$::env(STAGE_PROPAGATED) ? {propagated} : {ideal}}]"
puts $report ""
set lines {}
set worst ""
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.15 -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend lines [format "%9.3f  %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    if {$worst eq ""} {
        set worst [sta::time_sta_ui [$path slack]]
    }
}
if {$worst eq ""} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
    set worst [sta::time_sta_ui [$path slack]]
}
puts $report [format "Worst setup slack %.3f ns" $worst]
puts $report "Endpoints below 0.15 ns: [llength $lines]"
foreach line [lrange $lines 0 29] {
    puts $report $line
}
close $report
puts [exec cat $::env(STAGE_REPORT)]
