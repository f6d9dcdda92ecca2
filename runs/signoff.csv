name,figure,value
xpic_polarization,bench_cycles_per_symbol,4
xpic_polarization,bench_partner_loop_cycles,4
xpic_polarization,cell_area_um2,693758
xpic_polarization,core_area_um2,1.36007e+06
xpic_polarization,die_area_um2,1.38001e+06
xpic_polarization,excepted_endpoints,87
xpic_polarization,exceptions,15
xpic_polarization,hold_slack_ns,0.070422
xpic_polarization,max_delays_ns,7.142
xpic_polarization,period_ns,7.142
xpic_polarization,power_mw,57.7872
xpic_polarization,setup_slack_ns,-0.696473
xpic_polarization,synth_cells,47475
xpic_polarization,timed_endpoints,19870
xpic_polarization,wire_length_um,2.79681e+06
