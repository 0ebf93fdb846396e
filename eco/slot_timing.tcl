# ====================================================================
# slot_timing.tcl : slack of each lane's slot-state paths
# ====================================================================

read_db $::env(SLOT_DB)
source [file join [file dirname [file normalize [info script]]] .. flow scripts load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Sign-off's parasitics, one file a corner
read_spef -corner slow $::env(SLOT_SPEF_SLOW)
read_spef -corner fast $::env(SLOT_SPEF_FAST)

# ====================================================================
# Paths
# ====================================================================

# Synthesis flattens the slot update into its lane, so its word register
# takes the lane's name, state_write_word
proc slot_paths {lane} {
    set sram u_lane$lane.u_history.u_sram2.u_macro
    set update [get_pins -quiet u_lane$lane.u_slot_update.write_word*/D]
    if {[llength $update] == 0} {
        set update [get_pins u_lane$lane.state_write_word*/D]
    }
    # Below eight taps the oldest sample is zero, and its 10 bits are tied
    if {[llength $update] == 0} {
        error "slot_timing: lane $lane has no slot word register"
    }
    return [list \
        read          [list -through [get_pins $sram/A_DOUT*]] \
        update        [list -to $update] \
        write_data    [list -to [get_pins $sram/B_DIN*]] \
        write_address [list -to [get_pins $sram/B_ADDR*]]]
}

proc worst_slack {selection corner side} {
    set paths [find_timing_paths {*}$selection -corner $corner -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        error "slot_timing: no path for $selection"
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# ====================================================================
# Report
# ====================================================================

set channel [open $::env(SLOT_REPORT) w]
puts $channel "Database  $::env(SLOT_DB)"
puts $channel "Parasitics $::env(SLOT_SPEF_SLOW) $::env(SLOT_SPEF_FAST)"
puts $channel ""
puts $channel [format "%-5s %-14s %-6s %-6s %9s  %s" Lane Path Corner Check Slack Endpoint]
foreach lane {0 1 2} {
    foreach {label selection} [slot_paths $lane] {
        foreach corner {slow fast} {
            foreach side {max min} {
                lassign [worst_slack $selection $corner $side] slack endpoint
                puts $channel [format "%-5s %-14s %-6s %-6s %9.3f  %s" $lane $label $corner \
                    [dict get {max setup min hold} $side] $slack $endpoint]
            }
        }
    }
}
puts $channel ""
foreach corner {slow fast} {
    foreach side {max min} {
        # One path comes back for each path group, so the worst is searched
        set worst ""
        foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        puts $channel [format "Worst %s slack of the block at %s: %.3f ns at %s" \
            [dict get {max setup min hold} $side] $corner [sta::time_sta_ui [$worst slack]] \
            [get_full_name [$worst pin]]]
    }
}
close $channel
puts [exec cat $::env(SLOT_REPORT)]
