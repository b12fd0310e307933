name,figure,value
frc,bench_transmit_cycles,12365
frc,cell_area_um2,2.11003e+06
frc,core_area_um2,5.25537e+06
frc,die_area_um2,5.35823e+06
frc,excepted_endpoints,678
frc,exceptions,18
frc,hold_slack_ns,0.085915
frc,max_delays_ns,60.667
frc,period_ns,8
frc,power_mw,186.788
frc,setup_slack_ns,0.137041
frc,synth_cells,115008
frc,timed_endpoints,101187
frc,wire_length_um,6.66383e+06
