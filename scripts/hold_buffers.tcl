# ------------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers of a layout counted by path group
# ------------------------------------------------------------------------------

set database $::env(DATABASE)
if {![file readable $database]} {
    puts "HOLD BUFFERS FAIL: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# The repair names each hold buffer hold<number>, and the placement names each
# port buffer input<number> or output<number>.
proc hold_buffer {inst} {
    regexp {^hold} [$inst getName]
}

proc port_buffer {inst} {
    regexp {^(input|output)[0-9]+$} [$inst getName]
}

proc signal_terms {inst direction} {
    set found {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
            lappend found $term
        }
    }
    return $found
}

# The port or cell that starts a buffer's chain, through buffers of both kinds.
proc chain_start {inst} {
    while 1 {
        set net [[lindex [signal_terms $inst input] 0] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list none {}]
        }
        if {![hold_buffer $driver] && ![port_buffer $driver]} {
            return [list cell [$driver getName]]
        }
        set inst $driver
    }
}

# Whether any load at the end of a buffer's chain is a scan input.
proc feeds_scan {inst} {
    set nets [lmap term [signal_terms $inst output] {$term getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[hold_buffer $load] || [port_buffer $load]} {
                lappend nets {*}[lmap output [signal_terms $load output] {$output getNet}]
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                return 1
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------ groups
set groups {txp_in_ hdr*_ "other inputs" "scan paths" "internal paths"}
array set units {}
foreach group $groups {
    set count($group) 0
}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    lassign [chain_start $inst] kind name
    if {$kind eq "port"} {
        if {[string match txp_in_* $name]} {
            set group txp_in_
        } elseif {[string match hdr* $name]} {
            set group hdr*_
        } elseif {[string match scan_in* $name]} {
            set group "scan paths"
        } else {
            set group "other inputs"
        }
    } elseif {[feeds_scan $inst]} {
        set group "scan paths"
    } else {
        set group "internal paths"
    }
    incr count($group)
    if {$kind eq "cell"} {
        dict incr units($group) [lindex [split $name .] 0]
    }
}

set total 0
puts "hold buffers of [$block getName] in $database"
foreach group $groups {
    puts [format "  %-16s %6d" $group $count($group)]
    incr total $count($group)
}
puts [format "  %-16s %6d" total $total]

# the units whose registers start the buffered paths of the two register groups
foreach group {"scan paths" "internal paths"} {
    if {![info exists units($group)]} continue
    set ranked [lsort -integer -decreasing -index 1 [lmap {unit number} $units($group) {list $unit $number}]]
    puts "  $group by starting unit: [join [lmap entry [lrange $ranked 0 7] {join $entry " "}] {, }]"
}
