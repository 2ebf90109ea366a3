# ------------------------------------------------------------------------------
# flat_timing.tcl : top and partitions timed flat, or the partition alone
# ------------------------------------------------------------------------------

set mode       $::env(MODE)
set reports    $::env(REPORTS)
set period     $::env(CLK_PERIOD_PS)
set design     fqr_top
if {[info exists ::env(DESIGN)]} {
    set design $::env(DESIGN)
}
# Each corner is timed in a session of its own, as at sign-off: the port budgets
# count from the register nearest the mean clock arrival, and with both corners
# loaded that register is the one nearest at both at once, which stood up to
# 17 ps from the mean at SS (record R15).
set corners    $::env(CORNER)
if {$corners ni {SS FF}} {
    fail "CORNER must be SS or FF"
}
set partitions [dict get {fqr_top {u_bank0 u_bank1 u_bank2 u_bank3} fqr_bank {}} $design]

# With VIEWS set, the top is timed on the partition's timing views, as its
# sign-off times it, to set each port path beside its flat timing.
set views      [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
if {$views ne "" && $design ne "fqr_top"} {
    fail "VIEWS serves the top only"
}
set nldm       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros     {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
file mkdir $reports

proc fail {message} {
    global mode design
    puts "FLAT TIMING FAIL: $design, mode $mode, corner $::env(CORNER), $::env(CLK_PERIOD_PS) ps, $message"
    exit 1
}

# ------------------------------------------------------------------ inputs
# Every file must be there. A missing netlist or SPEF stops the run, since
# timing without one would read as met.
set inputs [expr {$views eq "" ? {BANK_NETLIST BANK_SPEF_SS BANK_SPEF_FF} : {}}]
if {$design eq "fqr_top"} {
    lappend inputs TOP_NETLIST TOP_SPEF_SS TOP_SPEF_FF
}
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) does not exist"
    }
}
set sdc constraints/${design}_$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
if {![file readable $sdc]} {
    fail "no constraints $sdc"
}

# ------------------------------------------------------------------ libraries
# cells first, since the first library sets the units
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            if {![llength $found]} {
                fail "no $group $vt library for corner $corner"
            }
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    foreach macro $macros {
        read_liberty -corner $corner $nldm/$macro.lib
    }
    if {$views ne ""} {
        if {![file readable $views/fqr_bank_$corner.lib]} {
            fail "no timing view $views/fqr_bank_$corner.lib"
        }
        read_liberty -corner $corner $views/fqr_bank_$corner.lib
    }
}

# ------------------------------------------------------------------ netlists
if {$views eq ""} {
    read_verilog $::env(BANK_NETLIST)
}
if {$design eq "fqr_top"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design $design

foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "fqr_bank"} {
        fail "$partition is not a partition of the top"
    }
}

# ------------------------------------------------------------------ parasitics
# The kit has one set of extraction rules, so the slow and the fast corner may
# read the same files.
set level [dict get {fqr_top TOP fqr_bank BANK} $design]
foreach corner $corners {
    read_spef -corner $corner $::env(${level}_SPEF_$corner)
    if {$views ne ""} continue
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $::env(BANK_SPEF_$corner)
    }
}

# A tie cell, or a buffer behind one, drives a constant net, which carries no
# timing and which the estimator leaves out.
proc constant_driver {pin} {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match TIE* $master]} {
        return 1
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
        return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $drivers] == 1 && [constant_driver $drivers]}
}

# A driver whose net has no load, such as an unused carry output, has no
# parasitics in any file and is passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
    fail "the parasitic annotation report can't be read"
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin  [get_pins -quiet $name]
    set net  [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports $name]]}]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    if {![llength $pin] || ![constant_driver $pin]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial > 0} {
    puts [join [lrange $unannotated 0 19] \n]
    fail "[llength $unannotated] loaded drivers without parasitics, $partial in part"
}
puts "parasitics: $count drivers of constant nets or of no load are not annotated"

# ------------------------------------------------------------------ constraints
# The port budgets count from the mean clock arrival once the tree is built.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
# A line that names no object only warns, and its budget or exception would be lost
# unseen, so any message while reading fails the run.
with_output_to_variable messages {read_sdc $sdc}
if {[string trim $messages] ne ""} {
    puts $messages
    fail "[llength [split [string trim $messages] \n]] messages reading $sdc"
}
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$::env(CLOCKS) ne "ideal"} {
    fail "clocks must be propagated or ideal, not $::env(CLOCKS)"
}

