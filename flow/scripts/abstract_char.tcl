# ====================================================================
# abstract_char.tcl : port arcs of one mode, corner and cell revision
# ====================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set cells   $::env(CELLS)
set view    $::env(VIEW)
set handoff $::env(HANDOFF)
source [file join [file dirname [file normalize [info script]]] abstract_common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# One corner and one cell revision a session
read_db $::env(FINAL_DB)
foreach lib [corner_libs $corner $cells] {
    read_liberty $lib
}
read_spef $handoff/${view}_$corner.spef
read_mode_constraints $mode $::env(WORK)/sdc_${mode}_${corner}_$cells

set output [open $::env(DATA).new w]
puts $output "session $view $mode $corner $cells"
foreach lib [corner_libs $corner $cells] {
    set channel [open $lib]
    set text [read $channel 20000]
    close $channel
    set revision unknown
    regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $text -> revision
    puts $output "library [file tail $lib] $revision"
}
puts $output "index clock_slew $clock_slews"
puts $output "index data_slew $data_slews"
puts $output "index load $loads"

# ====================================================================
# Ports
# ====================================================================

set corner_scene [sta::cmd_scene]
set clocked {}
foreach {name entry} [dict get $port_groups $mode] {
    lassign $entry clock direction patterns
    foreach bit [group_ports $mode $name] {
        dict set clocked $bit [list $name $clock $direction]
    }
}

# ====================================================================
# Table position
# ====================================================================

# Every table point is a session of its own, with its load and
# transitions set before the first timing, since a load or a clock
# transition changed after that was seen to leave some delays of nets
# with parasitics as they were
set clock_slew [lindex $clock_slews $::env(CLOCK_POSITION)]
set data_slew  [lindex $data_slews $::env(POSITION)]
set load       [lindex $loads $::env(POSITION)]
set_input_transition $clock_slew [clock_ports]
set_input_transition $data_slew [data_inputs]
set_load $load [all_outputs]
puts $output "position $clock_slew $data_slew $load"
report_worst_slack -max

# ====================================================================
# Port loads
# ====================================================================

set unloaded {}

# Input load is the port net's, with and without its wire. An output's
# limit is its driver's less the wire inside the block. The nets are
# measured only after the first timing, since a net measured before its
# load was set was seen to time differently from a fresh session.
foreach port [get_ports *] {
    set bit [get_full_name $port]
    set direction [get_property $port direction]
    set net [[[sta::get_port_pin $port] term] net]
    if {[$net is_power] || [$net is_ground]} continue
    set total [expr {[$net capacitance $corner_scene max] * 1e12}]
    set pins  [expr {[$net pin_capacitance $corner_scene max] * 1e12}]
    set group [expr {[dict exists $clocked $bit] ? [lindex [dict get $clocked $bit] 0] : "-"}]
    set clock [expr {[dict exists $clocked $bit] ? [lindex [dict get $clocked $bit] 1] : "-"}]
    if {$direction eq "input" && $pins == 0.0} {
        lappend unloaded $bit
        puts $output "unloaded $bit"
    }
    if {$direction eq "input"} {
        puts $output [format "input %s %s %s %.6f %.6f" $bit $group $clock $total $pins]
    } else {
        set drivers {}
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                lappend drivers [[[$pin instance] cell] name]/[$pin port_name]
            }
        }
        $iterator finish
        if {[llength $drivers] != 1} {
            error "abstract_char: output $bit has drivers {$drivers}"
        }
        puts $output [format "output %s %s %s %.6f %s" $bit $group $clock [expr {$total - $load}] [lindex $drivers 0]]
    }
}

if {[lsort -dictionary $unloaded] ne [lsort -dictionary $unread_inputs]} {
    error "abstract_char: inputs without a load are {$unloaded}, not {$unread_inputs}"
}

# ====================================================================
# Path checks
# ====================================================================

# An arc of the view is a check against its own clock, so every worst
# path from a grouped input must end at a register of that clock
set periods [dict get $clock_periods $mode]
if {$::env(POSITION) == 0 && $::env(CLOCK_POSITION) == 0} {
    foreach {bit entry} $clocked {
        lassign $entry name clock direction
        if {$direction ne "input"} continue
        if {$bit in $unloaded} continue
        foreach side {max min} {
            set paths [find_timing_paths -from [get_ports $bit] -path_delay $side -group_path_count 1]
            if {[llength $paths] == 0} {
                error "abstract_char: no $side path from $bit"
            }
            set path [lindex $paths 0]
            set role [$path check_role]
            set end_clock [get_name [get_property $path endpoint_clock]]
            if {$end_clock ne $clock} {
                error "abstract_char: $side path from $bit ends at clock $end_clock"
            }
            if {$side eq "max" && $role ni {setup recovery}} {
                error "abstract_char: max path from $bit ends at a $role check"
            }
            if {$side eq "min" && $role ni {hold removal}} {
                error "abstract_char: min path from $bit ends at a $role check"
            }
            puts $output "role $bit $side $role"
        }
    }

    # No path may run from a grouped input to an output through the block
    set grouped {}
    foreach {bit entry} $clocked {
        if {[lindex $entry 2] eq "input"} {
            lappend grouped $bit
        }
    }
    if {[llength [find_timing_paths -from [get_ports $grouped] -to [all_outputs] -path_delay min_max -unconstrained]] > 0} {
        error "abstract_char: the block has a path from an input to an output"
    }
}

# ====================================================================
# Tables
# ====================================================================

foreach {bit entry} $clocked {
    lassign $entry name clock direction
    set port [get_ports $bit]
    set period [dict get $periods $clock]
    if {$direction eq "input"} {
        foreach rf {rise fall} {
            set setup [slack_value [get_property $port slack_max_$rf]]
            set hold  [slack_value [get_property $port slack_min_$rf]]
            if {$setup ne "INF"} {
                set setup [format %.6f [expr {$period - $setup}]]
            }
            if {$hold ne "INF"} {
                set hold [format %.6f [expr {-$hold}]]
            }
            puts $output "arc $bit setup $rf $clock_slew $data_slew $setup"
            puts $output "arc $bit hold $rf $clock_slew $data_slew $hold"
        }
    } else {
        set pin [sta::get_port_pin $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                set delay [slack_value [get_property $pin arrival_${side}_$rf]]
                set slew  [slack_value [get_property $port slew_${side}_$rf]]
                puts $output "arc $bit delay_$side $rf $clock_slew $load $delay"
                puts $output "arc $bit slew_$side $rf $clock_slew $load $slew"
            }
        }
    }
}

# ====================================================================
# Clock insertion
# ====================================================================

if {$::env(POSITION) == 0} {
    foreach clock {clk hclk} {
        set half [expr {[dict get $periods $clock] / 2.0}]
        foreach rf {rise fall} {
            set offset [expr {$rf eq "rise" ? 0.0 : $half}]
            set early {}
            set late {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                lappend early [expr {[get_property $pin arrival_min_$rf] - $offset}]
                lappend late  [expr {[get_property $pin arrival_max_$rf] - $offset}]
            }
            puts $output [format "tree %s %s %s %.6f %.6f" $clock $rf $clock_slew \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
    }
}
puts $output "end"
close $output
file rename -force $::env(DATA).new $::env(DATA)
puts "abstract_char: $view $mode $corner $cells written"
