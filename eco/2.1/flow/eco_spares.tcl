# ------------------------------------------------------------------------------
# eco_spares.tcl : connection patch on the routed base top
# ------------------------------------------------------------------------------

source flow/settings.tcl

set base       $::env(BASE)
set patch_file $::env(PATCH)
file mkdir $results

read_db $base/final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------ spares of the base
set spare_master  [dict create]
set spare_cluster [dict create]
set input [open $base/spares.tsv]
foreach line [lrange [split [string trimright [read $input] \n] \n] 1 end] {
    lassign [split $line \t] name master cluster
    dict set spare_master  $name $master
    dict set spare_cluster $name $cluster
}
close $input

set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match "spare_*_tie_*" [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend tie_nets [[$term getNet] getName]
        }
    }
}

# ------------------------------------------------------------------ base record
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc net_name {object} {
    set net [$object getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc pin_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            dict set nets [list [$inst getName] [[$term getMTerm] getName]] [net_name $term]
        }
    }
    return $nets
}

proc port_nets {} {
    set nets [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set nets [$bterm getName] [net_name $bterm]
    }
    return $nets
}

set base_places    [cell_places]
set base_pins      [pin_nets]
set base_ports     [port_nets]
set base_net_names [lmap net [$block getNets] {$net getName}]

# ------------------------------------------------------------------ lookups
# Names may come with the brackets of buses plain or escaped, as the DEF has them.
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [string first "\\" $name] < 0} {
        set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" && [string first "\\" $name] < 0} {
        set net [$block findNet [string map [list \[ \\\[ \] \\\]] $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_pin {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $term
}

proc is_spare {inst} {
    dict exists $::spare_master [$inst getName]
}

# ------------------------------------------------------------------ moves
set moved_pins  [dict create]
set moved_ports [dict create]
set patch_nets  {}
set clock_nets  {}
set registers   {}
set register_of [dict create]

# Spare cells and their tie nets are dont_touch, which refuses any connection. The
# flag is lifted for the move alone.
proc move_pin {term net} {
    set inst [$term getInst]
    set old [$term getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    set key [list [$inst getName] [[$term getMTerm] getName]]
    set from [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {[dict exists $::moved_pins $key]} {
        set from [lindex [dict get $::moved_pins $key] 0]
    }
    dict set ::moved_pins $key [list $from [$net getName]]
}

# ------------------------------------------------------------------ patch commands
proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
    lappend ::patch_nets $name
}

proc eco_connect {inst_name pin_name net_name} {
    set inst [find_instance $inst_name]
    set term [find_pin $inst $pin_name]
    set net  [find_net $net_name]
    if {[$net isSpecial] || [$term getSigType] in {POWER GROUND}} {
        error "eco: $inst_name/$pin_name or $net_name is a supply"
    }
    if {![is_spare $inst] && ![$term isInputSignal]} {
        error "eco: $inst_name is no spare, and $pin_name is no input"
    }
    if {[dict exists $::register_of [$inst getName]] && $pin_name ni {D QN}} {
        error "eco: $inst_name/$pin_name is wired by eco_register"
    }
    lappend ::patch_nets [$net getName]
    if {[$term getNet] ne "NULL"} {
        lappend ::patch_nets [[$term getNet] getName]
    }
    move_pin $term $net
}

# Registers are wired once the whole patch is read, so that their D and QN lines may
# stand before or after them.
proc eco_register {inst_name name partners} {
    set inst [find_instance $inst_name]
    if {![is_spare $inst] || ![[$inst getMaster] isSequential]} {
        error "eco: $inst_name is no spare register"
    }
    if {[dict exists $::register_of [$inst getName]]} {
        error "eco: $inst_name is made a register twice"
    }
    foreach pin {CLK SE SI} {
        if {[dict exists $::moved_pins [list [$inst getName] $pin]]} {
            error "eco: $inst_name/$pin is wired by eco_connect"
        }
    }
    set partner_insts [lmap partner $partners {find_instance $partner}]
    if {![llength $partner_insts]} {
        error "eco: $inst_name has no partner register"
    }
    dict set ::register_of [$inst getName] $name
    lappend ::registers [list $inst $name $partner_insts]
}

# ------------------------------------------------------------------ scan path
# buffers and inverters
proc repeater_output {inst} {
    set inputs 0
    set outputs {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            incr inputs
        } elseif {[$term isOutputSignal]} {
            lappend outputs $term
        }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $outputs 0]
    }
    return ""
}

# Scan paths from a net, each the list of its loads down to a scan input or a scan
# output port, through the repeaters that repair put on the chains.
proc scan_paths {net depth} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list [list port $bterm]]
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal]} continue
        if {[[$term getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
            lappend found [list [list pin $term]]
        } elseif {[set output [repeater_output $inst]] ne "" && [$output getNet] ne "NULL"} {
            foreach below [scan_paths [$output getNet] [expr {$depth + 1}]] {
                lappend found [concat [list [list pin $term]] $below]
            }
        }
    }
    return $found
}

