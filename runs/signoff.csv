name,figure,value
bpm_top,bench_bunch_cycles,12.5
bpm_top,cell_area_um2,2.59418e+06
bpm_top,core_area_um2,5.04389e+06
bpm_top,die_area_um2,8.47974e+06
bpm_top,excepted_endpoints,368
bpm_top,exceptions,10
bpm_top,hold_slack_ns,0.041027
bpm_top,max_delays_ns,6.4
bpm_top,period_ns,6.4
bpm_top,power_mw,184.881
bpm_top,setup_slack_ns,0.221075
bpm_top,synth_cells,135604
bpm_top,timed_endpoints,85050
bpm_top,wire_length_um,8.56651e+06
bpm_top_eco1,bench_bunch_cycles,12.5
bpm_top_eco1,cell_area_um2,2.69778e+06
bpm_top_eco1,core_area_um2,5.1969e+06
bpm_top_eco1,die_area_um2,9.03604e+06
bpm_top_eco1,excepted_endpoints,378
bpm_top_eco1,exceptions,10
bpm_top_eco1,hold_slack_ns,0.029816
bpm_top_eco1,max_delays_ns,6.4
bpm_top_eco1,period_ns,6.4
bpm_top_eco1,power_mw,258.235
bpm_top_eco1,setup_slack_ns,0.342886
bpm_top_eco1,synth_cells,155860
bpm_top_eco1,timed_endpoints,83218
bpm_top_eco1,wire_length_um,8.62083e+06
bpm_top_eco2,bench_bunch_cycles,12.5
bpm_top_eco2,cell_area_um2,2.69805e+06
bpm_top_eco2,core_area_um2,5.1969e+06
bpm_top_eco2,die_area_um2,9.03604e+06
bpm_top_eco2,excepted_endpoints,378
bpm_top_eco2,exceptions,10
bpm_top_eco2,hold_slack_ns,0.029871
bpm_top_eco2,max_delays_ns,6.4
bpm_top_eco2,period_ns,6.4
bpm_top_eco2,power_mw,258.25
bpm_top_eco2,setup_slack_ns,0.342886
bpm_top_eco2,synth_cells,155872
bpm_top_eco2,timed_endpoints,83228
bpm_top_eco2,wire_length_um,8.62197e+06
