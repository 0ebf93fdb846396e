# ====================================================================
# synth.tcl : Yosys synthesis of bbf to the slow corner
# ====================================================================

yosys -import
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set build   $::env(BUILD)
set reports $::env(REPORTS)
set taps    $::env(TAPS)
file mkdir $build $reports

set cell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ====================================================================
# Read
# ====================================================================

foreach lib $slow_libs {
    read_liberty -lib $lib
}

set parameters {}
if {$taps ne ""} {
    set parameters [list -G TAPS=$taps]
}
read_slang --top bbf --best-effort-hierarchy {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top bbf

# The carry-save helpers, the slot update and the history wrapper are
# flattened into the modules that use them, before any optimization, so
# that synthesis sees the constant and sign-copy bits they get: the
# Booth rows' shifted rows and negate row, the product registers'
# constant bits in the tap sum, the gain multiply's shifted rows, and
# the oldest sample, which is zero below eight taps. Kept apart, those
# bits reached full adders, registers and gates (design review, finding
# C7). Gates on the oldest sample's SRAM data were left with a constant
# input, which timing repair does not see, and broke the pins' slew limit
# (run r30). KEEP_ARITH=1 keeps the modules apart, as release 1.2 did,
# for the area comparison alone.
set keep_arith [expr {[info exists ::env(KEEP_ARITH)] && $::env(KEEP_ARITH) eq "1"}]
if {!$keep_arith} {
    setattr -mod -set keep_hierarchy 1 *
    setattr -mod -unset keep_hierarchy {bbf_csa_tree$*} {bbf_booth_rows$*} {bbf_slot_update$*} {bbf_history$*}
    flatten
    setattr -mod -unset keep_hierarchy *
    hierarchy -top bbf
}

# ====================================================================
# Generic synthesis
# ====================================================================

# Every other module instance stays a module of its own until mapping is
# done. The lanes' valid pipelines are equal, and opt_merge on a flat
# design would leave one set of those registers for all three lanes.
# Sums use carry-save trees and Kogge-Stone carry chains. The default
# ripple carry left 20-gate chains in the product and gain stages.
synth -top bbf -booth -arith_tree -extra-map +/choices/kogge-stone.v -noabc -run begin:check

chformal -remove
delete {t:$print}
opt_clean -purge

# Registers take the names of the RTL variables they drive
yosys rename -wire {t:$_*DFF*}

# ====================================================================
# Mapping
# ====================================================================

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

set abc_constraints $build/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -liberty $cell_lib {*}$dont_use_args \
    -constr $abc_constraints -D [expr {int($core_period_ns * 1000)}]

setundef -zero
opt_clean -purge

# ====================================================================
# Flatten and finish
# ====================================================================

# Mapped cells are no built-in types, so the cleanup after flattening
# merges no registers.
flatten
opt_clean -purge
splitnets

# The netlist by unit: cell names keep their instance path and constant
# pins are still constants, for flow/scripts/synth_units.py
write_verilog -noattr -norename $build/1_synth_units.v

hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# ====================================================================
# Cell count
# ====================================================================

proc count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

if {$taps eq ""} {
    set rtl_top [lsearch -inline -glob $::env(RTL_FILES) */bbf.sv]
    set channel [open $rtl_top]
    regexp {TAPS\s*=\s*(\d+)} [read $channel] -> taps
    close $channel
}

set all_cells   [count {t:sg13g2_*}]
set macros      [count [list t:$sram_name]]
set buffers     [count {t:sg13g2_buf_* t:sg13g2_dlygate*}]
set ties        [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set registers   [count {t:sg13g2_*df*}]
set clock_gates [count {t:sg13g2_slgcp_1}]
set logic_cells [expr {$all_cells - $buffers - $ties}]

set lane_registers {}
foreach lane {0 1 2} {
    lappend lane_registers [count [list t:sg13g2_*df* n:u_lane$lane.* %i]]
}

set channel [open $reports/synth_cells.txt w]
puts $channel [format "%-34s %8s" "Figure" "Value"]
puts $channel [format "%-34s %8s" TAPS $taps]
puts $channel [format "%-34s %8d" "Cells, buffers and ties aside" $logic_cells]
puts $channel [format "%-34s %8d" "Standard cells" $all_cells]
puts $channel [format "%-34s %8d" "Buffers" $buffers]
puts $channel [format "%-34s %8d" "Tie cells" $ties]
puts $channel [format "%-34s %8d" "SRAM macros" $macros]
puts $channel [format "%-34s %8d" "Flip-flops" $registers]
puts $channel [format "%-34s %8d" "Clock gates" $clock_gates]
foreach lane {0 1 2} count $lane_registers {
    puts $channel [format "%-34s %8d" "Flip-flops in u_lane$lane" $count]
}
close $channel

# Lane registers
# Equal lanes hold equal registers. A difference means a merge across
# lanes, or a lane that lost logic.
if {[llength [lsort -unique $lane_registers]] != 1 || [lindex $lane_registers 0] == 0} {
    error "lanes hold $lane_registers flip-flops; expected three equal, nonzero counts"
}
