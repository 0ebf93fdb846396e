# ====================================================================
# cts.tcl : leaf trees, balance, SRAM clock lead and repair
# ====================================================================

set build $::env(BUILD)
read_db $build/4_1_trunk.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_root/scripts/report.tcl
read_sdc $::env(SDC_FUNC)

set block       [ord::get_db_block]
set gate_cell   sg13g2_slgcp_1
set start_insts [llength [$block getInsts]]

# Clock wires on the upper layers
foreach corner {slow fast} {
    set_wire_rc -clock -layers $cts_wire_layers -corner $corner
}

# Trunk buffers and moved clock gates onto sites
detailed_placement
estimate_parasitics -placement

# ====================================================================
# Leaf trees
# ====================================================================

# Only the listed nets get a tree. The trunk stays as placed, and every
# gated net is listed, since a gate's own net is otherwise left bare.
set tree_nets {hclk}
foreach net [$block getNets] {
    if {[string match clock_tap_* [$net getName]] || [string match clock_gates_* [$net getName]]} {
        lappend tree_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# The leaf fanout stays under Liberty's 8 so that late flip-flops can
# join a leaf. Non-default rules are left off, as repair on a tree that
# has them stops with ODB-0445.
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -root_buf $cts_leaf_root -buf_list $cts_leaf_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_leaf_fanout \
    -sink_clustering_max_diameter $cts_leaf_diam \
    -distance_between_buffers $cts_leaf_distance \
    -dont_use_dummy_load -apply_ndr none

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The builder's first level can drive 16 branches, over Liberty's 8.
# Such a net is split in two halves by x, each behind a buffer of its
# own, so both halves take the same extra stage.
set split_nets 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
    set loads [lsort -index 1 -real [lmap iterm [lsearch -all -inline -not [$net getITerms] [$driver findITerm X]] {
        list $iterm [lindex [$iterm getAvgXY] 1]
    }]]
    if {[llength $loads] <= $cts_leaf_fanout + 2} continue
    set middle [expr {[llength $loads] / 2}]
    foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $half {
            set iterm [lindex $load 0]
            lassign [$iterm getAvgXY] -> x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -load_pins $pins -buffer_cell $cts_leaf_root \
            -location [list [expr {$sum_x / [llength $half] / $dbu}] [expr {$sum_y / [llength $half] / $dbu}]] \
            -buffer_name clock_fork_$split_nets -net_name clock_fork_${split_nets}_net
        incr split_nets
    }
}

set tree_insts [llength [$block getInsts]]

# ====================================================================
# Propagated clocks
# ====================================================================

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Test inputs stay free, as in placement, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins under a clock net, through tree buffers and gates
proc leaf_pins {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq $::gate_cell} {
            lappend found {*}[leaf_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]]]
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend found {*}[leaf_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "name == X"]]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

