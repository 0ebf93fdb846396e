# ====================================================================
# handoff_sdc_check.tcl : port slacks of the hand-off SDC
# ====================================================================

# Run twice, in sessions of their own: ROLE=reference with the project's
# SDC, then ROLE=handoff with the hand-off copy, which is compared.
set role $::env(ROLE)
read_db $::env(FINAL_DB)
source [file join [file dirname [file normalize [info script]]] load.tcl]
read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
read_spef -corner fast $::env(SPEF_PREFIX)_fast.spef
# The hand-off copy is read as the chip reads it, with no flag of the flow
if {$role eq "reference"} {
    set ::clock_tree_built 1
} else {
    unset -nocomplain ::clock_tree_built
}
read_sdc $::env(SDC_READ)

if {$role eq "handoff" && [info commands mean_clock_arrival] ne ""} {
    error "handoff_sdc_check: the sign-off helper was loaded with the hand-off SDC"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "handoff_sdc_check: clock [get_name $clock] is ideal with $::env(SDC_READ)"
    }
}

# ====================================================================
# Slack at each port
# ====================================================================

# Setup at the slow corner and hold at the fast one, the corners whose
# arrivals the hand-off copy holds
proc port_slack {port side} {
    set corner [dict get {max slow min fast} $side]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $port -corner $corner -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set names {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend names [get_full_name $port]
}
set slacks {}
foreach port [lsort $names] {
    foreach side {max min} {
        dict set slacks $port $side [port_slack [get_ports $port] $side]
    }
}

if {$role eq "reference"} {
    set channel [open $::env(SLACK_FILE) w]
    puts $channel $slacks
    close $channel
    puts "handoff_sdc_check: [dict size $slacks] ports written to $::env(SLACK_FILE)"
    exit
}

# ====================================================================
# Comparison
# ====================================================================

set channel [open $::env(SLACK_FILE)]
set reference [read $channel]
close $channel

set limit 0.005
set worst 0.0
set failed {}
set compared 0
set report [open $::env(CHECK_REPORT) w]
puts $report "Port slacks, setup at the slow corner and hold at the fast corner, project SDC against the hand-off SDC, ns"
puts $report [format "%-16s %-6s %9s %9s %9s" Port Check Project Handoff Difference]
dict for {port sides} $reference {
    foreach side {max min} {
        set before [dict get $sides $side]
        set after [dict get $slacks $port $side]
        if {$before eq "" && $after eq ""} continue
        if {$before eq "" || $after eq ""} {
            lappend failed "$port $side timed in one SDC only"
            continue
        }
        set difference [expr {$after - $before}]
        set worst [expr {max($worst, abs($difference))}]
        if {abs($difference) > $limit} {
            lappend failed [format "%s %s differs by %.4f ns" $port $side $difference]
        }
        puts $report [format "%-16s %-6s %9.3f %9.3f %9.4f" $port \
            [dict get {max setup min hold} $side] $before $after $difference]
        incr compared
    }
}
puts $report ""
puts $report [format "%d slacks compared, largest difference %.4f ns, limit %.3f ns" $compared $worst $limit]
foreach line $failed {
    puts $report "FAIL $line"
}
puts $report [expr {[llength $failed] ? "result: FAIL" : "result: PASS"}]
close $report
puts [exec tail -n [expr {3 + [llength $failed]}] $::env(CHECK_REPORT)]
if {[llength $failed] || $compared == 0} {
    error "handoff_sdc_check: the hand-off SDC does not give the project's port slacks"
}
