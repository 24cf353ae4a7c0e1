name,figure,value
acq,bench_pass_cycles,422400
acq,bench_pass_end_ns,4.03088e+06
acq,bench_pass_start_ns,357689
acq,cell_area_um2,1.39662e+06
acq,core_area_um2,5.50607e+06
acq,die_area_um2,5.63709e+06
acq,excepted_endpoints,274
acq,exceptions,9
acq,hold_slack_ns,0.054009
acq,max_delays_ns,8.696
acq,period_ns,8.696
acq,power_mw,94.2498
acq,setup_slack_ns,0.01896
acq,synth_cells,139684
acq,timed_endpoints,46264
acq,wire_length_um,4.81636e+06
acq_eco,bench_pass_cycles,422400
acq_eco,bench_pass_end_ns,4.03088e+06
acq_eco,bench_pass_start_ns,357689
acq_eco,cell_area_um2,1.39754e+06
acq_eco,core_area_um2,5.50607e+06
acq_eco,die_area_um2,5.63709e+06
acq_eco,eco_cells_touched,117
acq_eco,excepted_endpoints,274
acq_eco,exceptions,9
acq_eco,hold_slack_ns,0.051136
acq_eco,max_delays_ns,8.696
acq_eco,period_ns,8.696
acq_eco,power_mw,94.2552
acq_eco,setup_slack_ns,0.093596
acq_eco,synth_cells,139684
acq_eco,timed_endpoints,46264
acq_eco,wire_length_um,4.83092e+06
acq_eco_r11,bench_pass_cycles,422400
acq_eco_r11,bench_pass_end_ns,4.03088e+06
acq_eco_r11,bench_pass_start_ns,357689
acq_eco_r11,cell_area_um2,1.39818e+06
acq_eco_r11,core_area_um2,5.50607e+06
acq_eco_r11,die_area_um2,5.63709e+06
acq_eco_r11,eco_cells_touched,106
acq_eco_r11,excepted_endpoints,274
acq_eco_r11,exceptions,9
acq_eco_r11,hold_slack_ns,0.051034
acq_eco_r11,max_delays_ns,8.696
acq_eco_r11,period_ns,8.696
acq_eco_r11,power_mw,94.2658
acq_eco_r11,setup_slack_ns,0.193343
acq_eco_r11,synth_cells,140244
acq_eco_r11,timed_endpoints,46269
acq_eco_r11,wire_length_um,4.84306e+06
acq_eco_r12,bench_pass_cycles,422400
acq_eco_r12,bench_pass_end_ns,4.03088e+06
acq_eco_r12,bench_pass_start_ns,357689
acq_eco_r12,cell_area_um2,1.40815e+06
acq_eco_r12,core_area_um2,5.50607e+06
acq_eco_r12,die_area_um2,5.63709e+06
acq_eco_r12,eco_cells_touched,133
acq_eco_r12,excepted_endpoints,274
acq_eco_r12,exceptions,9
acq_eco_r12,hold_slack_ns,0.050978
acq_eco_r12,max_delays_ns,8.696
acq_eco_r12,period_ns,8.696
acq_eco_r12,power_mw,94.3327
acq_eco_r12,setup_slack_ns,0.126438
acq_eco_r12,synth_cells,140326
acq_eco_r12,timed_endpoints,46269
acq_eco_r12,wire_length_um,4.86875e+06
acq_r11,bench_pass_cycles,422400
acq_r11,bench_pass_end_ns,4.03088e+06
acq_r11,bench_pass_start_ns,357689
acq_r11,cell_area_um2,1.39725e+06
acq_r11,core_area_um2,5.50607e+06
acq_r11,die_area_um2,5.63709e+06
acq_r11,eco_cells_touched,106
acq_r11,excepted_endpoints,274
acq_r11,exceptions,9
acq_r11,hold_slack_ns,0.053537
acq_r11,max_delays_ns,8.696
acq_r11,period_ns,8.696
acq_r11,power_mw,94.2614
acq_r11,setup_slack_ns,0.018894
acq_r11,synth_cells,140244
acq_r11,timed_endpoints,46269
acq_r11,wire_length_um,4.8297e+06
acq_r12,bench_pass_cycles,422400
acq_r12,bench_pass_end_ns,4.03088e+06
acq_r12,bench_pass_start_ns,357689
acq_r12,cell_area_um2,1.40722e+06
acq_r12,core_area_um2,5.50607e+06
acq_r12,die_area_um2,5.63709e+06
acq_r12,eco_cells_touched,133
acq_r12,excepted_endpoints,274
acq_r12,exceptions,9
acq_r12,hold_slack_ns,0.053476
acq_r12,max_delays_ns,8.696
acq_r12,period_ns,8.696
acq_r12,power_mw,94.3286
acq_r12,setup_slack_ns,0.015169
acq_r12,synth_cells,140326
acq_r12,timed_endpoints,46269
acq_r12,wire_length_um,4.8553e+06
