# ------------------------------------------------------------------------------
# handoff_link.tcl : top netlist linked on the partition's hand-off views
# ------------------------------------------------------------------------------

source flow/settings.tcl

set netlist    $::env(NETLIST)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

proc fail {message} {
    puts "LINK FAIL: $message"
    exit 1
}

foreach view [dict values $partition_views] {
    if {![file readable $view]} {
        fail "no view $view"
    }
}

# ------------------------------------------------------------------ views
# All three corners in one session, since the views are only read here.
set timing_corners {SS TT FF}
read_physical
read_corners
read_verilog $netlist
link_design $design

set master [[ord::get_db] findMaster fqr_bank]
if {$master eq "NULL"} {
    fail "the LEF view has no fqr_bank"
}
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]

# Each corner's Liberty view has the LEF view's pins, and arcs.
foreach corner $timing_corners {
    set cell [get_lib_cells -quiet fqr_bank_$corner/fqr_bank]
    if {![llength $cell]} {
        fail "no fqr_bank in the $corner view"
    }
    set lib_pins [lsort [lmap pin [get_lib_pins -quiet fqr_bank_$corner/fqr_bank/*] {get_name $pin}]]
    if {$lib_pins ne $lef_pins} {
        set missing [lmap pin $lef_pins {if {$pin in $lib_pins} continue; set pin}]
        set extra   [lmap pin $lib_pins {if {$pin in $lef_pins} continue; set pin}]
        fail "$corner view and LEF differ, [llength $missing] pins only in the LEF [lrange $missing 0 4],\
              [llength $extra] only in the Liberty [lrange $extra 0 4]"
    }
    set arcs($corner) [llength [get_timing_edges -of_objects $cell]]
    if {$arcs($corner) == 0} {
        fail "the $corner view of fqr_bank has no timing arcs"
    }
}

# ------------------------------------------------------------------ partitions
# Every pin that the netlist connects is a pin of the LEF view.
set linked [lmap inst [instances_of fqr_bank] {$inst getName}]
if {$linked ne $partitions} {
    fail "fqr_bank instances [join $linked {, }], not [join $partitions {, }]"
}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set name [get_property $pin lib_pin_name]
        if {$name ni $lef_pins} {
            fail "$partition pin $name is not in the LEF view"
        }
    }
}

# ------------------------------------------------------------------ timing through the partitions
# Ideal clocks and no wires: the slack only shows that the arcs time.
read_constraints
set report [open $::env(REPORT) w]
puts $report "worst setup slack through rsp_valid in ps, ideal clocks, no parasitics"
puts $report [format "%-9s %-9s %7s %7s %7s" instance master {*}$timing_corners]
foreach partition $partitions {
    set row [list $partition [get_property [get_cells $partition] ref_name]]
    foreach corner $timing_corners {
        set path [lindex [find_timing_paths -path_delay max -scenes $corner -through [get_pins $partition/rsp_valid]] 0]
        if {$path eq ""} {
            fail "no path through $partition/rsp_valid at $corner"
        }
        lappend row [format %.1f [get_property $path slack]]
    }
    puts $report [format "%-9s %-9s %7s %7s %7s" {*}$row]
}
close $report
report_checks -path_delay max -scenes SS -through [get_pins u_bank0/rsp_valid] -digits 1

puts "LINK PASS: [llength $partitions] fqr_bank instances linked on [llength $lef_pins] LEF pins,\
      timing arcs SS $arcs(SS), TT $arcs(TT), FF $arcs(FF)"
