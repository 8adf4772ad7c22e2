# ------------------------------------------------------------------------------
# synth_units.tcl
# Cell count by unit from a hierarchical synthesis
# ------------------------------------------------------------------------------

# Maps the same elaborated design as the flat run, with the same libraries,
# cell exclusions and ABC script, but keeps the eight units as modules so that
# stat can count each one. Cross-unit optimization is lost, so the sum is a
# little above the flat count.

yosys -import

set libs {}
foreach lib $::env(LIB_FILES) {
  lappend libs -liberty $lib
}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top sqs

# Units stay, everything below them is flattened into them
setattr -mod -unset keep_hierarchy
foreach unit {arb stage dispatch cpl ka csr bist tap} {
  setattr -mod -set keep_hierarchy 1 "sqs_${unit}\$sqs.u_${unit}"
}
synth -top sqs -flatten -noabc -nofsm -run :fine
synth -top sqs -flatten -noabc -nofsm -run fine:
opt -purge

dfflibmap {*}$libs {*}$dont_use
opt
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$libs {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top sqs {*}$libs
