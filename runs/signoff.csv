name,figure,value
sqs,bench_completion_per_kcycle,1000
sqs,bench_cycles,61914
sqs,bench_dispatch_per_kcycle,1000
sqs,cell_area_um2,19236.8
sqs,core_area_um2,46632.6
sqs,die_area_um2,48555.5
sqs,excepted_endpoints,576
sqs,exceptions,18
sqs,hold_slack_ns,-0.075754
sqs,max_delays_ns,11.111
sqs,period_ns,1.111
sqs,power_mw,70.8186
sqs,setup_slack_ns,-1.20341
sqs,synth_cells,122156
sqs,timed_endpoints,125092
sqs,wire_length_um,2.25639e+06
