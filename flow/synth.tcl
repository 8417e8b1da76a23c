# Flat synthesis of sce onto the ASAP7 standard cells
yosys -import

set results $::env(RESULTS)
set reports $::env(REPORTS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# broadcast copies
# The RTL replicates registers on purpose and marks their wires keep. Their flops get keep too, before the
# first opt_merge, or synthesis folds each set of copies into one flop.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} {t:$*dff*} %i

# No adder map: the stock one instantiates FAx1 and HAxp5, and the kit update bans HAxp5.
synth -flatten -top $::env(DESIGN) -noabc

# Flops take the names of the registers that they drive, which the constraints and the scan swap rely on.
yosys rename -wire
opt -purge

# flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# logic
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set constraints [open $::env(OBJECTS)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
set template [open $::env(FLOW_DIR)/abc_delay.script]
set script [open $::env(OBJECTS)/abc.script w]
puts $script [string map [list "{D}" $::env(ABC_DELAY)] [read $template]]
close $script
close $template
abc -script $::env(OBJECTS)/abc.script {*}$liberty_args {*}$dont_use -constr $::env(OBJECTS)/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUFFER)

tee -o $reports/synth_check.txt check
check -assert -mapped
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
