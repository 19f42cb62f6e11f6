name,figure,value
esker_trf,bench_cycles_per_track,2
esker_trf,bench_latency_cycles,207
esker_trf,cell_area_um2,2666.71
esker_trf,core_area_um2,184603
esker_trf,die_area_um2,193956
esker_trf,excepted_endpoints,18
esker_trf,exceptions,10
esker_trf,hold_slack_ns,0.005871
esker_trf,max_delays_ns,0.8888
esker_trf,multicycles,3
esker_trf,period_ns,0.8888
esker_trf,power_mw,258.529
esker_trf,setup_slack_ns,0.065059
esker_trf,synth_cells,9052
esker_trf,timed_endpoints,22090
esker_trf,wire_length_um,753085
refit_tile,bench_cycles_per_track,2
refit_tile,bench_latency_cycles,207
refit_tile,cell_area_um2,9364.46
refit_tile,core_area_um2,16284.4
refit_tile,die_area_um2,16841
refit_tile,excepted_endpoints,0
refit_tile,exceptions,2
refit_tile,hold_slack_ns,0.00708
refit_tile,period_ns,0.8888
refit_tile,power_mw,21.0971
refit_tile,setup_slack_ns,0.020353
refit_tile,synth_cells,52790
refit_tile,timed_endpoints,47522
refit_tile,wire_length_um,407986
