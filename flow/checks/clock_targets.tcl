# ====================================================================
# clock_targets.tcl : insertion delay, port skew and SRAM lead
# ====================================================================

set database $::env(CLOCK_DB)
if {![file readable $database]} {
    error "clock_targets: no database $database"
}
read_db $database
source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]

set insertion_limit_ns 2.7
set lead_least_ns      0.6
set lead_most_ns       0.9
set corner             slow

# CLOCK_LIMIT_NS can only tighten the limit. The negative run uses it to
# see the check fail, and a looser value must never reach a sign-off run.
if {[info exists ::env(CLOCK_LIMIT_NS)] && $::env(CLOCK_LIMIT_NS) ne ""} {
    set override $::env(CLOCK_LIMIT_NS)
    if {![string is double -strict $override] || $override <= 0 || $override > $insertion_limit_ns} {
        error "clock_targets: CLOCK_LIMIT_NS $override is not a limit within $insertion_limit_ns ns"
    }
    set insertion_limit_ns $override
}

# ====================================================================
# Parasitics and constraints
# ====================================================================

# Without a SPEF the placement estimate stands in, and the table says so.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "clock_targets: no parasitics $spef"
    }
    read_spef -corner $corner $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc [file join $flow_root .. constraints bbf_func.sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ====================================================================
# Clock arrival at every register
# ====================================================================

# Latest rising arrival at each register clock pin, at the slow corner
set arrival [dict create]
set domain  [dict create]
set owner   [dict create]
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set latest ""
    set paths  [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
        if {$scene ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
            dict set domain $name $clock
        }
    }
    $paths finish
    if {$latest eq ""} {
        lappend unclocked $name
        continue
    }
    dict set arrival $name $latest
    dict lappend owner [get_full_name [$pin instance]] $name
}
if {[llength $unclocked]} {
    error "clock_targets: [llength $unclocked] register clock pins have no propagated clock, first [lindex $unclocked 0]"
}

# A sink on the port net means no tree was built
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $arrival $name]} {
        error "clock_targets: $name hangs on the clk port, no clock tree"
    }
}

# Statistics of arrivals at a list of register clock pins
proc spread {pins} {
    set times {}
    foreach pin [lsort -unique $pins] {
        lappend times [dict get $::arrival $pin]
    }
    if {![llength $times]} {
        error "clock_targets: an empty register group"
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [lindex $times 0] [lindex $times end] $mean]
}

# Clock pins of the registers among the given pins' cells
proc register_clocks {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $::owner $cell]} {
            lappend found {*}[dict get $::owner $cell]
        }
    }
    return [lsort -unique $found]
}

# ====================================================================
# Insertion delay
# ====================================================================

set macros [get_cells -filter "ref_name == $sram_name"]
if {[llength $macros] != 9} {
    error "clock_targets: [llength $macros] SRAMs found, 9 expected"
}
set macro_clocks {}
foreach macro $macros {
    foreach port {A_CLK B_CLK} {
        lappend macro_clocks [get_full_name [get_pins -of_objects $macro -filter "name == $port"]]
    }
}

set core_flops {}
set bus_flops  {}
dict for {pin clock} $domain {
    if {$pin in $macro_clocks} continue
    switch $clock {
        clk     {lappend core_flops $pin}
        hclk    {lappend bus_flops $pin}
        default {error "clock_targets: $pin is clocked by $clock"}
    }
}
foreach pin $macro_clocks {
    if {[dict get $domain $pin] ne "clk"} {
        error "clock_targets: $pin is not clocked by clk"
    }
}

set groups [dict create]
dict set groups "clk flip-flops"      [spread $core_flops]
dict set groups "clk SRAM clock pins" [spread $macro_clocks]
dict set groups "hclk flip-flops"     [spread $bus_flops]
set insertion [expr {max([lindex [dict get $groups "clk flip-flops"] 2], [lindex [dict get $groups "clk SRAM clock pins"] 2])}]

# ====================================================================
# Port register skew
# ====================================================================

