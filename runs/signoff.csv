name,figure,value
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
