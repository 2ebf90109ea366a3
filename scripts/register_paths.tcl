# ------------------------------------------------------------------------------
# register_paths.tcl : worst paths into and out of named top registers
# ------------------------------------------------------------------------------

set corner   $::env(CORNER)
set views    $::env(VIEWS)
set patterns $::env(REGISTERS)
set nldm     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------ design
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $views/fqr_bank_$corner.lib
read_verilog $::env(TOP_NETLIST)
link_design fqr_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/fqr_top_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ paths
puts "worst paths of named registers, mode func, corner $corner, on the partition views"
puts [format "%-44s %-5s %9s %9s  %s" register side setup hold "worst setup start or end"]
foreach pattern $patterns {
    set found [lmap register [get_cells -quiet $pattern] {list [get_full_name $register] $register}]
    foreach entry [lsort -index 0 $found] {
        lassign $entry cell register
        set inputs [get_pins -of_objects $register -filter "direction == input && !is_register_clock"]
        set outputs [get_pins -of_objects $register -filter "direction == output"]
        foreach side {into out} pins [list $inputs $outputs] option {-to -from} {
            set row {}
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_delay $delay $option $pins -sort_by_slack] 0]
                lappend row [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
                if {$delay eq "max"} {
                    set other [expr {$path eq "" ? "-" : [get_full_name [get_property $path [expr {$side eq "into" ? "startpoint" : "endpoint"}]]]}]
                }
            }
            puts [format "%-44s %-5s %9s %9s  %s" $cell $side {*}$row $other]
        }
    }
}
