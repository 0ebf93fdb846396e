# ====================================================================
# fir_synth.tcl : bbf_fir alone through the synthesis recipe
# ====================================================================

yosys -import
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set build    $::env(BUILD)
set taps     $::env(TAPS)
set cell_lib [lindex $slow_libs 0]
set rtl      [lmap name {bbf_csa_tree bbf_booth_rows bbf_fir} {file join $root rtl $name.sv}]
file mkdir $build

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ====================================================================
# Read
# ====================================================================

# bbf_fir is read alone, its ports free. The flow keeps bbf_fir a module
# of its own until mapping is done, so no constant of its lane reaches it
# there either.
read_liberty -lib $cell_lib
read_slang --top bbf_fir --best-effort-hierarchy -G TAPS=$taps {*}$rtl
hierarchy -check -top bbf_fir

# Helpers flattened
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy {bbf_csa_tree$*} {bbf_booth_rows$*}
flatten
setattr -mod -unset keep_hierarchy *
hierarchy -top bbf_fir

# ====================================================================
# Generic synthesis
# ====================================================================

synth -top bbf_fir -booth -arith_tree -extra-map +/choices/kogge-stone.v -noabc -run begin:check

chformal -remove
delete {t:$print}
opt_clean -purge
yosys rename -wire {t:$_*DFF*}

# ====================================================================
# Mapping
# ====================================================================

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

set channel [open $build/abc.constr w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -liberty $cell_lib {*}$dont_use_args \
    -constr $build/abc.constr -D [expr {int($core_period_ns * 1000)}]

setundef -zero
opt_clean -purge

# ====================================================================
# Finish
# ====================================================================

flatten
opt_clean -purge
splitnets
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $build/fir_taps${taps}_check.txt check -mapped -assert
tee -o $build/fir_taps${taps}_stat.txt stat -liberty $cell_lib

yosys rename bbf_fir bbf_fir_netlist
write_verilog -noattr -noexpr -nohex -nodec $build/fir_taps${taps}.v