# Latest rising clock arrival at a pin, ns, at one corner or the slowest
proc clock_arrival {pin {corner ""}} {
    if {$corner eq ""} {
        return [get_property $pin arrival_max_rise]
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag  [$path tag]
        if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc mean_arrival {pins {corner ""}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ====================================================================
# Tap balance
# ====================================================================

# Each tree is balanced only within itself, so a tap with few registers
# arrives early. Buffers go in at such a tap until its registers' mean
# comes within cts_balance_ns of the latest tap, since port registers
# must stay near the mean that the port budgets count from.
set taps {}
foreach net [$block getNets] {
    if {[string match clock_tap_* [$net getName]] || [string match clock_gates_* [$net getName]]} {
        dict set taps [$net getName] [leaf_pins [get_nets [$net getName]]]
    }
}

# A pad goes in ahead of the tap's driver, where it drives that one
# input and its delay is known.
proc add_pads {inst count} {
    set input [get_pins [$inst getName]/A]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -load_pins $input -buffer_cell $::cts_pad_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_pad_$::pads_added -net_name clock_pad_${::pads_added}_net
        incr ::pads_added
    }
}

set pads_added 0
set latest ""
for {set round 1} {$round <= 2} {incr round} {
    set means [dict map {name pins} $taps {mean_arrival $pins}]
    if {$latest eq ""} {
        set latest [tcl::mathfunc::max {*}[dict values [dict filter $means key clock_tap_*]]]
    }
    set before $pads_added
    dict for {name mean} $means {
        set count [expr {int(($latest - $mean) / $cts_pad_ns + 0.3)}]
        if {$latest - $mean >= $cts_balance_ns && $count > 0} {
            add_pads [net_driver [$block findNet $name]] $count
        }
    }
    puts "cts: balance round $round, latest tap [format %.3f $latest] ns, [expr {$pads_added - $before}] pads"
    if {$pads_added == $before} break
    estimate_parasitics -placement
}

# ====================================================================
# SRAM clock lead
# ====================================================================

# Interface registers of each SRAM clock pin. Port A reads, with its
# address and enables and the registers that take A_DOUT. Port B writes,
# with its address, data and enables.
proc interface_clocks {macro port} {
    if {$port eq "A_CLK"} {
        set inputs  [get_pins -of_objects $macro -filter "name =~ A_ADDR* || name == A_MEN || name == A_REN"]
        set outputs [get_pins -of_objects $macro -filter "name =~ A_DOUT*"]
        set ends [concat [get_fanin -to $inputs -startpoints_only -flat] \
            [get_fanout -from $outputs -endpoints_only -flat]]
    } else {
        set inputs [get_pins -of_objects $macro -filter "name =~ B_ADDR* || name =~ B_DIN* || name == B_MEN || name == B_WEN"]
        set ends [get_fanin -to $inputs -startpoints_only -flat]
    }
    set clocks {}
    foreach pin $ends {
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        if {[get_property $cell ref_name] eq $::sram_name} continue
        set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $clock]} {
            lappend clocks [get_full_name $clock]
        }
    }
    return [get_pins [lsort -unique $clocks]]
}

# Chain of clock nets from a net up to the port
proc trunk_above {net} {
    set chain {}
    while {$net ne "NULL"} {
        lappend chain $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set macros [get_cells -filter "ref_name == $sram_name"]
set leads  {}
foreach macro $macros {
    foreach port {A_CLK B_CLK} {
        set pin [get_pins -of_objects $macro -filter "name == $port"]
        dict set leads [get_full_name $pin] [list $pin [interface_clocks $macro $port]]
    }
}

proc lead_of {entry} {
    lassign $entry pin registers
    return [expr {[mean_arrival $registers] - [clock_arrival $pin]}]
}

# The route is not known yet, so each lead is centred between this
# stage's upper-layer wire and the flow's default clock wire, which
# gives the long trunk runs to lane 2 up to 0.2 ns more delay.
set upper_leads [dict map {name entry} $leads {lead_of $entry}]
source $flow_root/scripts/rc.tcl
estimate_parasitics -placement
set model_offset [dict map {name entry} $leads {expr {[lead_of $entry] - [dict get $upper_leads $name]}}]
foreach corner {slow fast} {
    set_wire_rc -clock -layers $cts_wire_layers -corner $corner
}
estimate_parasitics -placement

# Each SRAM driver moves up the trunk, to the lowest net that puts the
# SRAM at least sram_lead_ns ahead, and takes pads for the rest. A second
# pass only adds pads, so that no pad is left without a load.
for {set round 1} {$round <= 2} {incr round} {
    set changed 0
    dict for {name entry} $leads {
        lassign $entry pin registers
        set target  [expr {[mean_arrival $registers] - $sram_lead_ns + [dict get $model_offset $name] / 2}]
        set arrival [clock_arrival $pin]
        set driver  [net_driver [[$block findITerm $name] getNet]]
        set input   [$driver findITerm A]

        if {$round == 1 && $arrival > $target + $cts_pad_ns / 2} {
            set offset [expr {$arrival - [clock_arrival [get_pins [$driver getName]/A]]}]
            foreach net [lrange [trunk_above [$input getNet]] 1 end] {
                if {[clock_arrival [get_pins [[net_driver $net] getName]/X]] + $offset <= $target + $cts_pad_ns / 2} {
                    $input disconnect
                    $input connect $net
                    estimate_parasitics -placement
                    set arrival [clock_arrival $pin]
                    incr changed
                    break
                }
            }
        }

        set count [expr {int(($target - $arrival) / $cts_pad_ns + 0.3)}]
        if {$count > 0} {
            add_pads $driver $count
            incr changed
        }
    }
    puts "cts: SRAM lead round $round, $changed drivers changed"
    if {!$changed} break
    estimate_parasitics -placement
}

foreach corner {slow fast} {
    set_wire_rc -clock -layers $cts_wire_layers -corner $corner
}

detailed_placement
estimate_parasitics -placement

# ====================================================================
# Timing repair
# ====================================================================

# Slew and load on the enables of the moved clock gates
# Same repair slew limit as at placement
set_max_transition $repair_slew_ns [current_design]
set_max_fanout $repair_fanout [current_design]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
    -max_wire_length $max_wire_um -match_cell_footprint

repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -match_cell_footprint \
    -sequence $setup_moves
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ns -match_cell_footprint
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ====================================================================
# Reports
# ====================================================================

report_stage 4_cts

# Slack at each corner
proc corner_slack {group side corner} {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $ends]]
}

