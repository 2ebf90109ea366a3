# ------------------------------------------------------------------------------
# floorplan_bank.tcl : partition outline, macro columns, ports and taps
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_physical
read_timing
read_verilog $results/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------ areas
lassign [design_areas] cell_area macro_area

# ------------------------------------------------------------------ macro columns
set kinds [dict create way $way_master path $path_master]
foreach kind [dict keys $kinds] {
    set queue($kind) [instances_of [dict get $kinds $kind]]
}

set bottom [macro_row $core_margin]
set tallest 0.0
foreach column $bank_columns {
    set top [expr {$bottom - $macro_gap}]
    foreach kind $column {
        set master [$db findMaster [dict get $kinds $kind]]
        set top [expr {[macro_row [expr {$top + $macro_gap}]] + [microns [$master getHeight]]}]
    }
    set tallest [expr {max($tallest, $top + $core_margin)}]
}

# ------------------------------------------------------------------ outline
# The height comes from the aspect ratio, or from the tallest macro column where that
# is taller. The width is then the step nearest the start utilization's area, since
# rounding both sides up left the outline a point under it.
set outline_area [expr {($cell_area + $macro_area) / $start_utilization}]
set height [snap_up [expr {max(sqrt($outline_area * $bank_aspect), $tallest)}] $outline_step_y]
set width  [expr {round($outline_area / $height / $outline_step_x) * $outline_step_x}]

puts [format "outline: cells %.1f um2, macros %.1f um2, tallest column needs %.2f um" $cell_area $macro_area $tallest]
puts [format "outline: %.3f x %.3f um, utilization %.1f%%" $width $height \
          [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site $site
make_layout_tracks

# ------------------------------------------------------------------ macro placement
# mirrored, pin edges east
set x 0.0
foreach column $bank_columns {
    set y $bottom
    set column_width 0.0
    foreach kind [lreverse $column] {
        set queue($kind) [lassign $queue($kind) inst]
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        $inst setPlacementStatus FIRM
        set y [macro_row [expr {$y + [microns [$master getHeight]] + $macro_gap}]]
        set column_width [expr {max($column_width, [microns [$master getWidth]])}]
    }
    set x [snap_up [expr {$x + $column_width + $macro_channel}] $outline_step_x]
}

# ------------------------------------------------------------------ ports
# east edge near the channel, M4 and M6
set ports [ports_by_interface {req_* rsp_* clk rst_n ready bist_* scan_*}]
set end [place_ports $ports east 1.0 {{M4 0.064} {M6 0.144}} {} $port_length]
if {$end > $port_window} {
    error "[llength $ports] ports reach [format %.2f $end] um, past the $port_window um window"
}

# ------------------------------------------------------------------ taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