# An input port that no cell reads is listed as an unconstrained endpoint too. The
# interface ignores some control port bits, so such ports are named and left out.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
set unread {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
        lappend unread $name
    } else {
        lappend endpoints $name
    }
}
if {[regexp {(\d+) unconstrained endpoint} $unconstrained -> count] && $count != [llength $endpoints] + [llength $unread]} {
    puts $unconstrained
    fail "$count unconstrained endpoints reported, [expr {[llength $endpoints] + [llength $unread]}] read from the list"
}
if {[llength $unread]} {
    puts "unread input ports, not timed: [join $unread {, }]"
}
if {[llength $endpoints]} {
    puts $unconstrained
    fail "[llength $endpoints] unconstrained endpoints: [join [lrange $endpoints 0 9] {, }]"
}

# ------------------------------------------------------------------ slack
proc endpoint_failures {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr count
        }
    }
    return $count
}

# worst endpoints over all path groups
proc worst_paths {side corner count} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count \
                      -endpoint_path_count 1] {
        lappend found [list [get_property $path slack] \
                           [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
    lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
        format "  %-5s %-3s %9.1f  %s -> %s" $side $corner {*}$entry
    }
}

set kind [expr {$views eq "" ? "flat" : "views"}]
set summary [open $reports/${kind}_timing_${mode}_${corners}_$period.txt w]
set title [dict get {fqr_top "flat timing of fqr_top with four fqr_bank" fqr_bank "timing of fqr_bank"} $design]
if {$views ne ""} {
    set title "timing of fqr_top on the partition's views in $views"
}
append title ", mode $mode, $::env(CLOCKS) clocks, [file tail $sdc] at $period ps"
puts $summary $title
puts $summary ""
set header [format "%-6s %10s %11s %6s %10s %11s %6s" corner "setup wns" "setup tns" ends \
                "hold wns" "hold tns" ends]
puts $summary $header
puts $header

set missed {}
foreach corner $corners {
    set row [list $corner]
    foreach side {max min} name {setup hold} {
        set wns [worst_slack -$side -corner $corner]
        set tns [total_negative_slack -$side -corner $corner]
        set failing [endpoint_failures $side $corner]
        lappend row $wns $tns $failing
        if {$wns < 0} {
            lappend missed [format "%s %s %.1f ps" $name $corner $wns]
        }
    }
    set line [format "%-6s %10.1f %11.1f %6d %10.1f %11.1f %6d" {*}$row]
    puts $summary $line
    puts $line
}

# ------------------------------------------------------------------ port groups
# label, direction and name patterns of each group
set port_groups(fqr_top) {
    {"hdr* in"     input  hdr*}
    {"hdr*_ready"  output hdr*_ready}
    {"res*"        output res*}
    {"cfg_* in"    input  cfg_*}
    {"cfg_* out"   output cfg_*}
    {"txp_in_*"    input  txp_in_*}
    {"txp_out_*"   output txp_out_*}
    {"scan"        any    {scan_in* scan_out*}}
    {"ctl_phase"   output ctl_phase}
    {"resets"      input  {rst_n ctl_rst_n}}
}
set port_groups(fqr_bank) {
    {"req_*"       input  req_*}
    {"rsp_*"       output rsp_*}
    {"bist_*"      any    bist_*}
    {"ready"       output ready}
    {"rst_n"       input  rst_n}
    {"scan"        any    {scan_in* scan_out*}}
}

# worst slack of the paths from the group's inputs and to its outputs, empty without a path
proc port_slack {patterns direction side corner} {
    set worst {}
    foreach way {input output} option {-from -to} {
        if {$direction ni [list $way any]} continue
        set group [get_ports -quiet $patterns -filter "direction == $way"]
        if {![llength $group]} continue
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner $option $group -sort_by_slack] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
            set worst [get_property $path slack]
        }
    }
    return $worst
}

puts $summary ""
set header [format "%-12s %6s %10s %10s" ports count "setup $corners" "hold $corners"]
puts $summary $header
puts $header
foreach entry $port_groups($design) {
    lassign $entry label direction patterns
    set ports [get_ports -quiet $patterns]
    if {$direction ne "any"} {
        set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    }
    if {![llength $ports]} {
        fail "no port of the group $label"
    }
    set row [list $label [llength $ports]]
    foreach side {max min} {
        set corner $corners
        set slack [port_slack $patterns $direction $side $corner]
        lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    }
    set line [format "%-12s %6d %10s %10s" {*}$row]
    puts $summary $line
    puts $line
}

# ------------------------------------------------------------------ port hold bars
# The pass-through inputs reach the first stage's registers through their port
# buffers alone, and those registers are clocked behind their gate, after the
# mean arrival from which the budgets count, so their hold is held to a bar of
# its own, 10 ps over the budget, at each corner and mode (record R15).
set hold_bars(fqr_top)  {{"txp_in_*" input txp_in_* 10.0}}
set hold_bars(fqr_bank) {}

