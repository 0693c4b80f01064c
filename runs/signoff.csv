name,figure,value
echo_canceller,bench_residual_reduction_db,31.6
echo_canceller,bench_rx_latency_cycles,2
echo_canceller,bench_samples_per_cycle,1
echo_canceller,bench_tx_latency_cycles,20
echo_canceller,cell_area_um2,1.30091e+06
echo_canceller,core_area_um2,3.00091e+06
echo_canceller,die_area_um2,3.0377e+06
echo_canceller,excepted_endpoints,0
echo_canceller,exceptions,4
echo_canceller,hold_slack_ns,0.093105
echo_canceller,period_ns,6.667
echo_canceller,power_mw,138.308
echo_canceller,setup_slack_ns,0.14718
echo_canceller,synth_cells,93874
echo_canceller,timed_endpoints,22352
echo_canceller,wire_length_um,4.01344e+06
