name,figure,value
smc_tile,cell_area_um2,4825.46
smc_tile,core_area_um2,6347.81
smc_tile,die_area_um2,6607.45
smc_tile,excepted_endpoints,32
smc_tile,exceptions,9
smc_tile,hold_slack_ns,0.011636
smc_tile,period_ns,0.952
smc_tile,power_mw,7.92042
smc_tile,setup_slack_ns,0.035962
smc_tile,synth_cells,19943
smc_tile,timed_endpoints,52616
smc_tile,wire_length_um,156909
