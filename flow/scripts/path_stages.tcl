# ====================================================================
# path_stages.tcl : one setup path stage by stage, with its geometry
# ====================================================================

# Times a final database at the slow corner in the functional mode, on
# sign-off's extracted parasitics, and prints the worst setup path to
# each endpoint named in STAGES_TO: OpenSTA's full report, then a table
# of the path's pins with their placement, the wire and cell delay of
# each stage, and the distance that the path covers.
#
# Environment: STAGES_DB, STAGES_SPEF, STAGES_CELLS (Liberty file of the
# standard cells), STAGES_TO (pins), STAGES_REPORT.

source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set_thread_count 2

read_db $::env(STAGES_DB)
read_liberty $::env(STAGES_CELLS)
read_liberty [lindex $slow_libs 1]
set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
read_spef $::env(STAGES_SPEF)
report_worst_slack -max > /dev/null

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Placement of a pin: the centre of its instance, or the port's pin box
proc pin_location {name} {
    global block dbu
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set inst [sta::sta_to_db_inst [sta::find_instance [file dirname $name]]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The report's pin lines: slew, delay, arrival, edge, pin and cell
set pin_line {^([-0-9.\s]+)\s[\^v]\s+(\S+)\s+\((\S+)\)}

set report [open $::env(STAGES_REPORT) w]
foreach endpoint $::env(STAGES_TO) {
    sta::redirect_string_begin
    report_checks -path_delay max -to [get_pins $endpoint] \
        -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3
    set text [sta::redirect_string_end]
    puts $report "Endpoint $endpoint"
    puts $report $text
    puts $report [format "%-60s %-18s %8s %8s %7s %7s %7s %s" Pin Cell x_um y_um step_um delay arrival part]
    # Launch clock up to the launching register's clock pin, then data,
    # then the capture clock after the data arrival line
    set part clock
    set side launch
    set previous ""
    set sums [dict create launch_clock 0.0 data_cell 0.0 data_wire 0.0 capture_clock 0.0 distance 0.0]
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set side capture
            set part clock
            set previous ""
            continue
        }
        if {![regexp $pin_line $line -> numbers pin cell] || [llength $numbers] < 2} {
            continue
        }
        set delay   [lindex $numbers end-1]
        set arrival [lindex $numbers end]
        if {$side eq "launch" && $part eq "clock" && $previous ne "" && [string match "*/Q" $pin]} {
            set part data
        }
        lassign [pin_location $pin] x y
        set step 0.0
        if {$previous ne "" && $part eq "data"} {
            set step [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            dict set sums distance [expr {[dict get $sums distance] + $step}]
        }
        if {$part eq "clock"} {
            set key [expr {$side eq "launch" ? "launch_clock" : "capture_clock"}]
        } else {
            set key [expr {[string match "*/Q" $pin] || [get_property [get_pins $pin] direction] eq "output" ? "data_cell" : "data_wire"}]
        }
        dict set sums $key [expr {[dict get $sums $key] + $delay}]
        puts $report [format "%-60s %-18s %8.1f %8.1f %7.1f %7.3f %7.3f %s" $pin $cell $x $y $step $delay $arrival "$side $part"]
        set previous [list $x $y]
    }
    puts $report [format "Launch clock %.3f ns, capture clock %.3f ns (skew %.3f ns); data in cells %.3f ns, in wires %.3f ns; data path distance %.0f um" \
        [dict get $sums launch_clock] [dict get $sums capture_clock] \
        [expr {[dict get $sums capture_clock] - [dict get $sums launch_clock]}] \
        [dict get $sums data_cell] [dict get $sums data_wire] [dict get $sums distance]]
    puts $report ""
}
close $report
puts [exec cat $::env(STAGES_REPORT)]
