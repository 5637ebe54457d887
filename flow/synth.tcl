yosys -import
source flow/settings.tcl

set out_dir $build_dir/synth
set liberty $cell_lib(ss)
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Cells and macros as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $liberty
foreach lib $sram_libs { read_liberty -lib -ignore_miss_dir -setattr blackbox $lib }

# RTL
foreach file $::env(RTL_FILES) { read_verilog -defer -noblackbox $file }
hierarchy -check -top $design

# The SRAMs stay even where their outputs are unread
setattr -set keep 1 t:sky130_sram_*

# Generic synthesis per unit
# State machines keep the RTL's encoding, case tables stay logic and every
# register stays its own flop. Recoding, merging equal registers and taking a
# register into a ROM's read port leave registers that the RTL check cannot
# pair, and merging undoes the RTL's fan-out copies.
synth -top $design -run :coarse
yosys proc -norom
setattr -set keep 1 {t:$*dff*}
set generic_options {-nofsm}
if {$synth_booth} { lappend generic_options -booth }
synth -top $design {*}$generic_options -run coarse:fine
opt -fast -full
memory_map
opt -full
# Parallel-prefix carries: the default map left 48-bit sums as ripple
# chains of 25 full adders (about 23 ns at ss).
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Register names survive mapping so that equivalence and scan lists can use them.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map per unit
dfflibmap -liberty $liberty {*}$dont_use_args
opt
abc -D $clock_period_ps -liberty $liberty {*}$dont_use_args
opt_clean -purge

# Cell count per unit, before the units are merged
tee -q -o $out_dir/units.rpt stat -liberty $liberty -top $design

# Flatten and tidy
flatten
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $buffer_cell A X
opt_clean -purge
check

# Flops that must stay out of the scan chains
tee -q -o $out_dir/synchronizers.txt select -list t:sky130_fd_sc_hd__df* a:src=*synchronizer.v* %i

tee -q -o $out_dir/stat.rpt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
