# ------------------------------------------------------------------------------
# synthesize.tcl : gatesyn script, scan-ready netlist at the slow corner
# ------------------------------------------------------------------------------

set design   $::env(DESIGN)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ libraries
# RVT comes first and gives the units, the flops and the clock gates. LVT and SLVT
# logic is there for paths that RVT can't close, and costs leakage by its price.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}
foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------ cells
# DFFHQx4 has no scan twin, and scan flops come in by a later swap of DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------ design
set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $design -language 1364-2005 {*}$boxes {*}$::env(RTL)

# Registers keep their names and values, so that sign-off and eqcheck pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# An always-enabled gate would otherwise be swept.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

# The metal revision's tie pairs are instantiated in the RTL. Half of them drive
# nothing, and a bit would otherwise be folded into the read multiplexer.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# ------------------------------------------------------------------ build
file mkdir $results/stages
synthesize -stages $results/stages

# ------------------------------------------------------------------ results
report_results                     > $results/synth_results.txt
report_cell_usage                  > $results/synth_cells.txt
report_checks -path_count 20       > $results/synth_paths.txt
report_estimate                    > $results/synth_estimate.txt
write_register_record              $results/synth_registers.tsv
write_netlist                      $results/synth.v
