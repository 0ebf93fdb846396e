# ====================================================================
# abstract_check.tcl : port slacks of the flat block or its view
# ====================================================================

# ROLE=flat times the final netlist on its SPEF with one cell revision,
# ROLE=abstract times the Liberty view in a wrapper. Both read the same
# zero port budgets, so each slack is an arc of the block. The flat
# session keeps the SDC's derates, and the view's arcs already carry
# them, so the wrapper is timed without any.
set role    $::env(ROLE)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set view    $::env(VIEW)
set handoff $::env(HANDOFF)
set work    $::env(CHECK_DIR)
source [file join [file dirname [file normalize [info script]]] abstract_common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $work

# Conditions compared: the SDC's port driver and load, and a slow
# transition on every input with a heavy load on every output. Each is a
# session of its own, with the load set before the first timing.
set conditions {
    sdc  {driver sg13g2_buf_2 load 0.025}
    slow {transition 0.5 load 0.15}
}
set condition $::env(CONDITION)

# ====================================================================
# Design
# ====================================================================

if {$role eq "flat"} {
    set cells $::env(CELLS)
    set tag ${mode}_${corner}_${cells}_$condition
    read_db $::env(FINAL_DB)
    foreach lib [corner_libs $corner $cells] {
        read_liberty $lib
    }
    read_spef $handoff/${view}_$corner.spef
    read_mode_constraints $mode $work/sdc_$tag
} else {
    set tag ${mode}_${corner}_$condition
    read_liberty [lindex [corner_libs $corner kit] 0]
    if {![file exists $::env(VIEW_LIB)]} {
        error "abstract_check: no view $::env(VIEW_LIB)"
    }
    read_liberty $::env(VIEW_LIB)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $handoff/$view.lef
    read_verilog $work/wrapper_${mode}_${corner}_kit_$condition.v
    link_design bbf_wrapper
    read_mode_constraints $mode $work/sdc_$tag
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late  1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late  1.0 -net_delay
}

# Wrapper of the view, whose Liberty holds the port buses
if {$role eq "flat"} {
    set widths {}
    set directions {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set name [get_full_name $port]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set directions $name $direction
        dict set widths $name [expr {max($bit, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
    }
    set names [lsort [dict keys $widths]]
    set channel [open $work/wrapper_$tag.v w]
    puts $channel "module bbf_wrapper ([join $names {, }]);"
    foreach name $names {
        set msb [dict get $widths $name]
        set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
        puts $channel "    [dict get $directions $name] $range$name;"
    }
    set pins {}
    foreach name $names {
        lappend pins "        .$name\($name\)"
    }
    puts $channel "    bbf u_block (\n[join $pins ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
}

# ====================================================================
# Slacks
# ====================================================================

set settings [dict get $conditions $condition]
if {[dict exists $settings transition]} {
    set_input_transition [dict get $settings transition] [all_inputs]
}
if {[dict exists $settings driver]} {
    set_driving_cell -lib_cell [dict get $settings driver] [all_inputs]
}
set_load [dict get $settings load] [all_outputs]

set output [open $work/${role}_$tag.txt.new w]
puts $output "session $role $view $mode $corner $condition"
puts $output "unread [join $unread_inputs { }]"
report_worst_slack -max
foreach {name entry} [dict get $port_groups $mode] {
    set direction [lindex $entry 1]
    foreach bit [group_ports $mode $name] {
        set port [get_ports $bit]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1]
            set slack INF
            if {[llength $paths] > 0} {
                set slack [format %.6f [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
            puts $output "slack $name $direction $bit $side $slack"
        }
    }
}
puts $output "end"
close $output
file rename -force $work/${role}_$tag.txt.new $work/${role}_$tag.txt
puts "abstract_check: $role $view $tag written"
