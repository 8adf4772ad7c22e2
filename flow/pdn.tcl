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

# M7 carries signals too, so its straps take about a tenth of its tracks and
# only join M6 to the mesh above.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Bump mesh
# M8 and M9 carry no signals. M8 straps are at the layer's 2 um maximum width.
# The bump columns keep the phase of this M9 pitch (scripts/bump_sources.tcl),
# so every 16 um pad covers two straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 2.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so the cut
# pitch is set for each of these connections. V6 needs 45 nm between cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars, joined to the M5 straps above them
set keepout $::env(MACRO_ROWS_HALO_X)
set banks   {}
set small   {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fakeram_256x128"} {
    lappend banks [$master getName]
  } else {
    lappend small [$master getName]
  }
}

# Staging banks
define_pdn_grid -name banks -macro -cells [lsort -unique $banks] \
  -voltage_domains CORE -halo [list $keepout $keepout $keepout $keepout]
add_pdn_connect -grid banks -layers {M4 M5}

# Register files, controller map and keep-alive interval macro
# These draw as much as a bank from a fraction of its area, and the core
# straps alone left their M4 bars over 1% below the grid around them. The
# straps start 0.6 um in from the west edge, to keep clear of the signal pins.
define_pdn_grid -name small_macros -macro -cells [lsort -unique $small] \
  -voltage_domains CORE -halo [list $keepout $keepout $keepout $keepout]
add_pdn_stripe -grid small_macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
