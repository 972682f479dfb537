name,figure,value
mousebird_pca,bench_samples_per_kcycle,1000
mousebird_pca,cell_area_um2,467279
mousebird_pca,core_area_um2,5.73058e+06
mousebird_pca,die_area_um2,5.83359e+06
mousebird_pca,excepted_endpoints,4662
mousebird_pca,exceptions,27
mousebird_pca,hold_slack_ns,0.131913
mousebird_pca,max_delays_ns,67.778
mousebird_pca,period_ns,11.111
mousebird_pca,power_mw,128.361
mousebird_pca,setup_slack_ns,1.07049
mousebird_pca,synth_cells,34062
mousebird_pca,timed_endpoints,46310
mousebird_pca,wire_length_um,2.41632e+06
mousebird_pca_100,bench_samples_per_kcycle,1000
mousebird_pca_100,cell_area_um2,473151
mousebird_pca_100,core_area_um2,5.73058e+06
mousebird_pca_100,die_area_um2,5.83359e+06
mousebird_pca_100,excepted_endpoints,4720
mousebird_pca_100,exceptions,27
mousebird_pca_100,hold_slack_ns,0.183783
mousebird_pca_100,max_delays_ns,66.667
mousebird_pca_100,period_ns,10
mousebird_pca_100,power_mw,106.099
mousebird_pca_100,setup_slack_ns,0.542348
mousebird_pca_100,synth_cells,35244
mousebird_pca_100,timed_endpoints,47868
mousebird_pca_100,wire_length_um,2.21263e+06
mousebird_pca_compact,bench_samples_per_kcycle,1000
mousebird_pca_compact,cell_area_um2,472144
mousebird_pca_compact,core_area_um2,4.11343e+06
mousebird_pca_compact,die_area_um2,4.19911e+06
mousebird_pca_compact,excepted_endpoints,4718
mousebird_pca_compact,exceptions,27
mousebird_pca_compact,hold_slack_ns,0.131896
mousebird_pca_compact,max_delays_ns,67.778
mousebird_pca_compact,period_ns,11.111
mousebird_pca_compact,power_mw,98.7292
mousebird_pca_compact,setup_slack_ns,0.538924
mousebird_pca_compact,synth_cells,33932
mousebird_pca_compact,timed_endpoints,47999
mousebird_pca_compact,wire_length_um,2.18973e+06
mousebird_pca_duty,bench_samples_per_kcycle,1000
mousebird_pca_duty,cell_area_um2,473941
mousebird_pca_duty,core_area_um2,5.73058e+06
mousebird_pca_duty,die_area_um2,5.83359e+06
mousebird_pca_duty,excepted_endpoints,4686
mousebird_pca_duty,exceptions,27
mousebird_pca_duty,hold_slack_ns,0.132234
mousebird_pca_duty,max_delays_ns,67.778
mousebird_pca_duty,period_ns,11.111
mousebird_pca_duty,power_mw,129.967
mousebird_pca_duty,setup_slack_ns,1.28654
mousebird_pca_duty,synth_cells,33725
mousebird_pca_duty,timed_endpoints,47843
mousebird_pca_duty,wire_length_um,2.35908e+06
mousebird_pca_gated,bench_samples_per_kcycle,1000
mousebird_pca_gated,cell_area_um2,474528
mousebird_pca_gated,core_area_um2,5.73058e+06
mousebird_pca_gated,die_area_um2,5.83359e+06
mousebird_pca_gated,excepted_endpoints,4720
mousebird_pca_gated,exceptions,27
mousebird_pca_gated,hold_slack_ns,0.131562
mousebird_pca_gated,max_delays_ns,67.778
mousebird_pca_gated,period_ns,11.111
mousebird_pca_gated,power_mw,98.6004
mousebird_pca_gated,setup_slack_ns,1.27197
mousebird_pca_gated,synth_cells,33932
mousebird_pca_gated,timed_endpoints,47892
mousebird_pca_gated,wire_length_um,2.37189e+06
