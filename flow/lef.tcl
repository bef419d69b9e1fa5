set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# MACROS
if {$::env(DESIGN_NAME) eq "efpga_top"} {
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $::env(TILE_DIR)/efpga_tile.lef
}