foreach bar $hold_bars($design) {
    lassign $bar label direction patterns least
    set slack [port_slack $patterns $direction min $corners]
    if {$slack eq ""} {
        fail "no hold path from the group $label"
    }
    set line [format "hold bar %-10s %8.1f ps, least %.1f ps" $label $slack $least]
    puts $summary ""
    puts $summary $line
    puts $line
    if {$slack < $least} {
        lappend missed [format "hold of %s %.1f ps under the bar of %.1f ps" $label $slack $least]
    }
}

# ------------------------------------------------------------------ pass-through hold
# Each pass-through input's hold slack, and the register from which the port
# budgets count, to compare this timing with the top's on its views.
set table [open $reports/port_hold_${mode}_${kind}_${corners}_$period.tsv w]
puts $table "# hold slack in ps of each txp_in_ path, mode $mode, $kind, written by scripts/flat_timing.tcl"
# A written SDC names its reference pins itself, without the sign-off procedures.
if {$::env(CLOCKS) eq "propagated" && [info commands at_mean_arrival] ne ""} {
    set reference [dict get [at_mean_arrival clk] -reference_pin]
    set means [lmap corner $corners {format "%s %.1f" $corner [mean_clock_arrival clk $corner]}]
    puts $table "# clk budgets count from [get_full_name $reference], registers' mean clock arrival [join $means {, }] ps"
}
puts $table "port\t$corners\tcells"
if {$design eq "fqr_top"} {
    foreach port [get_ports txp_in_* -filter "direction == input"] {
        set path [lindex [find_timing_paths -path_delay min -scenes $corners -from $port] 0]
        if {$path eq ""} {
            puts $table "[get_full_name $port]\t-\t-"
            continue
        }
        set cells 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr cells
            }
        }
        puts $table [format "%s\t%.1f\t%d" [get_full_name $port] [get_property $path slack] $cells]
    }
}
close $table

# ------------------------------------------------------------------ first stage clock
# The pass-through's first stage against the mean from which its budgets count: the
# least and most clock arrival of its registers and of its gates' clock pins, midway
# between early and late, and the setup slack of the gates' enable.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        fail "no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc arrival_range {pins corner} {
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    format "%.1f to %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

if {$design eq "fqr_top" && $::env(CLOCKS) eq "propagated"} {
    set stage_pins [get_pins u_passthrough.stage_one_data*/CLK]
    set gate_pins  [get_pins u_passthrough.*u_gate_one.u_cell/CLK]
    if {[llength $stage_pins] != 576 || ![llength $gate_pins]} {
        fail "[llength $stage_pins] first stage registers and [llength $gate_pins] gates found"
    }
    # A written SDC names its reference pins itself, without the sign-off procedures.
    set mean "the written constraints' reference"
    if {[info commands at_mean_arrival] ne ""} {
        set reference [dict get [at_mean_arrival clk] -reference_pin]
        set mean [format "mean %.1f, reference %.1f (%s)" [mean_clock_arrival clk $corners] \
                      [clock_arrival $reference $corners] [get_full_name $reference]]
    }
    set enable [lindex [find_timing_paths -path_delay max -scenes $corners -from [get_ports txp_in_valid] \
                            -to [get_cells u_passthrough.*u_gate_one.u_cell] -sort_by_slack] 0]
    if {$enable ne ""} {
        set enable [format "%.1f ps" [get_property $enable slack]]
    } elseif {$mode eq "shift"} {
        set enable "none, the scan enable holds the gates open"
    } else {
        fail "no setup path from txp_in_valid into the first stage's gates"
    }
    set lines [list \
        [format "first stage %s: registers %s, %s" $corners [arrival_range $stage_pins $corners] $mean] \
        [format "first stage %s: %d gates' clock pins %s, enable setup %s" $corners \
             [llength $gate_pins] [arrival_range $gate_pins $corners] $enable]]
    puts $summary ""
    foreach line $lines {
        puts $summary $line
        puts $line
    }
}

puts $summary ""
puts "worst paths"
puts $summary "worst paths"
foreach corner $corners {
    foreach side {max min} {
        foreach line [worst_paths $side $corner 5] {
            puts $summary $line
            puts $line
        }
    }
}
close $summary

foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout capacitance slew} \
        -digits 1 > $reports/flat_paths_${mode}_${corner}_${period}_setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {fanout capacitance slew} \
        -digits 1 > $reports/flat_paths_${mode}_${corner}_${period}_hold.txt
}

# ------------------------------------------------------------------ verdict
if {[llength $missed]} {
    fail "slack missed: [join $missed {, }]"
}
puts "FLAT TIMING PASS: $design, mode $mode, corner $corners, $period ps, setup and hold met"
