lassign $argv level build_dir
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
# RVT comes first, since the first library sets the units.
foreach vt {RVT LVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Tiny cells crowd the pin tracks, and DFFHQx4 has no scan twin, so plain
# flops come out as DFFHQN, which the scan swap turns into SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# MACROS
if {$level eq "efpga_top"} {
    read_liberty $build_dir/../efpga_tile/efpga_tile_slow.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
}

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "efpga_top"} {
    read_rtl -top $level -blackbox efpga_tile {*}$rtl_files
} else {
    read_rtl -top $level {*}$rtl_files
}

read_sdc -read_dir /opt/signoff constraints/$level/flow.sdc

# SYNTHESIS
synthesize -stages $build_dir/1_synth.stages

report_results
report_cell_usage > $build_dir/1_synth.cells.txt
report_design_area >> $build_dir/1_synth.cells.txt
report_checks -path_count 5 > $build_dir/1_synth.timing.txt
write_netlist $build_dir/1_synth.v
