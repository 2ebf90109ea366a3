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

# timing corner, and the corners of the stages from the clock tree on
set corner          SS
set timing_corners  {SS FF}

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

# Partition macro columns from the west, north to south. Three way macros stack in
# the 54% outline's height, and each column's read logic lies in the channel at
# its pins. The path columns come last, nearest the PSN loop and the port edge.
set bank_columns       {{way way way} {way way way} {path path path} {path path path}}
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

# The partition's pins reach this far in, so that the top's wires can join them
# clear of the partition's own shapes; at the least length the router entered two
# pins from the inside (run R05).
set port_length        0.288

# top level
set channel_height     10.0

# Rows come closer above and below the partitions than beside them, to leave the
# central channel most of its height.
set channel_halo       0.54

# The channel's fences leave room for the clock tree under their registers and for
# the hold buffers of inputs that have no minimum delay, or those cells land in
# the spine and reach back over the channel. At 0.40 the header inputs' hold
# buffers crowded the ingress fence, and its east end went one track over the
# global route's capacity (run R07).
set ingress_density    0.30
set bus_density        0.45
set bus_route_share    0.70

# The strip beside the epoch macros holds each copy's read and write logic at the
# macro's 512 data pins, and the control, BIST and scrub units near the south pins.
set spine_strip        20.736
set bump_pitch         50.0
set bump_pad           25.0

# ------------------------------------------------------------------ grid
set rail_width         0.018
set rail_pitch         0.540
set strap_pitch        5.400
set strap_width(M5)    0.120
set strap_width(M6)    0.288
set strap_width(M7)    0.544

# The top's M6 and M7 straps join the M5 straps to the mesh. One M6 pair runs this
# far above the south edge of the central channel, and the pitch keeps the next
# ones out of it.
set top_strap_pitch(M6) 12.960
set top_strap_pitch(M7) 10.800
set channel_strap_gap   0.144

# least distance from the partition's pin edge to its M7 supply pins
set pin_strap_clearance 1.0

# M5 straps of the partition, and over its macros
set bank_m5_pitch       2.700
set macro_strap_pitch   1.080

# The top feeds a partition through its M7 pins, which the layer's width table
# holds to 0.544 um. At 5.4 um the top's drop read 2.20% of its 2.0% share, most
# of it along the pins (run R08), so the partition has twice as many.
set bank_m7_pitch       2.700

# strap offsets and spacings of both nets' straps on the vertical layers
set strap_offset(M5)    0.300
set strap_spacing(M5)   0.072
set strap_offset(M7)    1.000
set strap_spacing(M7)   0.096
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

# ------------------------------------------------------------------ spare cells
# One cluster, by master, of the threshold flavour that most cells use. The
# registers are the scan flow's, and a 2:1 multiplexer is an AO32 with one input
# tied high and an inverter.
set spare_mix {
    INVx1_ASAP7_75t_R    2
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    AO21x1_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R  1
    OA21x2_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R  1
    AO32x1_ASAP7_75t_R   1
    XOR2x2_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R    1
    BUFx4_ASAP7_75t_R    1
    SDFHx1_ASAP7_75t_R   2
}
set spare_tie_high     TIEHIx1_ASAP7_75t_R
set spare_tie_low      TIELOx1_ASAP7_75t_R
set spare_high_inputs  {NAND2x1 AO21x1 AOI21x1 OA21x2 OAI21x1 AO32x1}
set spare_rows         3

# Every cell of the function must lie within spare_reach (Manhattan) of a cluster's
# centre after routing. Clusters are chosen against the global placement with a
# margin for the cells that detailed placement, repair and the tree move or add.
set spare_reach        25.0
set spare_reach_margin 1.0
set spare_step         0.540
set spare_bin          10.800
set spare_gain_share   0.90

# Clusters go where the global placement leaves their bins under this density,
# and a halo of spare_halo on each side and spare_halo_rows rows above and below
# stays free of cells until detailed placement, so that the bins stay under the
# placement density with the cluster in them.
set spare_density_limit 0.50

# A bin that holds a cluster and that the timing-driven placement leaves over the
# placement density is relieved to this density, two points of later growth and
# two of margin under it.
set spare_relief_density 0.56
set spare_halo          2.0
set spare_halo_rows     2

# Least clusters a level, for a spare area of 1.6% of its cell area in R10, a tenth
# of a point over the specification's 1.5%.
set spare_clusters_min(fqr_bank) 9
set spare_clusters_min(fqr_top)  27

