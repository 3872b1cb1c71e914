name,figure,value
brx_slice,bench_busy_end_ns,826605
brx_slice,bench_busy_start_ns,40374.3
brx_slice,bench_idle_end_ns,872474
brx_slice,bench_idle_start_ns,842484
brx_slice,bench_msym_per_s,10.24
brx_slice,cell_area_um2,2.81705e+06
brx_slice,core_area_um2,6.14492e+06
brx_slice,die_area_um2,6.2599e+06
brx_slice,excepted_endpoints,82
brx_slice,exceptions,16
brx_slice,hold_slack_ns,0.019005
brx_slice,max_delays_ns,7.299
brx_slice,period_ns,7.299
brx_slice,power_mw,255.586
brx_slice,setup_slack_ns,0.106634
brx_slice,synth_cells,284808
brx_slice,timed_endpoints,82550
brx_slice,wire_length_um,8.25839e+06
brx_slice_eco,bench_busy_end_ns,826605
brx_slice_eco,bench_busy_start_ns,40374.3
brx_slice_eco,bench_idle_end_ns,872474
brx_slice_eco,bench_idle_start_ns,842484
brx_slice_eco,bench_msym_per_s,10.24
brx_slice_eco,cell_area_um2,2.77951e+06
brx_slice_eco,core_area_um2,6.14492e+06
brx_slice_eco,die_area_um2,6.2599e+06
brx_slice_eco,excepted_endpoints,82
brx_slice_eco,exceptions,16
brx_slice_eco,hold_slack_ns,0.020327
brx_slice_eco,max_delays_ns,7.299
brx_slice_eco,period_ns,7.299
brx_slice_eco,power_mw,254.439
brx_slice_eco,setup_slack_ns,0.110309
brx_slice_eco,synth_cells,282783
brx_slice_eco,timed_endpoints,82412
brx_slice_eco,wire_length_um,8.17978e+06
