name,figure,value
oen,bench_cycles,1731
oen,bench_egress_bytes_per_cycle,31.98
oen,bench_first_byte_latency_cycles,12
oen,bench_power_from_ns,407
oen,bench_power_to_ns,2407
oen,cell_area_um2,16818.7
oen,core_area_um2,45720.5
oen,die_area_um2,47703.4
oen,die_aspect,2
oen,excepted_endpoints,1298
oen,exceptions,23
oen,hold_slack_ns,0.014422
oen,max_delays_ns,11
oen,period_ns,1
oen,power_mw,96.053
oen,setup_slack_ns,0.045086
oen,synth_cells,105692
oen,timed_endpoints,137104
oen,wire_length_um,1.07273e+06
