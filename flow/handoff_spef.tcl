# ------------------------------------------------------------------------------
# handoff_spef.tcl
# Parasitics of one extraction corner for the hand-off
# ------------------------------------------------------------------------------

# Run by openroad -no_init -exit, once per model of the extraction rules.
# SQS_ODB names the database, SQS_RC_RULES the rules, SQS_RC_MODEL the model
# index and SQS_SPEF the output.

proc give_up {message} {
  puts "handoff_spef: FAIL $message"
  exit 1
}

foreach name {SQS_ODB SQS_RC_RULES SQS_RC_MODEL SQS_SPEF} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set odb   $::env(SQS_ODB)
set rules $::env(SQS_RC_RULES)
set model $::env(SQS_RC_MODEL)
set spef  $::env(SQS_SPEF)

if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb ($message)"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set started [clock seconds]
define_process_corner -ext_model_index $model rc$model
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  give_up "extraction of model $model failed ($message)"
}
write_spef $spef
file delete -force [[ord::get_db_block] getName].totCap

if {![file exists $spef] || [file size $spef] == 0} {
  give_up "no SPEF written to $spef"
}
puts "handoff_spef: model $model of [file tail $rules] written to $spef in\
  [expr {[clock seconds] - $started}] s"
