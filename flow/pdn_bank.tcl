# ------------------------------------------------------------------------------
# pdn_bank.tcl : partition power grid with M7 supply pins
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $results/floorplan.odb

# ------------------------------------------------------------------ supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# M7 straps as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# The rails reach an M5 strap of their net every 2.7 um, since over the 5.4 um of
# the top's pitch the rails' own drop took the partition to 0.76% (run R04).
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) -pitch $bank_m5_pitch \
    -offset $strap_offset(M5)

add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $strap_pitch -offset 0.513

# The M7 pin pairs are centred across the outline with room at both edges. A pair
# at the port edge put its vias beside the M6 pins, and the top's wires into those
# pins broke spacing (run R07).
set width [microns [[[ord::get_db_block] getDieArea] dx]]
set pair  [expr {2 * $strap_width(M7) + 0.096}]
set gaps  [expr {int(floor(($width - $pair - 2 * $pin_strap_clearance) / $bank_m7_pitch))}]
set m7_offset [expr {($width - $gaps * $bank_m7_pitch - $pair) / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -spacing 0.096 -pitch $bank_m7_pitch \
    -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)

# ------------------------------------------------------------------ macro grids
# macro rails to M5 straps
# The grid keeps off the macros by the placement halo across, and by a single gap
# above and below. With the full halo there, the VDD rail two rows under a way macro
# lost its vias to M5 where that macro overhangs the path macro below it, and its
# cells dropped 0.8% (run R05).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters($design) \
    -halo [list $macro_halo $macro_gap $macro_halo $macro_gap]
# The core's M5 straps cross a path macro only once or twice for each rail, and the
# drop at those macros was twice the partition's share (run R04). Straps every
# 1.08 um over each macro join all of its M4 supply pins to the M6 straps.
add_pdn_stripe -grid macros -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) \
    -pitch $macro_strap_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage grid
