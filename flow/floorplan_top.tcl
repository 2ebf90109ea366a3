# ------------------------------------------------------------------------------
# floorplan_top.tcl : die, partitions, spine, central channel and ports
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_physical
read_timing
read_verilog $results/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------ procedures
# registers at input ports
proc input_registers {pattern} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || ![string match $pattern [$port getName]]} continue
        foreach term [[$port getNet] getITerms] {
            set cell [$term getInst]
            lappend found $cell
            if {[[$cell getMaster] isSequential]} continue
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                        lappend found [$load getInst]
                    }
                }
            }
        }
    }
    lsort -unique $found
}

# registers at output ports
proc output_registers {pattern} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || ![string match $pattern [$port getName]]} continue
        set net [$port getNet]
        while {$net ne "NULL"} {
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} break
            lappend found $driver
            set inputs [lsearch -all -inline -not -exact [lmap term [$driver getITerms] \
                {expr {[$term isInputSignal] ? [$term getNet] : ""}}] {}]
            if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} break
            set net [lindex $inputs 0]
        }
    }
    lsort -unique $found
}

proc fence {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
}

# A blockage with the rows under it cut away, so that no tap is placed there either.
proc blockage {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] < $y0 || [$area yMax] > $y1 || [$area xMax] <= $x0 || [$area xMin] >= $x1} continue
        set site  [$row getSite]
        set step  [$row getSpacing]
        set name  [$row getName]
        set orient [$row getOrient]
        set count [$row getSiteCount]
        lassign [$row getOrigin] origin_x origin_y
        set left  [expr {($x0 - $origin_x) / $step}]
        set right [expr {($origin_x + $count * $step - $x1) / $step}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            set start [expr {$origin_x + ($count - $right) * $step}]
            odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $right $step
        }
    }
}

# fence area with port buffers
proc fence_area {cells ports} {
    global scan_twins port_buffer
    set db [ord::get_db]
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $scan_twins [$master getName]]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set buffer [$db findMaster $port_buffer]
    expr {$area + $ports * [microns [$buffer getWidth]] * [microns [$buffer getHeight]]}
}

proc cells_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc ports_matching {pattern} {
    llength [lsearch -all -glob [lmap port [[ord::get_db_block] getBTerms] {$port getName}] $pattern]
}

# edge length of ports
proc span {count pattern} {
    global port_slot
    expr {ceil($count / double([llength $pattern])) * $port_slot}
}


set partitions [instances_of fqr_bank]
set epochs     [instances_of $epoch_master]
set bank_width   [microns [[$db findMaster fqr_bank] getWidth]]
set bank_height  [microns [[$db findMaster fqr_bank] getHeight]]
set epoch_width  [microns [[$db findMaster $epoch_master] getWidth]]
set epoch_height [microns [[$db findMaster $epoch_master] getHeight]]

# ------------------------------------------------------------------ die height
# A partition in its own orientation keeps its M4 and M6 pins on the top's tracks at
# an origin on a port slot, and one mirrored about its width at an origin twice the
# track offset above a slot. The north row sits on the last slot under the planned
# channel height, which sets the channel.
set south [expr {2 * $m4_track_offset + [snap_up [expr {$core_margin - 2 * $m4_track_offset}] $port_slot]}]
set north [expr {floor(($south + $bank_height + $channel_height) / $port_slot) * $port_slot}]
set channel [expr {$north - $south - $bank_height}]
set height [expr {2 * $core_margin + [snap_up [expr {$north + $bank_height - $core_margin}] $row_height]}]

# ------------------------------------------------------------------ spine width
# The spine holds the epoch macros with their halos beside a strip for the bus flops,
# all of the top's own cells at the start utilization, and the pass-through bus over
# the macros on M5 and M7, less the M5 straps and the M7 tracks that the grid's via
# stacks from M8 down to M5 take.
lassign [design_areas] cell_area
set epoch_area [expr {[llength $epochs] * ($epoch_width + 2 * $macro_halo) * ($epoch_height + 2 * $channel_halo)}]
set by_area  [expr {($epoch_area + $cell_area / $start_utilization) / $height}]
set by_strip [expr {$epoch_width + 2 * $macro_halo + $spine_strip}]