# The spare goes in at the last load of the path whose net carries nothing else, so
# that repeaters that serve only the scan path stay on it. Where repair shared one
# of them with the function, the spare's SI takes that repeater's output.
proc wire_register {inst name partners} {
    set nearest [lindex [lsort -integer -index 0 [lmap partner $partners {
        set own   [$inst getBBox]
        set other [$partner getBBox]
        list [expr {abs([$own xCenter] - [$other xCenter]) + abs([$own yCenter] - [$other yCenter])}] $partner
    }]] 0 1]
    foreach pin {CLK SE QN} {
        if {[[find_pin $nearest $pin] getNet] eq "NULL"} {
            error "eco: partner [$nearest getName] of $name has no net on $pin"
        }
    }
    set output [[find_pin $inst QN] getNet]
    if {$output eq "NULL" || ![dict exists $::moved_pins [list [$inst getName] D]]} {
        error "eco: register $name ([$inst getName]) needs its D and QN from the patch"
    }
    set paths [scan_paths [[find_pin $nearest QN] getNet] 0]
    if {[llength $paths] != 1} {
        error "eco: [llength $paths] scan paths leave [$nearest getName]"
    }
    set path [lindex $paths 0]
    set entry [lindex $path end]
    for {set i [expr {[llength $path] - 2}]} {$i >= 0} {incr i -1} {
        set net [[repeater_output [[lindex $path $i 1] getInst]] getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set entry [lindex $path $i]
    }
    lassign $entry kind entry_term

    set clock [[find_pin $nearest CLK] getNet]
    move_pin [find_pin $inst CLK] $clock
    move_pin [find_pin $inst SE] [[find_pin $nearest SE] getNet]
    move_pin [find_pin $inst SI] [$entry_term getNet]
    if {$kind eq "port"} {
        set old [$entry_term getNet]
        $entry_term disconnect
        $entry_term connect $output
        dict set ::moved_ports [$entry_term getName] [list [$old getName] [$output getName]]
    } else {
        move_pin $entry_term $output
    }
    lappend ::clock_nets [$clock getName]
    puts "eco: register $name on [$inst getName], behind [$nearest getName], clock [$clock getName]"
}

# ------------------------------------------------------------------ patch
source $patch_file
foreach register $registers {
    wire_register {*}$register
}

# ------------------------------------------------------------------ checks
set faults {}
set places [cell_places]
if {[dict size $places] != [dict size $base_places]} {
    lappend faults "cells: [dict size $base_places] in the base, [dict size $places] now"
}
dict for {name place} $base_places {
    if {![dict exists $places $name]} {
        lappend faults "cell $name removed"
    } elseif {[dict get $places $name] ne $place} {
        lappend faults "cell $name changed from {$place} to {[dict get $places $name]}"
    }
}

dict for {key net} [pin_nets] {
    set before [expr {[dict exists $base_pins $key] ? [dict get $base_pins $key] : ""}]
    if {$net eq $before} continue
    if {![dict exists $moved_pins $key]} {
        lappend faults "pin [join $key /] moved from '$before' to '$net' outside the patch commands"
        continue
    }
    set inst [$block findInst [lindex $key 0]]
    if {![is_spare $inst] && ![[$inst findITerm [lindex $key 1]] isInputSignal]} {
        lappend faults "pin [join $key /] of an existing cell is no input"
    }
}
dict for {name net} [port_nets] {
    if {$net ne [dict get $base_ports $name] && ![dict exists $moved_ports $name]} {
        lappend faults "port $name moved outside the patch commands"
    }
}
foreach name $base_net_names {
    if {[$block findNet $name] eq "NULL"} {
        lappend faults "net $name removed"
    }
}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![[$inst getMaster] isSequential] || [dict exists $register_of [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[dict exists $moved_pins [list [$inst getName] [[$term getMTerm] getName]]]} {
            lappend faults "spare register [$inst getName] wired without eco_register"
            break
        }
    }
}

# ------------------------------------------------------------------ changed nets
set changed [dict create]
foreach {key move} [concat $moved_pins $moved_ports] {
    foreach name $move {
        if {$name ne ""} {
            dict set changed $name ""
        }
    }
}
foreach name [dict keys $changed] {
    if {$name in $clock_nets} {
        set kind clock
    } elseif {$name in $tie_nets} {
        set kind tie
    } elseif {$name in $patch_nets} {
        set kind patch
    } else {
        set kind scan
    }
    dict set changed $name $kind
}

# drivers and loads
dict for {name kind} $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            incr drivers
        } elseif {[$term isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        lappend faults "net $name has $drivers drivers for $loads loads"
    }
}

if {[llength $faults]} {
    puts [join [lmap fault $faults {string cat "eco fault: " $fault}] \n]
    error "eco: [llength $faults] faults in the patch"
}

dict for {name kind} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ------------------------------------------------------------------ records
set record [open $results/eco_nets.tsv w]
puts $record "# changed nets of $design, written by flow/eco_spares.tcl from [file tail $patch_file]"
puts $record "net\tkind"
foreach kind {patch tie scan clock} {
    set names [lsort -dictionary [dict keys [dict filter $changed value $kind]]]
    foreach name $names {
        puts $record "$name\t$kind"
    }
    puts [format "eco: %4d %s nets" [llength $names] $kind]
}
close $record
puts "eco: [dict size $changed] nets lose their wires"

set used [dict create]
dict for {key move} $moved_pins {
    lassign $key name pin
    if {[dict exists $spare_master $name]} {
        dict lappend used $name $pin
    }
}
set record [open $results/used_spares.tsv w]
puts $record "# used spare cells of $design, written by flow/eco_spares.tcl from [file tail $patch_file]"
puts $record "instance\tmaster\tcluster\trole\tpins"
foreach name [lsort -dictionary [dict keys $used]] {
    set role [expr {[dict exists $register_of $name] ? "register [dict get $register_of $name]" : "gate"}]
    puts $record [join [list $name [dict get $spare_master $name] [dict get $spare_cluster $name] $role \
                            [join [lsort -dictionary [dict get $used $name]] ,]] \t]
}
close $record
puts "eco: [dict size $used] spare cells used"

# A DEF carries no dont_touch flag, so the flags are listed for the database that
# is read back from the routed DEF.
set record [open $results/eco_dont_touch.tsv w]
puts $record "# dont_touch objects of $design, written by flow/eco_spares.tcl"
puts $record "kind\tname"
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $record "instance\t[$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $record "net\t[$net getName]"
    }
}
close $record

save_stage patched
