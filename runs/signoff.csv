name,figure,value
bps_tile,bench_cycles,4057
bps_tile,bench_latency_cycles,49
bps_tile,bench_load_end_ns,3555
bps_tile,bench_load_start_ns,1290
bps_tile,bench_symbols_per_kcycle,1000
bps_tile,cell_area_um2,2604.51
bps_tile,core_area_um2,3763.04
bps_tile,die_area_um2,4032.71
bps_tile,excepted_endpoints,0
bps_tile,exceptions,4
bps_tile,hold_slack_ns,0.00907
bps_tile,period_ns,0.888
bps_tile,power_mw,9.09999
bps_tile,setup_slack_ns,0.013826
bps_tile,synth_cells,14599
bps_tile,timed_endpoints,10348
bps_tile,wire_length_um,69225.1
samos_bps,bench_cycles,4057
samos_bps,bench_latency_cycles,49
samos_bps,bench_load_end_ns,3555
samos_bps,bench_load_start_ns,1290
samos_bps,bench_symbols_per_kcycle,1000
samos_bps,cell_area_um2,8736.72
samos_bps,core_area_um2,94896.6
samos_bps,die_area_um2,97579
samos_bps,excepted_endpoints,409
samos_bps,exceptions,18
samos_bps,hold_slack_ns,0.008153
samos_bps,max_delays_ns,0.888
samos_bps,period_ns,0.888
samos_bps,power_mw,173.931
samos_bps,setup_slack_ns,0.008885
samos_bps,synth_cells,47065
samos_bps,timed_endpoints,33357
samos_bps,wire_length_um,403195
