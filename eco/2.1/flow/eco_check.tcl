# ------------------------------------------------------------------------------
# eco_check.tcl : spliced layout read back, antennas and router rules
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_physical
read_def $results/spliced.def
set block [ord::get_db_block]

# ------------------------------------------------------------------ dont_touch
set input [open $results/eco_dont_touch.tsv]
foreach line [lrange [split [string trimright [read $input] \n] \n] 2 end] {
    lassign [split $line \t] kind name
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
        error "eco: dont_touch $kind $name is not in the spliced layout"
    }
    $object setDoNotTouch 1
}
close $input

# ------------------------------------------------------------------ checks
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
puts "antenna violations: $antennas"

drt::check_drc -output_file $results/eco_drc.rpt
lassign [router_markers $results/eco_drc.rpt] markers nets
puts "router violations: $markers"
if {$markers > 0} {
    puts "router violations on [join $nets { }]"
}

if {$antennas > 0 || $markers > 0} {
    error "eco: $antennas antenna and $markers router violations in the spliced layout"
}

write_db $results/routed.odb
