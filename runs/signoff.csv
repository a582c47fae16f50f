name,figure,value
ruidoso,bench_cycles_per_bit,57
ruidoso,cell_area_um2,1.92312e+06
ruidoso,core_area_um2,6.08884e+06
ruidoso,die_area_um2,9.89102e+06
ruidoso,excepted_endpoints,42120
ruidoso,exceptions,20
ruidoso,hold_slack_ns,0.094129
ruidoso,max_delays_ns,8.566
ruidoso,multicycles,-1
ruidoso,period_ns,8.566
ruidoso,power_mw,39.9201
ruidoso,setup_slack_ns,0.20077
ruidoso,synth_cells,65155
ruidoso,timed_endpoints,145843
ruidoso,wire_length_um,1.00307e+07
ruidoso_eco1,bench_cycles_per_bit,57
ruidoso_eco1,cell_area_um2,1.93395e+06
ruidoso_eco1,core_area_um2,6.08884e+06
ruidoso_eco1,die_area_um2,9.89102e+06
ruidoso_eco1,excepted_endpoints,42250
ruidoso_eco1,exceptions,20
ruidoso_eco1,hold_slack_ns,0.09799
ruidoso_eco1,max_delays_ns,8.566
ruidoso_eco1,multicycles,-1
ruidoso_eco1,period_ns,8.566
ruidoso_eco1,power_mw,86.5818
ruidoso_eco1,setup_slack_ns,0.259293
ruidoso_eco1,synth_cells,76961
ruidoso_eco1,timed_endpoints,141515
ruidoso_eco1,wire_length_um,1.07446e+07
