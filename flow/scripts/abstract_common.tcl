# ====================================================================
# abstract_common.tcl : ports, tables and constraints of the views
# ====================================================================

source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

set sram_libs [dict create \
    slow $kit_ref/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib \
    typ  $kit_ref/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib \
    fast $kit_ref/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]
set cell_lib_names [dict create \
    slow sg13g2_stdcell_slow_1p08V_125C.lib \
    typ  sg13g2_stdcell_typ_1p20V_25C.lib \
    fast sg13g2_stdcell_fast_1p32V_m40C.lib]

# Both standard-cell revisions are read, the kit's (0.1.4, the flow's)
# and the flow platform's (0.1.3, sign-off's)
set cell_lib_dirs [dict create \
    kit      $kit_ref/sg13g2_stdcell/lib \
    platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]

proc corner_libs {corner cells} {
    list [file join [dict get $::cell_lib_dirs $cells] [dict get $::cell_lib_names $corner]] \
        [dict get $::sram_libs $corner]
}

# ====================================================================
# Port groups
# ====================================================================

# Group, clock, direction and ports of each mode. Every other port has
# no clocked budget in that mode, and its view carries no arc for it.
set port_groups {
    func {
        sample      {clk  input  {sample_*}}
        event       {clk  input  {event_*}}
        kick        {clk  output {kick_*}}
        ahb_in      {hclk input  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
        ahb_reset   {hclk input  {hresetn}}
        ahb_out     {hclk output {hrdata[*] hreadyout hresp}}
    }
    shift {
        scan_in     {clk  input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}}
        scan_in_ahb {hclk input  {scan_in[9]}}
        scan_out    {clk  output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}}
        kick        {clk  output {kick_*}}
        scan_out_ahb {hclk output {scan_out[9]}}
        ahb_out     {hclk output {hrdata[*] hreadyout hresp}}
    }
}

# Inputs that no cell reads. Every register is 16 bits wide or less, and
# only htrans[1] tells an active transfer from an idle one.
set unread_inputs {htrans[0]}
for {set bit 16} {$bit < 32} {incr bit} {
    lappend unread_inputs "hwdata\[$bit\]"
}

set clock_periods {
    func  {clk 8.525 hclk 20.0}
    shift {clk 40.0  hclk 40.0}
}

# ====================================================================
# Table indices
# ====================================================================

# Clock pin transition, data pin transition and output load (ns, pF),
# on the standard cells' own index points, between which their delays
# are linear. The last entry of each is the view's limit on that pin.
set clock_slews {0.0186 0.0966 0.174 0.3294 0.6408}
set data_slews  {0.0186 0.0966 0.174 0.3294 0.6408 1.263}
set loads       {0.001 0.0234 0.039 0.0648 0.108 0.18}

# ====================================================================
# Constraints
# ====================================================================

# The mode's SDC is read up to its port budgets, and without the port
# drivers, loads and clock margins. The budgets become 0 on every port
# of a group, so each slack is an arc of the block, and the chip's own
# clock margins apply on top.
proc read_mode_constraints {mode work} {
    set sdc_dir [file dirname $::env(SDC_FUNC)]
    file mkdir $work
    foreach name [list bbf_$mode.sdc bbf_common.sdc] {
        set channel [open $sdc_dir/$name]
        set lines [split [read $channel] "\n"]
        close $channel
        set channel [open $work/$name w]
        foreach line $lines {
            set text [string trim $line]
            if {[string match "source /opt/signoff/sdc.tcl*" $text]} break
            if {[regexp {^(set_driving_cell|set_load|set_clock_uncertainty) } $text]} continue
            puts $channel $line
        }
        close $channel
    }
    set ::clock_tree_built 1
    read_sdc $work/bbf_$mode.sdc
    if {[llength [all_clocks]] != 2} {
        error "abstract: $mode mode defines [llength [all_clocks]] clocks"
    }
    foreach {name entry} [dict get $::port_groups $mode] {
        lassign $entry clock direction patterns
        set ports [get_ports $patterns]
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock $clock $ports
        } else {
            set_output_delay 0.0 -clock $clock $ports
        }
    }
}

proc group_ports {mode name} {
    lassign [dict get $::port_groups $mode $name] clock direction patterns
    set bits {}
    foreach port [get_ports $patterns] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}

proc clock_ports {} {
    list [get_ports clk] [get_ports hclk]
}

proc data_inputs {} {
    set clocks [list clk hclk]
    set found {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clocks} {
            lappend found $port
        }
    }
    return $found
}

proc slack_value {value} {
    if {$value eq "" || [string match -nocase "*inf*" $value]} {
        return INF
    }
    return [format %.6f $value]
}
