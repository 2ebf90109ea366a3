# ------------------------------------------------------------------------------
# settings.tcl : layout settings by stage, for both levels
# ------------------------------------------------------------------------------

set design   $::env(DESIGN)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ libraries
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set way_master   fakeram_256x64
set path_master  fakeregfile_128x64
set epoch_master fakeram7_64x256
set macro_masters(fqr_bank) [list $way_master $path_master]
set macro_masters(fqr_top)  [list $epoch_master]

# partition views, a Liberty file a corner
set partition_views $::env(PARTITION_VIEWS)

# timing corner
set corner SS

# cells that neither repair nor the clock tree may use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# ------------------------------------------------------------------ floorplan
set site               asap7sc7p5t
set row_height         0.270
set start_utilization  0.54
set bank_aspect        1.3
set macro_halo         2.0
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# Partition outlines step by whole sites and M7 tracks across, and by rows and port
# slots up, so that mirrored copies land on the top's grids.
set outline_step_x     1.728
set outline_step_y     8.640

# Rows stop a row short of the south and north edges, so that the rails' half width
# stays inside the outline.
set core_margin        0.270

# partition macro columns from the west, north to south
set bank_columns       {{way way path} {way way path} {path path}}
set macro_gap          0.54
set macro_channel      8.64

# M4 tracks start at the same offset as M6, 16 nm, where the platform has 12. Only
# then can a partition mirrored about its width keep its M4 and M6 pins on the top's
# tracks of both layers at once.
set m4_track_offset    0.016

# Macro origins keep their M4 pins, 60 nm above a multiple of 48 nm, on those tracks.
set macro_step_y       0.048
set macro_offset_y     0.004

# partition ports
set port_window        24.0
set port_slot          0.192

# top level
set channel_height     10.0

# Rows come closer above and below the partitions than beside them, to leave the
# central channel most of its height.
set channel_halo       0.54
set ingress_density    0.60
set bus_route_share    0.70
set spine_strip        8.64
set bump_pitch         50.0
set bump_pad           25.0

# ------------------------------------------------------------------ grid
set rail_width         0.018
set rail_pitch         0.540
set strap_pitch        5.400
set strap_width(M5)    0.120
set strap_width(M6)    0.288
set strap_width(M7)    0.544
set mesh_width         2.000
set mesh_spacing       1.000

# Cut pitches that the design rules need where pdngen's own arrays are too dense.
set cut_pitch(M6_M7)   {0.080 0.080}
set cut_pitch(M7_M8)   {0.080 0.080}
set cut_pitch(M8_M9)   {0.114 0.114}

# ------------------------------------------------------------------ scan
# scan twins by drive strength
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chains(fqr_bank) 4
set scan_chains(fqr_top)  16

# stitching walk band
set scan_band          5.4

# ------------------------------------------------------------------ placement
set place_density      0.60
set port_buffer        BUFx3_ASAP7_75t_R

# ------------------------------------------------------------------ routing
set signal_layers(fqr_bank) M2-M6
set signal_layers(fqr_top)  M2-M7
set clock_layers(fqr_bank)  M4-M6
set clock_layers(fqr_top)   M4-M7
set supply_layers(fqr_bank) M7
set supply_layers(fqr_top)  {M8 M9}

# ------------------------------------------------------------------ procedures
proc read_physical {} {
    global tech_lef cell_lefs platform design macro_masters partition_views
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters($design) {
        read_lef $platform/lef/$master.lef
    }
    if {$design eq "fqr_top"} {
        read_lef [dict get $partition_views lef]
    }
}

proc read_timing {} {
    global platform corner design macro_masters partition_views

    # Cells first, since the first library sets the units of the constraints.
    set nldm $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    foreach master $macro_masters($design) {
        read_liberty $nldm/$master.lib
    }
    if {$design eq "fqr_top"} {
        read_liberty [dict get $partition_views $corner]
    }
}

proc read_constraints {} {
    global design platform dont_use
    read_sdc constraints/${design}_func.sdc
    source $platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops any drop analysis of the
    # top's mesh. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use
}

proc load_stage {stage} {
    global results
    read_timing
    read_db $results/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global results
    write_db  $results/$stage.odb
    write_def $results/$stage.def
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# cell and macro areas, with scan flops
proc design_areas {} {
    global scan_twins
    set db [ord::get_db]
    set cells  0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $scan_twins [$master getName]]]
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# Ports in the given order along one edge from a starting point. Each slot of
# port_slot holds one pin per entry of the pattern, a layer and its offset in the
# slot, so that every pin lies on a track of its layer.
proc place_ports {ports edge start pattern} {
    global port_slot
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set slot [snap_up $start $port_slot]
    set index 0
    foreach port $ports {
        lassign [lindex $pattern [expr {$index % [llength $pattern]}]] layer offset
        set along [expr {$slot + ($index / [llength $pattern]) * $port_slot + $offset}]
        switch $edge {
            west  {set location [list [microns [$die xMin]] $along]}
            east  {set location [list [microns [$die xMax]] $along]}
            south {set location [list $along [microns [$die yMin]]]}
            north {set location [list $along [microns [$die yMax]]]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    expr {$slot + int(ceil($index / double([llength $pattern]))) * $port_slot}
}

# port names by interface
proc ports_by_interface {prefixes} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
        set rank [llength $prefixes]
        foreach prefix $prefixes {
            if {[string match $prefix $base]} {
                set rank [lsearch $prefixes $prefix]
                break
            }
        }
        lappend ports [list $rank $base [expr {$index eq "" ? 0 : $index}] $name]
    }
    set ports [lsort -integer -index 2 $ports]
    set ports [lsort -dictionary -index 1 $ports]
    set ports [lsort -integer -index 0 $ports]
    lmap port $ports {lindex $port 3}
}

proc make_layout_tracks {} {
    global platform m4_track_offset
    source $platform/openRoad/make_tracks.tcl
    set m4 [[ord::get_db_tech] findLayer M4]
    odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4]
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_track_offset -y_pitch 0.048
}

# macro origin on the M4 tracks
proc macro_row {value} {
    global macro_step_y macro_offset_y
    expr {[snap_up [expr {$value - $macro_offset_y}] $macro_step_y] + $macro_offset_y}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
