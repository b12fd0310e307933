name,figure,value
frc,bench_transmit_cycles,12365
frc,cell_area_um2,2.17408e+06
frc,core_area_um2,5.25537e+06
frc,die_area_um2,5.35823e+06
frc,excepted_endpoints,392
frc,exceptions,18
frc,hold_slack_ns,0.052214
frc,max_delays_ns,60.667
frc,period_ns,8
frc,power_mw,221.433
frc,setup_slack_ns,0.099685
frc,synth_cells,125160
frc,timed_endpoints,99737
frc,wire_length_um,6.61893e+06