set inputs  [get_ports {sample_0* sample_1* sample_2* sample_fiducial event_*}]
set outputs [get_ports {kick_*}]
set capture [register_clocks [get_fanout -from $inputs -endpoints_only -flat]]
set launch  [register_clocks [get_fanin -to $outputs -startpoints_only -flat]]
dict set groups "input port registers"  [spread $capture]
dict set groups "output port registers" [spread $launch]
dict set groups "all port registers"    [spread [concat $capture $launch]]
lassign [dict get $groups "all port registers"] -> port_least port_latest

# ====================================================================
# SRAM clock lead
# ====================================================================

# Lead is the interface registers' mean arrival less the SRAM clock pin's
# arrival, so a positive lead clocks the SRAM first. Port A reads, with its
# address and enable registers and the registers that capture A_DOUT.
# Port B writes, with its address, data and enable registers.
set lead_rows {}
set lead_misses 0
foreach macro $macros {
    set read_inputs  [get_pins -of_objects $macro -filter "name =~ A_ADDR* || name == A_MEN || name == A_REN"]
    set read_outputs [get_pins -of_objects $macro -filter "name =~ A_DOUT*"]
    set write_inputs [get_pins -of_objects $macro -filter "name =~ B_ADDR* || name =~ B_DIN* || name == B_MEN || name == B_WEN"]
    set sides [dict create \
        A_CLK [concat \
            [register_clocks [get_fanin -to $read_inputs -startpoints_only -flat]] \
            [register_clocks [get_fanout -from $read_outputs -endpoints_only -flat]]] \
        B_CLK [register_clocks [get_fanin -to $write_inputs -startpoints_only -flat]]]
    dict for {port registers} $sides {
        set clock_pin [get_full_name [get_pins -of_objects $macro -filter "name == $port"]]
        lassign [spread $registers] count least latest mean
        set lead [expr {$mean - [dict get $arrival $clock_pin]}]
        set within [expr {$lead >= $lead_least_ns && $lead <= $lead_most_ns}]
        if {!$within} {
            incr lead_misses
        }
        lappend lead_rows [list [get_full_name $macro] $port [dict get $arrival $clock_pin] $count $mean $lead $within]
    }
}

# ====================================================================
# Report
# ====================================================================

puts ""
puts "Clock arrival at the $corner corner, propagated clocks, ns"
puts "Database    $database"
puts "Parasitics  $parasitics"
puts ""
puts [format "%-26s %6s %8s %8s %8s %8s" Group Pins Earliest Latest Mean Spread]
dict for {label group} $groups {
    lassign $group count least latest mean
    puts [format "%-26s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $least $latest $mean [expr {$latest - $least}]]
}

puts ""
puts [format "%-34s %-6s %8s %10s %10s %8s %s" SRAM Pin Arrival Registers "Reg mean" Lead ""]
foreach row $lead_rows {
    lassign $row macro port clock_time count mean lead within
    puts [format "%-34s %-6s %8.3f %10d %10.3f %8.3f %s" $macro $port $clock_time $count $mean $lead \
        [expr {$within ? "" : "outside $lead_least_ns to $lead_most_ns"}]]
}

# ====================================================================
# Targets
# ====================================================================

set passed 0
set failed 0
puts ""
if {$insertion <= $insertion_limit_ns} {
    incr passed
    puts [format "PASS insertion delay %.3f ns, limit %s ns" $insertion $insertion_limit_ns]
} else {
    incr failed
    puts [format "FAIL insertion delay %.3f ns, limit %s ns" $insertion $insertion_limit_ns]
}
if {$lead_misses == 0} {
    incr passed
    puts "PASS SRAM clock lead within $lead_least_ns to $lead_most_ns ns at all [llength $lead_rows] pins"
} else {
    incr failed
    puts "FAIL SRAM clock lead outside $lead_least_ns to $lead_most_ns ns at $lead_misses of [llength $lead_rows] pins"
}
puts [format "port register skew %.3f ns, reported only" [expr {$port_latest - $port_least}]]

puts "clock_targets: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