# ------------------------------------------------------------------ clock tree
# The platform prices clock wires at 51 ohm/um. The tree's trunks run on M5, which
# has 19, so the tree is built and timed with M5's values.
set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_leaf_buffer  BUFx4_ASAP7_75t_R

# Registers at inputs that miss hold are clocked this far ahead of the mean at SS,
# where their setup keeps the reserve. At the top their gate drives a buffer of its
# own for each group of up to gate_leaf_loads of them. The partition's request
# registers keep the tree builder's buffers and the advance of release 3.0, since
# with buffers of their own the partition lost 12.7 ps of setup (record R16).
set port_register_advance(fqr_bank) 15
set port_register_advance(fqr_top)  20
set port_register_leaves(fqr_bank)  0
set port_register_leaves(fqr_top)   1
set port_setup_reserve    20
set gate_leaf_cell        BUFx16f_ASAP7_75t_R
set gate_leaf_loads       36

# A clock input moves up the tree to bring its registers to their target, and may
# pass it by about a delay buffer's delay, which up to clock_delays buffers, each
# of the cell of the list that comes closest, then take back to within the
# tolerance.
set clock_tolerance       5
set clock_overshoot       20
set clock_delays          3
set clock_delay_cells     {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                           BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# A gate's registers that come further ahead of the mean than this, with no move to
# call for it, get delay buffers behind the gate, at most early_tree_buffers of
# them; sign-off allows 41.65 ps at ports at 833 ps.
set early_tree_limit      30
set early_tree_buffers    3

# Leaf buffers whose registers come later than this after the mean on placement
# wires get a larger driver, and then move up the tree, which may bring them at
# most the overshoot ahead of it.
set late_tree_limit       20
set late_tree_overshoot   15
set late_tree_driver      BUFx24_ASAP7_75t_R

# The pass-through's first stage takes its inputs through the port buffers alone.
# Each of its gates drives one buffer among its registers, and the gates share one
# clock driver, whose input takes the tree net within stage_one_tap_reach that
# comes nearest, and is then brought, as above, to where the stage's registers
# come stage_one_advance ahead of the mean at SS, as far as the gates' enable keeps
# the reserve of setup. The advance is derived in the Design Specification,
# section 15.
set stage_one_gates          u_passthrough.*u_gate_one.u_cell
set stage_one_gate_cell      ICGx2_ASAP7_75t_R
set stage_one_driver         BUFx24_ASAP7_75t_R
set stage_one_enable_cell    BUFx12f_ASAP7_75t_R
set stage_one_advance        30
set stage_one_setup_reserve  10
set stage_one_tap_reach      60.0
set stage_one_taps           5

# ------------------------------------------------------------------ timing repair
# Hold is repaired with a small margin on the global routes and with the full one
# by the ECO on the extracted wires. The full margin stands over the 5 ps that
# sign-off must show at the fast corner, since a flat reading of both levels comes
# out 4 to 6 ps worse inside the partition, and at 4 ps the top read only +5.8 ps
# at sign-off (run R07). At 10 ps on the global routes the top's repair ran out of
# buffers and its fences out of room (run R07).
set hold_margin        4

# The top's hold repair may take the kit's delay cells, which the platform's ban on
# fractional drives keeps from every other step. At FF the largest gives 1.6 times
# a BUFx2's delay for its area (record R16). The partition keeps the buffers of
# release 3.0.
set hold_cells(fqr_bank) {}
set hold_cells(fqr_top)  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Both levels keep at least 10 ps of setup at 833 ps at sign-off, which read the
# flow's routed slack within 1 ps (record R16). The repairs aim 5 ps over that at
# the partition and 10 ps at the top, whose ECO adds more hold buffers.
set setup_margin(fqr_bank) 15
set setup_margin(fqr_top)  20
set eco_hold_margin    10

# The flat check holds the pass-through inputs to a hold bar of 10 ps. Flat timing
# reads them under the top's own timing by the difference between its mean, which
# takes in the partitions' registers, and the top's, and by up to 2.9 ps more from
# its reference register's early arrival on the layouts of record R16. The ECO
# pads a path that misses the sum with this margin, at most
# pass_through_hold_buffers a path.
set pass_through_hold_bar     10.0
set flat_hold_margin          3.0
set pass_through_hold_buffers 3
set pass_through_hold_cell    HB2xp67_ASAP7_75t_R

# The ECO's setup repair keeps the same margins for the wires that its own hold
# buffers and reroutes change.
set eco_setup_margin(fqr_bank) 15
set eco_setup_margin(fqr_top)  20

# The scan enable's tree is repaired on placement wires, and routing added up to 16%
# to the slew at its pins (run R04).
set scan_enable_slew_margin 20

# The repair on the global routes keeps a margin under the kit's 320 ps pin limit,
# as for the scan enable, since extraction read 346 ps at a pin of a 100 um net that
# the repair on the global routes had passed.
set route_slew_margin 20

# ------------------------------------------------------------------ routing
set signal_layers(fqr_bank) M2-M6
set signal_layers(fqr_top)  M2-M7
set clock_layers(fqr_bank)  M4-M6
set clock_layers(fqr_top)   M4-M7
set supply_layers(fqr_bank) M7
set supply_layers(fqr_top)  {M8 M9}

# Share of each layer's tracks that global routing leaves to the detailed router.
# M5 and M7 carry the pass-through bus into and out of the spine as straight wires,
# which the detailed router packs closer, and M6 is the one layer on which wires
# cross the epoch macros sideways.
set route_adjustment(M2)    0.25
set route_adjustment(M3)    0.25
set route_adjustment(M4)    0.25
set route_adjustment(M5)    0.05
set route_adjustment(M6)    0.10
set route_adjustment(M7)    0.05

# Neither level's global route may end with overflow, so neither allows congestion.
set route_overflow(fqr_bank) 0
set route_overflow(fqr_top)  0

# ------------------------------------------------------------------ finishing
# Gaps are filled in the flavour of their neighbours, so each flavour has its fill.
set fill_cells {}
foreach vt {R L SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${kind}_ASAP7_75t_$vt
    }
}
set extraction_rules   $platform/rcx_patterns.rules

