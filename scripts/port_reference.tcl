# ------------------------------------------------------------------------------
# port_reference.tcl : budget reference register and port hold by session kind
# ------------------------------------------------------------------------------

source flow/settings.tcl

set session  $::env(SESSION)
set database $::env(DATABASE)
set spef     $::env(SPEF)
set output   $::env(OUTPUT)

proc fail {message} {
    puts "PORT REFERENCE FAIL: $message"
    exit 1
}

# The flow of release 3.0 read the constraints before the parasitics, and one SPEF
# for both corners. The fixed flow reads each corner's SPEF, then the constraints,
# then the SPEF again for the loads that they set. Sign-off times one corner a
# session, with the SPEF read first.
switch $session {
    flow30  {set corners $timing_corners}
    flow    {set corners $timing_corners}
    signoff {set corners [list $::env(CORNER)]}
    default {fail "SESSION must be flow30, flow or signoff"}
}
# With EXTRACT set, the routed database is extracted as the fixed flow extracts
# it, into the file that SPEF names.
set extract [expr {[info exists ::env(EXTRACT)] && $::env(EXTRACT) eq "1"}]
foreach file [expr {$extract ? [list $database] : [list $database $spef]}] {
    if {![file readable $file]} {
        fail "$file does not exist"
    }
}

# ------------------------------------------------------------------ design
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $database
router_setup
if {$extract} {
    extract_routed $spef
}
set ::clock_tree_built 1

proc read_each_spef {} {
    global corners spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

switch $session {
    flow30 {
        read_constraints
        set_propagated_clock [all_clocks]
        read_spef $spef
    }
    flow {
        read_each_spef
        read_constraints
        set_propagated_clock [all_clocks]
        read_each_spef
    }
    signoff {
        read_each_spef
        read_constraints
        set_propagated_clock [all_clocks]
    }
}

# The constraints keep the words of at_mean_arrival for the core clock in core.
if {![info exists ::core] || [lsearch $::core -reference_pin] < 0} {
    fail "the constraints named no reference pin for clk"
}
set reference [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]

# ------------------------------------------------------------------ reference
set report [open $output w]
puts $report "# port budget reference and port hold, session $session, mode func, written by scripts/port_reference.tcl"
puts $report "# database $database, parasitics $spef"
foreach corner $corners {
    if {[catch {reference_arrival clk $corner [get_full_name $reference]} found]} {
        fail $found
    }
    lassign $found taken mean nearest arrival
    puts $report [format "reference\t%s\t%s\t%.1f\tmean\t%.1f\tnearest\t%s\t%.1f" $corner \
                      [get_full_name $reference] $taken $mean $nearest $arrival]
}

# ------------------------------------------------------------------ port hold
set ports [get_ports {txp_in_* hdr*} -filter "direction == input"]
if {[llength $ports] < 577} {
    fail "only [llength $ports] pass-through and header inputs"
}
foreach port $ports {
    set row [list [get_full_name $port]]
    foreach corner $corners {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -from $port] 0]
        if {$path eq ""} {
            fail "no hold path from [get_full_name $port] at $corner"
        }
        lappend row $corner [format %.1f [get_property $path slack]]
    }
    puts $report "port\t[join $row \t]"
}
close $report
puts "PORT REFERENCE: $session, [llength $ports] ports, $output"
