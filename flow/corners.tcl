set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Setup is repaired at the slow corner and hold at both, as sign-off times
# them, each corner with its own libraries.
define_corners slow fast

foreach {corner suffix} {slow SS fast FF} {
    set corner_libraries($corner) {}
    foreach vt {RVT LVT} {
        lappend corner_libraries($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }

    # The SRAM has a typical view alone, which both corners use.
    if {$::env(DESIGN_NAME) eq "efpga_top"} {
        lappend corner_libraries($corner) \
            $lib_dir/fakeregfile_128x64.lib \
            $::env(TILE_DIR)/efpga_tile_$corner.lib
    }

    foreach library $corner_libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# WIRES
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
