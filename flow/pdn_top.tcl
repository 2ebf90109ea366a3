# ------------------------------------------------------------------------------
# pdn_top.tcl : top power mesh on M8 and M9 down to partitions and spine
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $results/floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------ supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ channel
# The central channel lies between the partition rows.
set partition_tops {}
foreach partition [instances_of fqr_bank] {
    lappend partition_tops [microns [[$partition getBBox] yMax]]
}
set channel_low [tcl::mathfunc::min {*}$partition_tops]
set core_low    [microns [[$block getCoreArea] yMin]]

# ------------------------------------------------------------------ mesh and spine
# M8 and M9 carry no signals, so their straps are as wide as M8 allows, and the
# bumps land on M9, which becomes the supply pins. Below them each layer has straps
# of its own and joins only the next, so no via stack crosses a signal layer: a
# stack from M8 to M5 at every crossing took two thirds of the M6 tracks across
# each M5 strap. One M6 pair runs along the south edge of the central channel,
# to feed the fences at its ends, and leaves the rest of it to the header pins.
set m6_offset [expr {fmod($channel_low + $channel_strap_gap - $core_low, $top_strap_pitch(M6))}]

# The vertical straps keep clear of the partitions' pin edges on both sides of
# the spine.
set west_edge [tcl::mathfunc::min {*}[lmap partition [instances_of fqr_bank] {microns [[$partition getBBox] xMax]}]]
set east_edge [tcl::mathfunc::max {*}[lmap partition [instances_of fqr_bank] {microns [[$partition getBBox] xMin]}]]
set m5_offset [spine_strap_offset M5 $strap_pitch $west_edge $east_edge]
set m7_offset [spine_strap_offset M7 $top_strap_pitch(M7) $west_edge $east_edge]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) -pitch $strap_pitch \
    -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $top_strap_pitch(M6) \
    -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -spacing $strap_spacing(M7) \
    -pitch $top_strap_pitch(M7) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {2 * ($mesh_width + $mesh_spacing)}] -offset 1.000
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {2 * ($mesh_width + $mesh_spacing)}] -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(M7_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8_M9)

# ------------------------------------------------------------------ partitions
# partition M7 pins from M8
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fqr_bank
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $cut_pitch(M7_M8)

# ------------------------------------------------------------------ epoch macros
define_pdn_grid -name epochs -voltage_domains CORE -macro -cells $epoch_master \
    -halo [list $macro_halo $channel_halo $macro_halo $channel_halo]
add_pdn_connect -grid epochs -layers {M4 M5}

pdngen

save_stage grid