set bus_wires [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] txp_in_*]]
set strap_share [expr {2 * ($strap_width(M5) + 0.064) / $strap_pitch}]
set tracks_per_um [expr {(1 - $strap_share) / 0.048 + (1 - $strap_share) / 0.064}]
set by_tracks [expr {$bus_wires / $bus_route_share / $tracks_per_um}]

set spine [snap_up [expr {max($by_area, $by_strip, $by_tracks)}] $outline_step_x]
set width [expr {2 * $bank_width + $spine}]

puts [format "spine: top cells %.1f um2, by area %.2f um, by macro and strip %.2f um, by %d bus wires %.2f um" \
          $cell_area $by_area $by_strip $bus_wires $by_tracks]
puts [format "die: %.3f x %.3f um, spine %.3f um, channel %.3f um" $width $height $spine $channel]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site $site
make_layout_tracks

# ------------------------------------------------------------------ partitions
# port edges toward the spine
set east [expr {$bank_width + $spine}]
set places [list [list 0 $north R0] [list $east $north MY] [list 0 $south MX] [list $east $south R180]]
foreach partition $partitions place $places {
    lassign $place x y orientation
    place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation -exact
    $partition setPlacementStatus FIRM
}

# ------------------------------------------------------------------ epoch macros
# stacked at the spine ends, pins west
set x [expr {floor(($east - $macro_halo - $epoch_width) / $outline_step_x) * $outline_step_x}]
set low  [macro_row $core_margin]
set high [macro_row [expr {$height - $core_margin - $epoch_height - $macro_step_y}]]
set step [snap_up [expr {$epoch_height + $macro_gap}] $macro_step_y]
set stacks [list $low [expr {$low + $step}] [expr {$high - $step}] $high]
foreach epoch $epochs y $stacks {
    place_macro -macro_name [$epoch getName] -location [list $x $y] -orientation R0 -exact
    $epoch setPlacementStatus FIRM
}

# ------------------------------------------------------------------ pass-through stages
# The bus pins lie over the epoch macro column, four a slot, so that the bus runs
# straight over the macros on M5 and M7. Pins keep off the M5 and M7 straps, which
# start at the rows. The north pins are placed once to find their span, and again
# centred on the column.
set keepouts {}
foreach layer {M5 M7} pitch [list $strap_pitch $top_strap_pitch(M7)] {
    set offset [spine_strap_offset $layer $pitch $bank_width $east]
    set second [expr {$offset + $strap_width($layer) + $strap_spacing($layer)}]
    dict set keepouts $layer [list [list $offset $strap_width($layer) $pitch] \
                                  [list $second $strap_width($layer) $pitch]]
}

set bus_pattern {{M5 0.012} {M7 0.080} {M5 0.108} {M7 0.144}}
set bus_in  [lsearch -all -inline -glob [ports_by_interface txp_in_*] txp_in_*]
set bus_out [lsearch -all -inline -glob [ports_by_interface txp_out_*] txp_out_*]
set bus_span [expr {[place_ports $bus_out north $x $bus_pattern $keepouts] - $x + $port_slot}]
set bus_low  [snap_up [expr {$x + ($epoch_width - $bus_span) / 2}] $port_slot]
set bus_high [place_ports $bus_out north $bus_low $bus_pattern $keepouts]

# Clock and resets stand at the spine's centre line among the south bus pins.
set centre [expr {$bank_width + $spine / 2}]
set before [expr {max(0, int(floor(($centre - $bus_low) / $port_slot)) * [llength $bus_pattern])}]
set next [place_ports [lrange $bus_in 0 [expr {$before - 1}]] south $bus_low $bus_pattern $keepouts]
set next [place_ports {clk rst_n ctl_rst_n} south $next $bus_pattern $keepouts]
place_ports [lrange $bus_in $before end] south $next $bus_pattern $keepouts

