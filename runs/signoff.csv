name,figure,value
efpga_tile,bench_le_evals_per_cycle,1024
efpga_tile,bench_peak_from_ns,94628
efpga_tile,bench_peak_to_ns,94745
efpga_tile,cell_area_um2,4329.75
efpga_tile,core_area_um2,8230.12
efpga_tile,die_area_um2,9032.6
efpga_tile,excepted_endpoints,1536
efpga_tile,exceptions,29
efpga_tile,hold_slack_ns,0.003658
efpga_tile,max_delays_ns,5
efpga_tile,period_ns,1.176
efpga_tile,power_mw,8.98727
efpga_tile,setup_slack_ns,0.031208
efpga_tile,synth_cells,24815
efpga_tile,timed_endpoints,48759
efpga_tile,wire_length_um,105788
efpga_top,bench_bist_cycles,1633
efpga_top,bench_cross_tile_cycles,4
efpga_top,bench_le_evals_per_cycle,1024
efpga_top,bench_peak_from_ns,94628
efpga_top,bench_peak_to_ns,94745
efpga_top,bench_tile_hop_cycles,1
efpga_top,cell_area_um2,4556.92
efpga_top,core_area_um2,104262
efpga_top,die_area_um2,110085
efpga_top,excepted_endpoints,20658
efpga_top,exceptions,96
efpga_top,hold_slack_ns,0.022783
efpga_top,max_delays_ns,6.176
efpga_top,period_ns,1.176
efpga_top,power_mw,148.109
efpga_top,setup_slack_ns,0
efpga_top,synth_cells,16680
efpga_top,timed_endpoints,46035
efpga_top,wire_length_um,405819
