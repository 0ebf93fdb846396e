# ====================================================================
# equiv_r12.tcl : equivalence of the RTL with release 1.2
# ====================================================================

yosys -import
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set build    $::env(BUILD_DIR)
set check    $::env(EQUIV_CHECK)
set gold_top $::env(GOLD_TOP)
set gate_top $::env(GATE_TOP)
set taps     $::env(TAPS)

set parameters {}
if {$check eq "top"} {
    set parameters [list -G TAPS=$taps]
}

# ====================================================================
# Read
# ====================================================================

# Kit cells
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# Release 1.2
read_slang --threads 2 --top $gold_top {*}$parameters {*}$::env(GOLD_FILES)
yosys rename $gold_top gold

# New RTL
read_slang --threads 2 --top $gate_top {*}$parameters {*}$::env(GATE_FILES)
yosys rename $gate_top gate

# ====================================================================
# Prepare
# ====================================================================

# Stage arrays to registers
yosys proc
memory -nomap
memory_map
opt_clean

# Registers take the names of the variables they drive, so the match
# merges each pair and compares its clock, data and reset inputs.
yosys rename -wire -suffix .register {t:$*ff*}
select -assert-none {*}{t:$*ff* c:$* %i}

# Async resets as logic
async2sync

# ====================================================================
# Moved gain registers
# ====================================================================

# Release 1.2 registers the E3 gain in each lane's gain clamp, the new
# RTL beside the gain table. Release 1.2's registers take the new
# names. The gain nets are kept out of the match, because they carry
# the table read in release 1.2 and the registered gain now.
set blacklist $build/$check.blacklist
set channel [open $blacklist w]
if {$check eq "top"} {
    yosys cd gold
    for {set lane 0} {$lane < 3} {incr lane} {
        set moved u_regbank.gen_gain_read\[$lane\].gain_e3
        yosys rename u_lane$lane.u_gain_clamp.gain_e3 $moved
        yosys rename u_lane$lane.u_gain_clamp.gain_e3.register $moved.register
    }
    yosys cd ..
    puts $channel "gain u_regbank.gain u_lane0.gain u_lane1.gain u_lane2.gain"
}
close $channel

# ====================================================================
# Prove
# ====================================================================

# Match by name
equiv_make -blacklist $blacklist gold gate equiv
select -assert-none {*}{c:*.register_gold c:*.register_gate}
hierarchy -top equiv

# Each proof stops at the registers, which are all matched. A proof
# through a register takes every register as clocked on every edge,
# gated or not, and then passes a gain read from the wrong lane.
equiv_simple -seq 0
tee -o $build/$check.status equiv_status

# Registers and outputs left unproven
equiv_remove
tee -q -o $build/$check.unproven select -list {*}{t:$equiv %co1:+[Y] %co1 t:$*ff* %i t:$equiv %co1:+[Y] o:* %i %u}
equiv_status -assert