# Each stage has a fence under those pins between the macro stacks, stage one
# against the south stack and stage two against the north one.
set south_top  [expr {$low + $step + $epoch_height + $channel_halo}]
set north_foot [expr {$high - $step - $channel_halo}]
set stage_room [expr {($north_foot - $south_top) / 2}]
foreach stage {one two} ports {txp_in_* txp_out_*} {
    set cells [cells_matching [list u_passthrough.stage_${stage}_* u_passthrough.*u_gate_${stage}.*]]
    set depth [expr {min($stage_room, [fence_area $cells [ports_matching $ports]] / $bus_density / ($bus_high - $bus_low))}]
    if {$stage eq "one"} {
        set box [list $bus_low $south_top $bus_high [expr {$south_top + $depth}]]
    } else {
        set box [list $bus_low [expr {$north_foot - $depth}] $bus_high $north_foot]
    }
    fence bus_$stage $box $cells
    puts [format "bus stage %s: %d cells in %.2f x %.2f um" $stage [llength $cells] [expr {$bus_high - $bus_low}] $depth]
}

# ------------------------------------------------------------------ central channel
# Only the ingress registers, at the west end, and the result registers, at the east
# end, sit in the channel. Each group has a fence there, and blockages close the rest.
# The ready registers stay out of the fence, beside the FIFO state that they follow.
set channel_low  [expr {$south + $bank_height + $channel_halo}]
set channel_high [expr {$north - $channel_halo}]
set band [expr {$channel_high - $channel_low}]

set ingress [input_registers hdr*]
set ingress_end [snap_up [expr {[fence_area $ingress [ports_matching hdr*]] / $ingress_density / $band}] $outline_step_x]
fence ingress [list 0 $channel_low $ingress_end $channel_high] $ingress
blockage [list $ingress_end $channel_low $bank_width $channel_high]

set results_cells [output_registers res*]
set results_start [expr {$width - [snap_up [expr {[fence_area $results_cells [ports_matching res*]] / $ingress_density / $band}] $outline_step_x]}]
fence results [list $results_start $channel_low $width $channel_high] $results_cells
blockage [list $east $channel_low $results_start $channel_high]

puts [format "channel: %d ingress cells in %.2f um, %d result cells in %.2f um" \
          [llength $ingress] $ingress_end [llength $results_cells] [expr {$width - $results_start}]]

# ------------------------------------------------------------------ ports
# six pins a slot, on track
set across {{M4 0.016} {M6 0.016} {M4 0.064} {M6 0.080} {M4 0.112} {M6 0.144}}
set upward {{M5 0.012} {M7 0.016} {M5 0.060} {M7 0.080} {M5 0.108} {M7 0.144}}

# Ingress headers west and results east, above the M6 supply pair that runs along
# the channel's south edge.
set pins_low [expr {$south + $bank_height + $channel_strap_gap + 2 * $strap_width(M6) + 2 * 0.096}]

set headers [lsearch -all -inline -glob [ports_by_interface {hdr0_* hdr1_* hdr2_* hdr3_*}] hdr*]
place_ports $headers west $pins_low $across

set results_ports [lsearch -all -inline -glob [ports_by_interface {res0_* res1_* res2_* res3_*}] res*]
place_ports $results_ports east $pins_low $across

# The control and scan pins lie over the strip west of the macros.
set side_ports [concat [lsearch -all -inline -glob [ports_by_interface cfg_*] cfg_*] ctl_phase \
                    [lsearch -all -inline -glob [ports_by_interface {scan_*}] scan_*] test_mode]
set side_span [span [llength $side_ports] $upward]
place_ports $side_ports south [expr {$bus_low - $port_slot - 1.5 * $side_span}] $upward $keepouts

# ------------------------------------------------------------------ taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $channel_halo

save_stage floorplan
