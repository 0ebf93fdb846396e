# ====================================================================
# bad_inputs.tcl : faulty database copies for the negative run
# ====================================================================

set database $::env(NEGATIVE_DB)
set folder   $::env(NEGATIVE_DIR)
if {![file readable $database]} {
    error "bad_inputs: no database $database"
}
read_db $database
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# First scan flip-flop of a chain, through buffers
proc first_scan_flop {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[is_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    error "bad_inputs: no scan flip-flop on chain $chain"
}

# Register behind an output port, back through buffers
proc port_register {port} {
    set net [[$::block findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {![is_buffer $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "bad_inputs: no register behind $port"
}

# ====================================================================
# Scan: two flip-flops in each other's clock domain
# ====================================================================

# The chains still trace as before, so only the shift can show the fault
set core_flop  [first_scan_flop 0]
set bus_flop   [first_scan_flop 9]
set core_pin   [$core_flop findITerm CLK]
set bus_pin    [$bus_flop findITerm CLK]
set core_clock [$core_pin getNet]
set bus_clock  [$bus_pin getNet]

$core_pin disconnect
$bus_pin disconnect
$core_pin connect $bus_clock
$bus_pin connect $core_clock
write_db $folder/scan_swapped.odb
puts "bad_inputs: [$core_flop getName] on [$bus_clock getName], [$bus_flop getName] on [$core_clock getName]"

$core_pin disconnect
$bus_pin disconnect
$core_pin connect $core_clock
$bus_pin connect $bus_clock

# ====================================================================
# Clock: an SRAM clock pin on a register leaf
# ====================================================================

# Port A of the first SRAM joins the leaf of the chain 0 flip-flop, so it
# is clocked with the registers and its lead falls to about zero
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_name} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "bad_inputs: no SRAM"
}
set sram_pin   [$macro findITerm A_CLK]
set sram_clock [$sram_pin getNet]

$sram_pin disconnect
$sram_pin connect $core_clock
write_db $folder/clock_late_sram.odb
puts "bad_inputs: [$macro getName]/A_CLK on [$core_clock getName]"

$sram_pin disconnect
$sram_pin connect $sram_clock

# ====================================================================
# Reset: the hrdata[0] register without its reset
# ====================================================================

# The register holds its value while the bus is idle, so it stays unknown
set register [port_register "hrdata\[0\]"]
set reset    [$register findITerm RESET_B]
if {$reset eq "NULL"} {
    error "bad_inputs: [$register getName] has no RESET_B"
}
set tie      [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] negative_tie]
set tie_net  [odb::dbNet_create $block negative_tie_net]
[$tie findITerm L_HI] connect $tie_net
$reset disconnect
$reset connect $tie_net
write_db $folder/reset_removed.odb
puts "bad_inputs: [$register getName] RESET_B tied high"
