name,figure,value
sqs,bench_completion_per_kcycle,1000
sqs,bench_cycles,61932
sqs,bench_dispatch_per_kcycle,1000
sqs,cell_area_um2,18198.5
sqs,core_area_um2,46632.6
sqs,die_area_um2,48555.5
sqs,excepted_endpoints,552
sqs,exceptions,18
sqs,hold_slack_ns,-0.184559
sqs,max_delays_ns,11.111
sqs,period_ns,1.111
sqs,power_mw,70.6448
sqs,setup_slack_ns,-0.824665
sqs,synth_cells,117673
sqs,timed_endpoints,125007
sqs,wire_length_um,1.97642e+06
