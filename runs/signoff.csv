name,figure,value
traunsee_cor,bench_ahb_stopped_cycles,2
traunsee_cor,bench_lane_msps,140.79
traunsee_cor,bench_loss_flag_cycles,21
traunsee_cor,bench_stop_ack_cycles,3
traunsee_cor,bench_workload_end_ns,212797
traunsee_cor,cell_area_um2,730292
traunsee_cor,core_area_um2,3.79487e+06
traunsee_cor,die_area_um2,3.88149e+06
traunsee_cor,excepted_endpoints,4292
traunsee_cor,exceptions,7
traunsee_cor,hold_slack_ns,0.053029
traunsee_cor,max_delays_ns,7.25
traunsee_cor,period_ns,6.25
traunsee_cor,power_mw,57.1216
traunsee_cor,setup_slack_ns,0.19788
traunsee_cor,synth_cells,30002
traunsee_cor,timed_endpoints,30225
traunsee_cor,wire_length_um,2.24647e+06
traunsee_cor_3_2,bench_ahb_stopped_cycles,2
traunsee_cor_3_2,bench_lane_msps,140.79
traunsee_cor_3_2,bench_loss_flag_cycles,21
traunsee_cor_3_2,bench_stop_ack_cycles,3
traunsee_cor_3_2,bench_workload_end_ns,212797
traunsee_cor_3_2,cell_area_um2,730292
traunsee_cor_3_2,core_area_um2,3.79487e+06
traunsee_cor_3_2,die_area_um2,3.88149e+06
traunsee_cor_3_2,excepted_endpoints,4292
traunsee_cor_3_2,exceptions,7
traunsee_cor_3_2,hold_slack_ns,0.053029
traunsee_cor_3_2,max_delays_ns,7.25
traunsee_cor_3_2,period_ns,6.25
traunsee_cor_3_2,power_mw,57.122
traunsee_cor_3_2,setup_slack_ns,0.19788
traunsee_cor_3_2,synth_cells,30003
traunsee_cor_3_2,timed_endpoints,30231
traunsee_cor_3_2,wire_length_um,2.24836e+06
traunsee_cor_3_3,bench_ahb_stopped_cycles,2
traunsee_cor_3_3,bench_lane_msps,140.79
traunsee_cor_3_3,bench_loss_flag_cycles,21
traunsee_cor_3_3,bench_stop_ack_cycles,3
traunsee_cor_3_3,bench_workload_end_ns,212797
traunsee_cor_3_3,cell_area_um2,743866
traunsee_cor_3_3,core_area_um2,3.79487e+06
traunsee_cor_3_3,die_area_um2,3.88149e+06
traunsee_cor_3_3,excepted_endpoints,4284
traunsee_cor_3_3,exceptions,7
traunsee_cor_3_3,hold_slack_ns,0.037348
traunsee_cor_3_3,max_delays_ns,7.25
traunsee_cor_3_3,period_ns,6.25
traunsee_cor_3_3,power_mw,56.8471
traunsee_cor_3_3,setup_slack_ns,0.268446
traunsee_cor_3_3,synth_cells,31079
traunsee_cor_3_3,timed_endpoints,30274
traunsee_cor_3_3,wire_length_um,2.26505e+06
traunsee_cor_3_4,bench_ahb_stopped_cycles,2
traunsee_cor_3_4,bench_lane_msps,140.79
traunsee_cor_3_4,bench_loss_flag_cycles,21
traunsee_cor_3_4,bench_stop_ack_cycles,3
traunsee_cor_3_4,bench_workload_end_ns,212797
traunsee_cor_3_4,cell_area_um2,742422
traunsee_cor_3_4,core_area_um2,3.79487e+06
traunsee_cor_3_4,die_area_um2,3.88149e+06
traunsee_cor_3_4,excepted_endpoints,4284
traunsee_cor_3_4,exceptions,7
traunsee_cor_3_4,hold_slack_ns,0.075545
traunsee_cor_3_4,max_delays_ns,7.25
traunsee_cor_3_4,period_ns,6.25
traunsee_cor_3_4,power_mw,57.2024
traunsee_cor_3_4,setup_slack_ns,0.276215
traunsee_cor_3_4,synth_cells,31396
traunsee_cor_3_4,timed_endpoints,30289
traunsee_cor_3_4,wire_length_um,2.27639e+06
traunsee_cor_eco,bench_ahb_stopped_cycles,2
traunsee_cor_eco,bench_lane_msps,132.33
traunsee_cor_eco,bench_loss_flag_cycles,18
traunsee_cor_eco,bench_stop_ack_cycles,3
traunsee_cor_eco,cell_area_um2,728619
traunsee_cor_eco,core_area_um2,3.79487e+06
traunsee_cor_eco,die_area_um2,3.88149e+06
traunsee_cor_eco,excepted_endpoints,5188
traunsee_cor_eco,exceptions,6
traunsee_cor_eco,hold_slack_ns,0.038694
traunsee_cor_eco,max_delays_ns,7.5
traunsee_cor_eco,period_ns,7.5
traunsee_cor_eco,power_mw,62.9074
traunsee_cor_eco,setup_slack_ns,0.861212
traunsee_cor_eco,synth_cells,34270
traunsee_cor_eco,timed_endpoints,30035
traunsee_cor_eco,wire_length_um,2.30299e+06
