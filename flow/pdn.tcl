# ==========================================================================
# pdn.tcl : power grid of ogee_wpe
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid: rails, straps and the top mesh with the block pins
# --------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

# The rails are thin, so the M5 straps stand every 1.35 um.  At the usual
# 5.4 um the static drop reached 9 % among the densest cells.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 2.656 -pitch 5.376 -offset 0.032
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.416 -pitch 10.8 -offset 5.641 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so they join through thin vertical M7
# straps, each on one free M7 track (0.080 um plus multiples of 0.192 from
# the die edge, clear of the reserved ones), one pair every 5.376 um.  A
# stacked via straight from an M6 strap to the M8 strap over it becomes one
# M7 bar the width of the core, which breaks the M7 width rule and blocks
# every M7 track.  The cut pitch keeps V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Macros: the core's M5 straps run across them onto their M4 pins
# --------------------------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
