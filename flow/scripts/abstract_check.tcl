# ====================================================================
# abstract_check.tcl : Liberty abstract against flat timing
# ====================================================================

# Run twice for a corner, in sessions of their own: ROLE=flat times the
# final netlist on its SPEF, ROLE=abstract times the Liberty view in a
# wrapper, and the second compares. Both use the same plain constraints,
# with every port budget at 0, so each slack is an arc of the block.
set role    $::env(ROLE)
set corner  $::env(CORNER)
set work    $::env(CHECK_DIR)
set view    $::env(VIEW)
set handoff $::env(HANDOFF)
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set typ_libs [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib]

# Port groups and the arcs compared
set groups {
    sample  {clk  {sample_*}}
    event   {clk  {event_*}}
    kick    {clk  {kick_*}}
    ahb_in  {hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
    ahb_out {hclk {hrdata[*] hreadyout hresp}}
}

# Propagated clocks, so that the abstract's clock tree arcs count too
proc plain_constraints {} {
    create_clock -name clk  -period 8.525 [get_ports clk]
    create_clock -name hclk -period 20.0  [get_ports hclk]
    set_propagated_clock [all_clocks]
    set_load 0.025 [all_outputs]
    foreach {name entry} $::groups {
        lassign $entry clock patterns
        set ports [get_ports $patterns]
        if {[get_property [lindex $ports 0] direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $ports
        } else {
            set_output_delay 0.0 -clock $clock $ports
        }
    }
}

proc group_slacks {} {
    set found {}
    foreach {name entry} $::groups {
        lassign $entry clock patterns
        set ports [get_ports $patterns]
        set option [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1]
            if {[llength $paths] == 0} {
                error "abstract_check: no $side path for $name"
            }
            set path [lindex $paths 0]
            dict set found $name $side [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
    }
    return $found
}

# ====================================================================
# Flat timing of the final netlist
# ====================================================================

if {$role eq "flat"} {
    file mkdir $work
    read_db $::env(FINAL_DB)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_spef $handoff/${view}_$corner.spef
    plain_constraints
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay

    # Wrapper of the abstract, whose Liberty holds the port buses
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
    set channel [open $work/wrapper_$corner.v w]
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

    set channel [open $work/flat_$corner.txt w]
    puts $channel [group_slacks]
    close $channel
    puts "abstract_check: flat timing at $corner written"
    exit
}

# ====================================================================
# The abstract in its wrapper, and the comparison
# ====================================================================

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_liberty $handoff/${view}_$corner.lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff/$view.lef
read_verilog $work/wrapper_$corner.v
link_design bbf_wrapper
plain_constraints
set abstract [group_slacks]

set channel [open $work/flat_$corner.txt]
set flat [read $channel]
close $channel

set report [open $work/abstract_$corner.txt w]
puts $report "Slack with every port budget at 0, $corner corner, ns"
puts $report [format "%-8s %-6s %9s %9s %9s  %s" Ports Check Flat Abstract Difference "Flat endpoint"]
foreach {name entry} $groups {
    foreach side {max min} {
        lassign [dict get $flat $name $side] flat_slack endpoint
        lassign [dict get $abstract $name $side] abstract_slack
        puts $report [format "%-8s %-6s %9.3f %9.3f %9.3f  %s" $name [dict get {max setup min hold} $side] \
            $flat_slack $abstract_slack [expr {$abstract_slack - $flat_slack}] $endpoint]
    }
}
close $report
puts [exec cat $work/abstract_$corner.txt]
