set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# The slow corner unless a view of another corner is being written
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corner_view [dict get {SS slow TT typical FF fast} $corner]

# STANDARD CELLS
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# MACROS
# The SRAM has a typical view alone, which every corner uses.
if {$::env(DESIGN_NAME) eq "efpga_top"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $::env(TILE_DIR)/efpga_tile_${corner_view}.lib
}

# WIRES
source $platform/setRC.tcl

# Scan flops and clock gates enter only where the scan swap and the RTL put
# them, so the resizer may not bring in others.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
