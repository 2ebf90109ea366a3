# ------------------------------------------------------------------------------
# scan_replace.tcl : swap flops for the kit's scan flops
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $results/grid.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------ synchronizers
# The kit's scan flop has no asynchronous reset, so reset synchronizers stay out of
# the chains. A synchronizer is the wrapper around an asynchronous flop, and all its
# flops stay plain.
set synchronizers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match DFFASRHQN* [$master getName]]} continue
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
    if {$wrapper ni $synchronizers} {
        lappend synchronizers $wrapper
    }
}

# ------------------------------------------------------------------ swap
# odb can't swap masters with other pins, so each scan flop is a new instance that
# takes over the connections and then the name of the flop it replaces.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind [[$inst getMaster] getName]
    if {![dict exists $scan_twins $kind]} continue
    set synchronized 0
    foreach wrapper $synchronizers {
        if {[string first $wrapper $name] == 0} {
            set synchronized 1
        }
    }
    if {$synchronized} continue

    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]] ${name}_scan]
    foreach pin {CLK D QN} {
        set term [$inst findITerm $pin]
        set net  [$term getNet]
        if {$net ne "NULL"} {
            $term disconnect
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops: $swapped, synchronizers kept plain: [llength $synchronizers]"

global_connect

save_stage scan
