name,figure,value
gusset_llr,bench_latency_cycles,119
gusset_llr,bench_llr_per_cycle,12
gusset_llr,cell_area_um2,10239.2
gusset_llr,core_area_um2,27323.6
gusset_llr,die_area_um2,28062.2
gusset_llr,excepted_endpoints,20304
gusset_llr,exceptions,11
gusset_llr,hold_slack_ns,0.003731
gusset_llr,max_delays_ns,15.9645
gusset_llr,period_ns,0.9645
gusset_llr,power_mw,176.658
gusset_llr,setup_slack_ns,0.00475
gusset_llr,synth_cells,73004
gusset_llr,timed_endpoints,68129
gusset_llr,wire_length_um,377643
gusset_llr_clip,bench_latency_cycles,119
gusset_llr_clip,bench_llr_per_cycle,12
gusset_llr_clip,cell_area_um2,10285.2
gusset_llr_clip,core_area_um2,27323.6
gusset_llr_clip,die_area_um2,28062.2
gusset_llr_clip,excepted_endpoints,20498
gusset_llr_clip,exceptions,11
gusset_llr_clip,hold_slack_ns,0.002259
gusset_llr_clip,max_delays_ns,15.9645
gusset_llr_clip,period_ns,0.9645
gusset_llr_clip,power_mw,176.708
gusset_llr_clip,setup_slack_ns,0.00456
gusset_llr_clip,synth_cells,74076
gusset_llr_clip,timed_endpoints,68472
gusset_llr_clip,wire_length_um,384905
gusset_llr_ready,bench_latency_cycles,119
gusset_llr_ready,bench_llr_per_cycle,12
gusset_llr_ready,cell_area_um2,10285.5
gusset_llr_ready,core_area_um2,27323.6
gusset_llr_ready,die_area_um2,28062.2
gusset_llr_ready,excepted_endpoints,20498
gusset_llr_ready,exceptions,11
gusset_llr_ready,hold_slack_ns,0.002259
gusset_llr_ready,max_delays_ns,15.9645
gusset_llr_ready,period_ns,0.9645
gusset_llr_ready,power_mw,176.709
gusset_llr_ready,setup_slack_ns,0.00456
gusset_llr_ready,synth_cells,74453
gusset_llr_ready,timed_endpoints,68472
gusset_llr_ready,wire_length_um,385088
