name,figure,value
wpm,bench_cycles,3730
wpm,bench_line_rate,1
wpm,bench_pull_latency_cycles,7
wpm,bench_window_end_ns,3342
wpm,bench_window_start_ns,742
wpm,cell_area_um2,9570.05
wpm,core_area_um2,46503.5
wpm,die_area_um2,47765.5
wpm,excepted_endpoints,1548
wpm,exceptions,8
wpm,hold_slack_ns,0.015866
wpm,max_delays_ns,1
wpm,period_ns,1
wpm,power_mw,58.2642
wpm,setup_slack_ns,0.119833
wpm,synth_cells,57228
wpm,timed_endpoints,54660
wpm,wire_length_um,504264
