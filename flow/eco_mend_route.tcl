# ------------------------------------------------------------------------------
# eco_mend_route.tcl
# Detailed route of the mend-384a ECO
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]

load_design 5_3_eco_mend_placed.odb 5_1_grt.sdc
eco_detailed_route 5_3_eco_mend_placed.odb 5_3_eco_mend
