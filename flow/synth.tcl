yosys -import

source $::env(FLOW_SCRIPTS)/settings.tcl
set out $::env(FLOW_DIR)
set lanes $::env(LANES)

# LIBRARIES
# The kit's Liberty is gzipped and Yosys reads it plain, so run-time copies go under the build folder.
file mkdir $out/lib
set libs {}
foreach group {AO INVBUF OA SIMPLE} {
  set source [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
  set target $out/lib/[file rootname [file tail $source]]
  exec gzip -dc $source > $target
  lappend libs $target
}
set seq_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
lappend libs $seq_lib

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
read_slang --top psu -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top psu

# COARSE
synth -top psu -run begin:coarse
yosys proc

# Registers whose output wire carries (* keep *) are duplicated on purpose. Mark the flops themselves and split
# them into single bits, or wreduce folds the copies into one.
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i
simplemap a:keep t:\$*dff* %i

# Adders become Kogge-Stone carry trees of plain gates rather than the kit's full-adder cells. synth's own ABC
# pass is left out, and one delay-oriented pass maps everything to the kit below. The units keep their modules
# for counting, so constants and unused outputs are propagated across their ports (-hieropt); without that, a
# single tie cell fed 250 gates after flattening.
synth -top psu -noabc -hieropt -run coarse:fine
synth -top psu -noabc -hieropt -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Flops are named after the register they hold, so the later stages and the constraints can find them.
yosys rename -wire t:\$_*DFF*

# MAPPING
# With DFFHQx4 barred, every flop maps to DFFHQNx1, whose QN output costs an inverter where ABC cannot absorb it.
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_SCRIPTS)/abc.script -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# CELLS BY MODULE
set stat_args {}
foreach lib [concat $libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth_modules.txt stat -top psu {*}$stat_args

# FLAT NETLIST
flatten
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y o:*
tee -o $out/1_synth_check.txt check -assert
tee -o $out/1_synth_kept.txt select -list a:keep t:DFF* %i
tee -o $out/1_synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
