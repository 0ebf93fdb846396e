# ====================================================================
# reset_cross_netlist.tcl : bridge netlist of single-bit flip-flops
# ====================================================================

yosys -import

set sources $::env(CROSS_SOURCES)
set top     $::env(CROSS_TOP)
set out     $::env(CROSS_OUT)

# Elaboration
read_slang {*}$sources
hierarchy -check -top $top
yosys proc
flatten
opt

# Single-bit flip-flops
# Every enable and synchronous reset becomes logic in front of a plain
# D flip-flop, so that the flip-flop's D pin shows what a reset edge changes.
techmap
opt -fast
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
opt_clean
stat
write_json $out.json

# Cells of the bench
chtype -map {$_DFF_P_} cross_dff -map {$_DFF_PN0_} cross_dff_clear -map {$_DFF_PN1_} cross_dff_set
write_verilog -noattr $out.v
