name,figure,value
ratsnake_xpic,bench_cycles_per_symbol,4
ratsnake_xpic,bench_partner_loop_cycles,4
ratsnake_xpic,cell_area_um2,363403
ratsnake_xpic,core_area_um2,6.44057e+06
ratsnake_xpic,die_area_um2,6.47957e+06
ratsnake_xpic,excepted_endpoints,178
ratsnake_xpic,exceptions,10
ratsnake_xpic,hold_slack_ns,0.098189
ratsnake_xpic,max_delays_ns,7.142
ratsnake_xpic,period_ns,7.142
ratsnake_xpic,power_mw,220.202
ratsnake_xpic,setup_slack_ns,0.078118
ratsnake_xpic,synth_cells,17879
ratsnake_xpic,timed_endpoints,12845
ratsnake_xpic,wire_length_um,1.87202e+06
xpic_polarization,bench_cycles_per_symbol,4
xpic_polarization,bench_partner_loop_cycles,4
xpic_polarization,cell_area_um2,685656
xpic_polarization,core_area_um2,1.36007e+06
xpic_polarization,die_area_um2,1.38001e+06
xpic_polarization,excepted_endpoints,87
xpic_polarization,exceptions,15
xpic_polarization,hold_slack_ns,0.038613
xpic_polarization,max_delays_ns,7.142
xpic_polarization,period_ns,7.142
xpic_polarization,power_mw,50.1645
xpic_polarization,setup_slack_ns,0.114651
xpic_polarization,synth_cells,47969
xpic_polarization,timed_endpoints,20182
xpic_polarization,wire_length_um,2.76053e+06
