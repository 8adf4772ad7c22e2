name,figure,value
sqs,bench_completion_per_kcycle,1000
sqs,bench_cycles,61914
sqs,bench_dispatch_per_kcycle,1000
sqs,cell_area_um2,18406.2
sqs,core_area_um2,46632.6
sqs,die_area_um2,48555.5
sqs,excepted_endpoints,576
sqs,exceptions,18
sqs,hold_slack_ns,-0.037307
sqs,max_delays_ns,11.111
sqs,period_ns,1.111
sqs,power_mw,70.4946
sqs,setup_slack_ns,-0.659192
sqs,synth_cells,121459
sqs,timed_endpoints,125076
sqs,wire_length_um,1.79031e+06
