# ------------------------------------------------------------------------------
# scan_replace.tcl : swap flops for the kit's scan flops
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $results/grid.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------ swap
# Every flop with a scan twin is swapped. The kit's scan flop has no asynchronous
# clear, so only the flops that have one, the first two of each reset synchronizer,
# stay plain; the retiming flops behind them are swapped like any other. odb can't
# swap masters with other pins, so each scan flop is a new instance that takes over
# the connections and then the name of the flop it replaces.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind [[$inst getMaster] getName]
    if {![dict exists $scan_twins $kind]} {
        if {[regexp {^(DFF|DHL|DLL)} $kind]} {
            lappend plain "$name ($kind)"
        }
        continue
    }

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
puts "scan flops: $swapped, flops kept plain: [llength $plain]"
foreach cell $plain {
    puts "  plain: $cell"
}

global_connect

save_stage scan
