name,figure,value
seb,bench_hits_lost,0
seb,bench_sustained_mhits,12.8
seb,cell_area_um2,877324
seb,core_area_um2,2.3785e+06
seb,die_area_um2,5.14382e+06
seb,excepted_endpoints,1685
seb,exceptions,18
seb,hold_slack_ns,0.053611
seb,max_delays_ns,7.5
seb,multicycles,1
seb,period_ns,7.5
seb,power_mw,116.93
seb,setup_slack_ns,0.210469
seb,synth_cells,35520
seb,timed_endpoints,48600
seb,wire_length_um,3.74657e+06
seb_eco,bench_hits_lost,0
seb_eco,bench_sustained_mhits,12.8
seb_eco,cell_area_um2,883899
seb_eco,core_area_um2,2.3785e+06
seb_eco,die_area_um2,5.14382e+06
seb_eco,excepted_endpoints,1685
seb_eco,exceptions,18
seb_eco,hold_slack_ns,0.048749
seb_eco,max_delays_ns,7.5
seb_eco,multicycles,1
seb_eco,period_ns,7.5
seb_eco,power_mw,117.446
seb_eco,setup_slack_ns,0.000353
seb_eco,synth_cells,36526
seb_eco,timed_endpoints,48792
seb_eco,wire_length_um,3.82988e+06
