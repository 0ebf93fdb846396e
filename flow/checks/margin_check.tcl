# ====================================================================
# margin_check.tcl : slack of a final database on one cell library
# ====================================================================

# One session times one database in one mode at one corner, with one
# revision of the standard-cell Liberty, on sign-off's extracted
# parasitics and the mode's SDC (derates and uncertainties included).
# margin_check.py reads the reports of all sessions and decides.
#
# Environment: MARGIN_DB, MARGIN_SPEF, MARGIN_CELLS (Liberty file of the
# standard cells), MARGIN_MODE (func or shift), MARGIN_CORNER (slow or
# fast), MARGIN_REPORT.

source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

foreach name {MARGIN_DB MARGIN_SPEF MARGIN_CELLS MARGIN_MODE MARGIN_CORNER MARGIN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "margin_check: $name is not set"
    }
}
set corner $::env(MARGIN_CORNER)
set mode   $::env(MARGIN_MODE)
foreach file [list $::env(MARGIN_DB) $::env(MARGIN_SPEF) $::env(MARGIN_CELLS)] {
    if {![file readable $file]} {
        error "margin_check: $file cannot be read"
    }
}
if {$corner ni {slow fast}} {
    error "margin_check: corner $corner is neither slow nor fast"
}
set sdc [dict get {func constraints/bbf_func.sdc shift constraints/bbf_shift.sdc} $mode]

# The SRAM view is the kit's at the same corner
set sram_lib [lindex [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] 1]

read_db $::env(MARGIN_DB)
read_liberty $::env(MARGIN_CELLS)
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(MARGIN_SPEF)

# Full timing before any query (report.tcl's note on property queries)
report_worst_slack -max > /dev/null

# ====================================================================
# Report
# ====================================================================

# The revision line of the Liberty file, so that the report names what
# it read
set revision unknown
set channel [open $::env(MARGIN_CELLS)]
while {[gets $channel line] >= 0} {
    if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $line -> revision]} {
        break
    }
}
close $channel

# Path group as OpenSTA forms them: one for each capture clock, one for
# set_max_delay paths and one for recovery and removal checks
proc path_group {path} {
    if {[$path is_path_delay]} {
        return path_delay
    }
    if {[$path check_role] in {recovery removal}} {
        return asynchronous
    }
    set clock [$path target_clk]
    return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

proc path_line {path} {
    return [format "%9.3f  %-12s  %s  from %s" [sta::time_sta_ui [$path slack]] \
        [path_group $path] [get_full_name [$path pin]] [path_start $path]]
}

# Start point of a path: the register whose clock pin launches it, or
# the input port where it begins
proc path_start {path} {
    set pins [[$path path] pins]
    if {[llength $pins] == 0} {
        return "-"
    }
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return [get_full_name [lindex $pins end]]
}

# Each search frees the paths of the one before, so every search is
# turned into lines at once
proc path_lines {args} {
    set lines {}
    foreach path [find_timing_paths {*}$args] {
        lappend lines [list [sta::time_sta_ui [$path slack]] [path_line $path]]
    }
    return $lines
}

set report [open $::env(MARGIN_REPORT) w]
puts $report "Database    $::env(MARGIN_DB)"
puts $report "Parasitics  $::env(MARGIN_SPEF)"
puts $report "Cells       $::env(MARGIN_CELLS)"
puts $report "Revision    $revision"
puts $report "Mode        $mode"
puts $report "Corner      $corner"

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    # Every endpoint below 0.10 ns, worst first, one path each
    set endpoints [path_lines -path_delay $side -slack_max 0.10 -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
    set below_050 0
    set below_000 0
    foreach item $endpoints {
        set slack [lindex $item 0]
        if {$slack < 0.05} { incr below_050 }
        if {$slack < 0.0}  { incr below_000 }
    }
    set groups [path_lines -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $groups] == 0} {
        error "margin_check: no $check path"
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $report ""
    puts $report [format "Worst %s slack %.3f ns" $check [lindex $groups 0 0]]
    puts $report [format "Total negative %s slack %.3f ns" $check $tns]
    puts $report [format "Endpoints below 0.00 ns: %d" $below_000]
    puts $report [format "Endpoints below 0.05 ns: %d" $below_050]
    puts $report [format "Endpoints below 0.10 ns: %d" [llength $endpoints]]
    puts $report "Worst $check slack of each path group:"
    foreach item $groups {
        puts $report [lindex $item 1]
    }
    puts $report "Worst $check endpoints of each path group (slack, path group, endpoint, start point):"
    foreach item [path_lines -path_delay $side -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        puts $report [lindex $item 1]
    }
}
close $report
puts [exec cat $::env(MARGIN_REPORT)]