# Routed wires are extracted by OpenROAD's extractor, as at sign-off, from each
# stage's DEF. The installed router's own extraction read the top's pass-through
# hold 13 ps under sign-off's at FF on the same layout (record R16). The technology
# LEF gives the cut layers no resistance, so each cut takes the platform's via
# resistance (ohm), as sign-off's extraction does.
set cut_resistance {
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}

# ------------------------------------------------------------------ power
# The macros' power at full access rate is the specification's estimate at the
# 1.2 GHz grade, 909/833 of the 1.1 GHz figures. Random data on the ports toggles
# half the cycles.
set power_corner       TT
set input_activity     0.5
set macro_power(fakeram_256x64)     2.2e-3
set macro_power(fakeregfile_128x64) 1.75e-3
set macro_power(fakeram7_64x256)    3.85e-3
set source_step        5.4

# ------------------------------------------------------------------ router options
# Options and settings that only the installed router takes come from its hook
# file, given by the make include of the tools, and stay empty for plain OpenROAD.
set tree_options       {}
set eco_hold_options   {}
proc router_setup {} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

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

# libraries of one corner, cells first since the first library sets the units
proc corner_libraries {corner} {
    global platform design macro_masters partition_views
    set nldm $platform/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    lappend files $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    foreach master $macro_masters($design) {
        lappend files $nldm/$master.lib
    }
    if {$design eq "fqr_top"} {
        lappend files [dict get $partition_views $corner]
    }
    return $files
}

proc read_timing {} {
    global corner
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}

