name,figure,value
ymir_ec,bench_lane_msps,400.04
ymir_ec,bench_rx_latency_cycles,4
ymir_ec,cell_area_um2,785.527
ymir_ec,core_area_um2,163305
ymir_ec,die_area_um2,163560
ymir_ec,excepted_endpoints,714
ymir_ec,exceptions,14
ymir_ec,hold_slack_ns,0.008945
ymir_ec,max_delays_ns,1.111
ymir_ec,period_ns,1.111
ymir_ec,power_mw,285.426
ymir_ec,setup_slack_ns,0.11617
ymir_ec,synth_cells,1443
ymir_ec,timed_endpoints,3872
ymir_ec,wire_length_um,182698
ymir_ec_eco,bench_lane_msps,400.04
ymir_ec_eco,bench_rx_latency_cycles,4
ymir_ec_eco,cell_area_um2,785.585
ymir_ec_eco,core_area_um2,163305
ymir_ec_eco,die_area_um2,163560
ymir_ec_eco,eco_changed_pct,0.0279759
ymir_ec_eco,excepted_endpoints,714
ymir_ec_eco,exceptions,14
ymir_ec_eco,hold_slack_ns,0.005148
ymir_ec_eco,max_delays_ns,1.111
ymir_ec_eco,period_ns,1.111
ymir_ec_eco,power_mw,285.428
ymir_ec_eco,setup_slack_ns,0.120945
ymir_ec_eco,synth_cells,1443
ymir_ec_eco,timed_endpoints,3872
ymir_ec_eco,wire_length_um,182933
ymir_ec_eco_power,bench_lane_msps,400.04
ymir_ec_eco_power,bench_rx_latency_cycles,4
ymir_ec_eco_power,cell_area_um2,785.585
ymir_ec_eco_power,core_area_um2,163305
ymir_ec_eco_power,die_area_um2,163560
ymir_ec_eco_power,eco_changed_pct,0.0279759
ymir_ec_eco_power,excepted_endpoints,714
ymir_ec_eco_power,exceptions,14
ymir_ec_eco_power,hold_slack_ns,0.005148
ymir_ec_eco_power,max_delays_ns,1.111
ymir_ec_eco_power,period_ns,1.111
ymir_ec_eco_power,power_mw,265.686
ymir_ec_eco_power,setup_slack_ns,0.022768
ymir_ec_eco_power,synth_cells,1443
ymir_ec_eco_power,timed_endpoints,3872
ymir_ec_eco_power,wire_length_um,182933
ymir_ec_eco_search,bench_lane_msps,400.04
ymir_ec_eco_search,bench_rx_latency_cycles,4
ymir_ec_eco_search,cell_area_um2,785.585
ymir_ec_eco_search,core_area_um2,163305
ymir_ec_eco_search,die_area_um2,163560
ymir_ec_eco_search,excepted_endpoints,714
ymir_ec_eco_search,exceptions,14
ymir_ec_eco_search,hold_slack_ns,0.005148
ymir_ec_eco_search,max_delays_ns,1.111
ymir_ec_eco_search,period_ns,1.111
ymir_ec_eco_search,power_mw,296.74
ymir_ec_eco_search,search_top_changed_cells,0
ymir_ec_eco_search,setup_slack_ns,0.120956
ymir_ec_eco_search,synth_cells,1443
ymir_ec_eco_search,timed_endpoints,3872
ymir_ec_eco_search,wire_length_um,182933
ymir_ec_power,bench_lane_msps,400.04
ymir_ec_power,bench_rx_latency_cycles,4
ymir_ec_power,cell_area_um2,785.527
ymir_ec_power,core_area_um2,163305
ymir_ec_power,die_area_um2,163560
ymir_ec_power,excepted_endpoints,714
ymir_ec_power,exceptions,14
ymir_ec_power,hold_slack_ns,0.008945
ymir_ec_power,max_delays_ns,1.111
ymir_ec_power,period_ns,1.111
ymir_ec_power,power_mw,265.685
ymir_ec_power,power_top_changed_cells,0
ymir_ec_power,setup_slack_ns,0.022973
ymir_ec_power,synth_cells,1443
ymir_ec_power,timed_endpoints,3872
ymir_ec_power,wire_length_um,182698
ymir_ec_search,bench_lane_msps,400.04
ymir_ec_search,bench_rx_latency_cycles,4
ymir_ec_search,cell_area_um2,785.527
ymir_ec_search,core_area_um2,163305
ymir_ec_search,die_area_um2,163560
ymir_ec_search,excepted_endpoints,714
ymir_ec_search,exceptions,14
ymir_ec_search,hold_slack_ns,0.008945
ymir_ec_search,max_delays_ns,1.111
ymir_ec_search,period_ns,1.111
ymir_ec_search,power_mw,296.737
ymir_ec_search,search_top_changed_cells,0
ymir_ec_search,setup_slack_ns,0.121099
ymir_ec_search,synth_cells,1443
ymir_ec_search,timed_endpoints,3872
ymir_ec_search,wire_length_um,182698
ymir_lane,bench_lane_msps,400.04
ymir_lane,bench_rx_latency_cycles,4
ymir_lane,cell_area_um2,5268.12
ymir_lane,core_area_um2,10800
ymir_lane,die_area_um2,11253.6
ymir_lane,excepted_endpoints,0
ymir_lane,exceptions,4
ymir_lane,hold_slack_ns,0.005083
ymir_lane,period_ns,1.111
ymir_lane,power_mw,35.4402
ymir_lane,setup_slack_ns,0.040365
ymir_lane,synth_cells,28933
ymir_lane,timed_endpoints,24000
ymir_lane,wire_length_um,205442
ymir_lane_eco,bench_lane_msps,400.04
ymir_lane_eco,bench_rx_latency_cycles,4
ymir_lane_eco,cell_area_um2,5269.11
ymir_lane_eco,core_area_um2,10800
ymir_lane_eco,die_area_um2,11253.6
ymir_lane_eco,eco_changed_pct,0.0453696
ymir_lane_eco,excepted_endpoints,0
ymir_lane_eco,exceptions,4
ymir_lane_eco,hold_slack_ns,0.005032
ymir_lane_eco,period_ns,1.111
ymir_lane_eco,power_mw,35.4407
ymir_lane_eco,setup_slack_ns,0.040361
ymir_lane_eco,synth_cells,28933
ymir_lane_eco,timed_endpoints,24000
ymir_lane_eco,wire_length_um,205449
ymir_lane_eco_power,bench_lane_msps,400.04
ymir_lane_eco_power,bench_rx_latency_cycles,4
ymir_lane_eco_power,cell_area_um2,5304.19
ymir_lane_eco_power,core_area_um2,10800
ymir_lane_eco_power,die_area_um2,11253.6
ymir_lane_eco_power,eco_changed_pct,0.0590778
ymir_lane_eco_power,excepted_endpoints,0
ymir_lane_eco_power,exceptions,4
ymir_lane_eco_power,hold_slack_ns,0.005077
ymir_lane_eco_power,period_ns,1.111
ymir_lane_eco_power,power_mw,32.9484
ymir_lane_eco_power,setup_slack_ns,0.030291
ymir_lane_eco_power,synth_cells,28506
ymir_lane_eco_power,timed_endpoints,24080
ymir_lane_eco_power,wire_length_um,200292
ymir_lane_eco_search,bench_lane_msps,400.04
ymir_lane_eco_search,bench_rx_latency_cycles,4
ymir_lane_eco_search,cell_area_um2,5269.98
ymir_lane_eco_search,core_area_um2,10800
ymir_lane_eco_search,die_area_um2,11253.6
ymir_lane_eco_search,excepted_endpoints,0
ymir_lane_eco_search,exceptions,4
ymir_lane_eco_search,hold_slack_ns,0.005032
ymir_lane_eco_search,period_ns,1.111
ymir_lane_eco_search,power_mw,36.8302
ymir_lane_eco_search,search_changed_pct,0.0213459
ymir_lane_eco_search,setup_slack_ns,0.040361
ymir_lane_eco_search,synth_cells,28776
ymir_lane_eco_search,timed_endpoints,24000
ymir_lane_eco_search,wire_length_um,205672
ymir_lane_power,bench_lane_msps,400.04
ymir_lane_power,bench_rx_latency_cycles,4
ymir_lane_power,cell_area_um2,5302.91
ymir_lane_power,core_area_um2,10800
ymir_lane_power,die_area_um2,11253.6
ymir_lane_power,excepted_endpoints,0
ymir_lane_power,exceptions,4
ymir_lane_power,hold_slack_ns,0.008614
ymir_lane_power,period_ns,1.111
ymir_lane_power,power_mw,32.9479
ymir_lane_power,setup_slack_ns,0.030131
ymir_lane_power,synth_cells,28506
ymir_lane_power,timed_endpoints,24080
ymir_lane_power,wire_length_um,200281
ymir_lane_search,bench_lane_msps,400.04
ymir_lane_search,bench_rx_latency_cycles,4
ymir_lane_search,cell_area_um2,5268.99
ymir_lane_search,core_area_um2,10800
ymir_lane_search,die_area_um2,11253.6
ymir_lane_search,excepted_endpoints,0
ymir_lane_search,exceptions,4
ymir_lane_search,hold_slack_ns,0.005083
ymir_lane_search,period_ns,1.111
ymir_lane_search,power_mw,36.8296
ymir_lane_search,search_changed_pct,0.0213555
ymir_lane_search,setup_slack_ns,0.040365
ymir_lane_search,synth_cells,28776
ymir_lane_search,timed_endpoints,24000
ymir_lane_search,wire_length_um,205657
