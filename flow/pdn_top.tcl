# ------------------------------------------------------------------------------
# pdn_top.tcl : top power mesh on M8 and M9 down to partitions and spine
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $results/floorplan.odb

# ------------------------------------------------------------------ supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ mesh and spine
# M8 and M9 carry no signals, so their straps are as wide as M8 allows. The bumps
# land on M9, which becomes the supply pins. In the spine and the channel the mesh
# drops through M7 to M5 straps and the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {2 * ($mesh_width + $mesh_spacing)}] -offset 1.000
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {2 * ($mesh_width + $mesh_spacing)}] -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch(M7_M8)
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