# slow and fast corners in one session
proc read_corners {} {
    global timing_corners
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# The kit has one set of extraction rules, so both corners read the same file.
proc read_corner_spef {spef} {
    global timing_corners
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
}

proc read_constraints {} {
    global design platform dont_use clock_wire_layer
    set_mode func
    read_sdc constraints/${design}_func.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use
}

# Hold repair to the given margin, with the level's delay cells. The pass-through
# inputs' nets are kept out: on the global routes' estimate they read about 10 ps
# under their extracted hold, and on the extracted wires the ECO pads them by a
# rule of its own to their bar at each corner, where the general repair padded
# them to its margin at both corners at once (record R16).
proc repair_hold {margin {options {}}} {
    global hold_cells design dont_use
    set held {}
    foreach port [get_ports -quiet txp_in_data* -filter "direction == input"] {
        lappend held [get_nets -of_objects $port]
    }
    foreach pin [get_pins -quiet u_passthrough.stage_one_data*/D] {
        lappend held [get_nets -of_objects $pin]
    }
    if {[llength $held]} {
        set_dont_touch $held
    }
    if {[llength $hold_cells($design)]} {
        unset_dont_use [get_lib_cells $hold_cells($design)]
    }
    repair_timing -hold -hold_margin $margin {*}$options
    set_dont_use $dont_use
    if {[llength $held]} {
        unset_dont_touch $held
    }
}

# Parasitics first, then the constraints, whose port budgets count from the register
# nearest the mean clock arrival on those wires, then the parasitics again for the
# port loads that the constraints set. Read before any wires, the budgets counted
# from a register 16 ps ahead of the mean at SS on the routed 3.0 top (record R16).
proc load_parasitics {parasitics} {
    {*}$parasitics
    read_constraints
    set_propagated_clock [all_clocks]
    {*}$parasitics
}

# The test modes at both corners, beside the functional scenes, so that hold repair
# also pads the scan paths, which the functional mode's case analysis turns off, and
# the capture paths between the control domain and clk, which test mode clocks
# alike. The partition has one clock, so its capture hold is its functional hold and
# it has no capture constraints.
#
# The given command gives the new scenes their parasitics before the constraints are
# read, since the port budgets count from the register nearest the mean clock
# arrival on those wires. A mode exists once a file is read for it, so an empty one
# comes first. Without them the capture scenes read the mean 80 ps early at FF.
set test_modes(fqr_bank) {shift}
set test_modes(fqr_top)  {shift capture}

proc read_test_modes {parasitics} {
    global design timing_corners test_modes results
    set empty $results/empty.sdc
    close [open $empty w]
    foreach mode $test_modes($design) {
        read_sdc -mode $mode $empty
        foreach corner $timing_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    {*}$parasitics
    foreach mode $test_modes($design) {
        set_mode $mode
        read_sdc -mode $mode constraints/${design}_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Tree, repair and hold buffers join no group, so the legalizer keeps them out of the
# fences and they drive their fenced loads from outside, over long wires. A buffer or
# inverter whose loads all lie in one group joins that group, up each tree.
proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            set inputs 0
            set output {}
            foreach term [$inst getITerms] {
                if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
                if {[$term isInputSignal]} {
                    incr inputs
                } elseif {[$term isOutputSignal]} {
                    set output [$term getNet]
                }
            }
            if {$inputs != 1 || $output eq ""} continue
            set groups {}
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst && [$load isInputSignal]} {
                    lappend groups [[$load getInst] getGroup]
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "NULL" && [llength [$output getBTerms]] == 0} {
                $groups addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "fences: $joined buffers joined the groups of their loads"
}

# Both modes hold scan_en constant, so repair would leave its tree as it stands. The
# enable still switches between shift and capture, so the repair lifts the constant.
# The constraints are read again after it, and the wire values that they reset are
# restored by the given command (an estimate or a SPEF).
proc repair_with_scan_enable {parasitics} {
    global scan_enable_slew_margin
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $scan_enable_slew_margin
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    {*}$parasitics
}

# violation count and nets of a router's report
proc router_markers {file} {
    set report [open $file]
    set text [read $report]
    close $report
    list [regexp -all -line {^violation type} $text] [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
}

proc load_stage {stage {libraries read_timing}} {
    global results
    $libraries
    read_db $results/$stage.odb
    router_setup
    read_constraints
}

proc save_stage {stage} {
    global results
    write_db  $results/$stage.odb
    write_def $results/$stage.def
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return {}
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
# A position under a supply strap of the pin's layer, given as a dict of layers with
# their straps' offset, width and pitch, is skipped.
proc place_ports {ports edge start pattern {keepouts {}} {length 0}} {
    global port_slot
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set slot [snap_up $start $port_slot]
    set index 0
    foreach port $ports {
        while 1 {
            lassign [lindex $pattern [expr {$index % [llength $pattern]}]] layer offset
            set along [expr {$slot + ($index / [llength $pattern]) * $port_slot + $offset}]
            if {![under_strap $keepouts $layer $along]} break
            incr index
        }
        switch $edge {
            west  {set location [list [microns [$die xMin]] $along]}
            east  {set location [list [microns [$die xMax]] $along]}
            south {set location [list $along [microns [$die yMin]]]}
            north {set location [list $along [microns [$die yMax]]]}
        }
        set size {}
        if {$length > 0} {
            set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
            set size [list -pin_size [expr {$edge in {east west} ? [list $length $width] : [list $width $length]}]]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary {*}$size
        incr index
    }
    expr {$slot + int(ceil($index / double([llength $pattern]))) * $port_slot}
}

proc under_strap {keepouts layer along} {
    set margin 0.060
    if {![dict exists $keepouts $layer]} {
        return 0
    }
    foreach strap [dict get $keepouts $layer] {
        lassign $strap offset width pitch
        set position [expr {fmod($along - $offset + $margin, $pitch)}]
        if {$position < 0} {
            set position [expr {$position + $pitch}]
        }
        if {$position < $width + 2 * $margin} {
            return 1
        }
    }
    return 0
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

# Offset of a layer's strap pairs in the spine, stepped by the layer's track pitch
# from the usual one, that keeps the pairs furthest from the partitions' pin edges
# on both sides of the spine. The vias of a pair just in front of a pin edge left
# the top's wires no way onto the partition's M4 and M6 pins (run R07).
proc spine_strap_offset {layer pitch west_edge east_edge} {
    global strap_offset strap_width strap_spacing
    set pair  [expr {2 * $strap_width($layer) + $strap_spacing($layer)}]
    set track [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set best  {}
    for {set step 0} {$step * $track < $pitch} {incr step} {
        set offset [expr {$strap_offset($layer) + $step * $track}]
        set west [expr {fmod($west_edge - $offset, $pitch)}]
        set east [expr {fmod($east_edge - $offset, $pitch)}]
        set clearance [expr {min($west < $pair ? -1 : $pitch - $west, $east - $pair)}]
        if {$best eq "" || $clearance > [lindex $best 1] + 1e-9} {
            set best [list $offset $clearance]
        }
    }
    lassign $best offset clearance
    puts [format "%s straps: offset %.3f um, %.3f um from the partition pin edges" $layer $offset $clearance]
    return $offset
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# setup and hold of each corner, and the tree's latency at the registers
proc timing_summary {file title} {
    global timing_corners
    set report [open $file w]
    puts $report "$title, mode func"
    puts $report ""
    puts $report "corner  setup wns  setup tns  hold wns   hold tns   ends"
    foreach corner $timing_corners {
        set row [list $corner]
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
            }
            set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
            lappend row [sta::time_sta_ui [$worst slack]] $total
            set failing($side) [llength $paths]
        }
        puts $report [format "%-6s %9.1f %10.1f %9.1f %10.1f  %d/%d" {*}$row $failing(max) $failing(min)]
    }

    puts $report ""
    puts $report "corner  clock   registers  latency min   mean    max   spread"
    foreach corner $timing_corners {
        foreach clock [all_clocks] {
            set times [dict values [register_arrivals $clock $corner]]
            if {![llength $times]} continue
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-6s  %-7s %9d %12.1f %7.1f %6.1f %8.1f" $corner [get_name $clock] \
                              [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }
    close $report
}

# a clock's rising arrival at a pin, midway between early and late, or nothing
proc midway_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# clock pin and arrival of each rising-edge register
proc register_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set arrival [midway_arrival $pin $clock $corner]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

# A reference register's arrival at a corner, the mean of the clock's registers, and
# the register nearest that mean with its arrival.
proc reference_arrival {clock corner reference} {
    set arrivals [register_arrivals [get_clocks $clock] $corner]
    if {![dict exists $arrivals $reference]} {
        error "reference_arrival: $reference is no register of $clock at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap {pin time} $arrivals {
        list $pin [expr {abs($time - $mean)}]
    }]] 0 0]
    list [dict get $arrivals $reference] $mean $nearest [dict get $arrivals $nearest]
}

# The register from which the constraints count each clock's port budgets, and the
# mean, at each corner, beside the register nearest the mean at that corner alone,
# which sign-off takes with one corner a session. The constraints keep the words of
# each reference in a variable of their own.
proc log_reference {stage} {
    global results timing_corners
    set log [open $results/${stage}_reference.txt w]
    puts $log "$stage: port budget reference of each clock, arrivals in ps"
    puts $log ""
    puts $log [format "%-8s %-7s %-52s %8s %8s  %-52s %8s" clock corner reference arrival mean \
                   "nearest at this corner" arrival]
    foreach {clock variable} {clk core ctl_clk control} {
        if {![info exists ::$variable]} continue
        set words [set ::$variable]
        set at [lsearch $words -reference_pin]
        if {$at < 0} {
            error "log_reference: the constraints give $clock no reference pin"
        }
        set reference [get_full_name [lindex $words [expr {$at + 1}]]]
        foreach corner $timing_corners {
            lassign [reference_arrival $clock $corner $reference] taken mean nearest arrival
            puts $log [format "%-8s %-7s %-52s %8.1f %8.1f  %-52s %8.1f" $clock $corner $reference \
                           $taken $mean $nearest $arrival]
        }
    }
    close $log
}

# the partition's power in watts, as its own power stage found it
proc partition_power {} {
    global partition_views
    set input [open [dict get $partition_views power]]
    set power [string trim [read $input]]
    close $input
    return $power
}

