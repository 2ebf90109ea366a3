# ------------------------------------------------------------------------------
# eco_route.tcl : routes of the changed nets around held wires
# ------------------------------------------------------------------------------

source flow/settings.tcl

# The router moves routed neighbours and clock trunks to make way, whatever their
# wire type or dont_touch flag. This session therefore turns every net that keeps
# its wires into a special net with the same shapes, and routes the rest. Only the
# changed nets' wiring is taken from it into the patched DEF.
read_physical
read_def $results/patched.def
set block [ord::get_db_block]

set changed [dict create]
set input [open $results/eco_nets.tsv]
foreach line [lrange [split [string trimright [read $input] \n] \n] 2 end] {
    lassign [split $line \t] name kind
    dict set changed $name $kind
}
close $input

# ------------------------------------------------------------------ held wires
# A special net has no non-default rule, so the router would keep only the usual
# spacing from a held clock trunk. Above the pin layer, the shapes of a net with a
# rule are widened by the rule's extra spacing on each side, and its vias get such a
# box on their metals. On the pin layer, widened shapes would cover the pins of
# neighbouring cells.
proc rule_margin {rule layer} {
    if {$rule eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set rule [$net getNonDefaultRule]
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                set x [expr {[$shape xMin] - [$origin xMin]}]
                set y [expr {[$shape yMin] - [$origin yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
                foreach box [$via getBoxes] {
                    set margin [rule_margin $rule [$box getTechLayer]]
                    if {$margin > 0} {
                        odb::dbSBox_create $special [$box getTechLayer] \
                            [expr {$x + [$box xMin] - $margin}] [expr {$y + [$box yMin] - $margin}] \
                            [expr {$x + [$box xMax] + $margin}] [expr {$y + [$box yMax] + $margin}] NONE
                    }
                }
            } else {
                set margin [rule_margin $rule [$shape getTechLayer]]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold_net $net
    incr held
}
puts "eco: $held nets held, [dict size $changed] to route"

# ------------------------------------------------------------------ layers
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
lassign [split $signal_layers($design) -] bottom_layer top_layer
set clock_bottom [lindex [split $clock_layers($design) -] 0]
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# ------------------------------------------------------------------ route
# Violations that involve a changed net, the changed nets among their sources, and
# the others. The others lie between held wires, at widened clock shapes and where a
# special wire meets a partition's own shapes at its pins. They are not in the real
# layout, which the check stage reads back from the spliced DEF.
proc changed_violations {file} {
    global changed
    set input [open $file]
    set text [read $input]
    close $input
    set count 0
    set names {}
    foreach violation [lrange [split [regsub -all -line {^violation type} $text \x01] \x01] 1 end] {
        set found {}
        foreach source [regexp -all -inline {net:[^ \n]+} $violation] {
            if {[dict exists $changed [string range $source 4 end]]} {
                lappend found [string range $source 4 end]
            }
        }
        if {[llength $found]} {
            incr count
            lappend names {*}$found
        }
    }
    list $count [lsort -unique $names] [expr {[regexp -all -line {^violation type} $text] - $count}]
}

proc destroy_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Changed nets at a violation lose their wires and are routed again, twice at most.
proc route_changed {bottom} {
    global routing_layers top_layer clock_bottom drc_report
    set clock [lindex $routing_layers [expr {max([lsearch $routing_layers $bottom], \
                                                    [lsearch $routing_layers $clock_bottom])}]]
    set_routing_layers -signal $bottom-$top_layer -clock $clock-$top_layer
    global_route -verbose
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
    lassign [changed_violations $drc_report] markers names others
    for {set round 0} {$round < 2 && $markers > 0} {incr round} {
        destroy_wires $names
        puts "eco: $markers router violations, [llength $names] changed nets routed again"
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
            -output_drc $drc_report -verbose 1
        lassign [changed_violations $drc_report] markers names others
    }
    puts "router violations: $markers on changed nets, $others between held wires"
}

set drc_report $results/eco_route_drc.rpt
route_changed $bottom_layer

set routed [list $results/eco_routed.def]
write_def [lindex $routed end]

# ------------------------------------------------------------------ antennas
# A changed net that breaks an antenna rule is routed again with its lowest layer two
# layers higher, the other changed nets held as they are. Diodes are cells, which
# this change may not add.
proc antenna_nets {report} {
    global changed
    check_antennas -report_file $report
    set input [open $report]
    set text [read $input]
    close $input
    set names {}
    foreach {-> name} [regexp -all -inline -line {^Net: (\S+)} $text] {
        if {[dict exists $changed $name] && ![[[ord::get_db_block] findNet $name] isSpecial]} {
            lappend names $name
        }
    }
    lsort -unique $names
}

set antenna_report $results/eco_route_antenna.rpt
set names [antenna_nets $antenna_report]
set bottom $bottom_layer
for {set round 1} {$round <= 2 && [llength $names]} {incr round} {
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$name ni $names && ![$net isSpecial]} {
            hold_net $net
        }
    }
    destroy_wires $names
    set bottom [lindex $routing_layers [expr {min([lsearch $routing_layers $bottom] + 2, \
                                                     [lsearch $routing_layers $top_layer] - 1)}]]
    puts "eco: [llength $names] changed nets break antenna rules, routed again from $bottom up"
    route_changed $bottom
    lappend routed $results/eco_routed_$round.def
    write_def [lindex $routed end]
    set names [antenna_nets $antenna_report]
}
puts "antenna violations: [llength $names] changed nets"

# ------------------------------------------------------------------ splice
exec python3 -B scripts/eco_def.py splice --patched $results/patched.def --nets $results/eco_nets.tsv \
    --output $results/spliced.def {*}[concat {*}[lmap file $routed {list --routed $file}]] >@ stdout