set channel [open $::env(REPORTS)/4_cts_timing.txt a]
puts $channel "\nSlack by corner, ns"
puts $channel [format "%-14s %-6s %-6s %9s %11s %9s" Group Corner Check WNS TNS Endpoints]
foreach group {clk hclk asynchronous {path delay}} {
    foreach corner {slow fast} {
        foreach side {max min} {
            lassign [corner_slack $group $side $corner] worst total count
            if {$count == 0} continue
            puts $channel [format "%-14s %-6s %-6s %9.3f %11.3f %9d" [string map {" " _} $group] \
                $corner [dict get {max setup min hold} $side] $worst $total $count]
        }
    }
}
close $channel

# Clock arrival by sink group
set bus_flops  [leaf_pins [get_nets hclk]]
set bus_names  [lmap pin $bus_flops {get_full_name $pin}]
set core_flops {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram_name || [get_full_name $pin] in $bus_names} continue
    lappend core_flops $pin
}
set port_flops {}
foreach pin [concat \
        [get_fanout -from [get_ports {sample_* event_*}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {kick_*}] -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock]} {
        lappend port_flops [get_full_name $clock]
    }
}
set groups [dict create \
    "clk flip-flops"     $core_flops \
    "clk SRAM pins"      [get_pins -of_objects $macros -filter "name =~ *_CLK"] \
    "clk port registers" [get_pins [lsort -unique $port_flops]] \
    "hclk flip-flops"    $bus_flops]

set file $::env(REPORTS)/4_cts_clock.txt
set channel [open $file w]
puts $channel "Clock arrival by sink group, propagated clocks, ns"
puts $channel [format "%-20s %-6s %6s %8s %8s %8s" Group Corner Pins Earliest Mean Latest]
dict for {label pins} $groups {
    foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set times [lsort -real $times]
        puts $channel [format "%-20s %-6s %6d %8.3f %8.3f %8.3f" $label $corner [llength $times] \
            [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
}

puts $channel "\nSRAM clock lead over the interface registers' mean, slow corner, ns"
puts $channel [format "%-44s %8s %10s %8s" "SRAM clock pin" Arrival Registers Lead]
dict for {name entry} $leads {
    lassign $entry pin registers
    set arrival [clock_arrival $pin slow]
    puts $channel [format "%-44s %8.3f %10d %8.3f" $name $arrival [llength $registers] \
        [expr {[mean_arrival $registers slow] - $arrival}]]
}

set trunk 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_(?!pad_|fork_|skew_)} [$inst getName]]} {
        incr trunk
    }
}
puts $channel "\nClock and repair cells"
puts $channel [format "%-34s %6d" "trunk, spine, tap and SRAM drivers" $trunk]
puts $channel [format "%-34s %6d" "leaf tree buffers" [expr {$tree_insts - $start_insts}]]
puts $channel [format "%-34s %6d" "balance and lead pads" $pads_added]
puts $channel [format "%-34s %6d" "hold buffers" $hold_buffers]
close $channel

report_clock_latency -include_internal_latency >> $file
puts "cts: $trunk trunk cells, [expr {$tree_insts - $start_insts}] leaf buffers, $pads_added pads, $hold_buffers hold buffers"

write_db $build/4_cts.odb
