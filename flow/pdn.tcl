# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid from the cell rails to the bump mesh
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the cells and across the macros, which block M1 to M4 only
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 carries signals too, so its straps are only dense enough to join M6 to
# the mesh above.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Bump mesh. Bumps stand on a 50 um pitch with VDD and VSS alternating, so
# each mesh line is a VDD and VSS pair that every bump in its row or column
# lands on.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 50.0 -offset 23.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 50.0 -offset 23.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so the cut
# pitch is set for each of these connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars, joined to the M5 straps above them
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
set keepout $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] \
  -voltage_domains CORE -halo [list $keepout $keepout $keepout $keepout]
add_pdn_connect -grid macros -layers {M4 M5}
