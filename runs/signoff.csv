name,figure,value
berounka_tmux,bench_crossing_cycles,28
berounka_tmux,bench_idle_end_ns,2835
berounka_tmux,bench_idle_start_ns,340
berounka_tmux,bench_sustained_end_ns,6528
berounka_tmux,bench_sustained_start_ns,540
berounka_tmux,cell_area_um2,8740.51
berounka_tmux,core_area_um2,24494.4
berounka_tmux,die_area_um2,25880.1
berounka_tmux,excepted_endpoints,5136
berounka_tmux,exceptions,24
berounka_tmux,hold_slack_ns,0.004806
berounka_tmux,max_delays_ns,0.891
berounka_tmux,period_ns,0.891
berounka_tmux,power_mw,28.4416
berounka_tmux,setup_slack_ns,0.006781
berounka_tmux,synth_cells,44155
berounka_tmux,timed_endpoints,55033
berounka_tmux,wire_length_um,363848
