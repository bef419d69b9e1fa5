set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN_NAME)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}

# MACROS
# The top reads each macro as its abstract, and the tile enters the flat
# checks later as its own netlist.
if {$design eq "efpga_top"} {
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $::env(TILE_LEF)
}

read_def $::env(DEF)

# Taps, fill and decap have no function and no simulation model.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist $design: $::env(DEF) -> $::env(NETLIST)"
