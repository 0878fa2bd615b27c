name,figure,value
oen,bench_cycles,1731
oen,bench_egress_bytes_per_cycle,31.98
oen,bench_first_byte_latency_cycles,12
oen,bench_power_from_ns,407
oen,bench_power_to_ns,2407
oen,cell_area_um2,16899.6
oen,core_area_um2,45720.5
oen,die_area_um2,47703.4
oen,die_aspect,2
oen,excepted_endpoints,1288
oen,exceptions,23
oen,hold_slack_ns,0.014653
oen,max_delays_ns,11
oen,period_ns,1
oen,power_mw,96.0308
oen,setup_slack_ns,0.055592
oen,synth_cells,105391
oen,timed_endpoints,137256
oen,wire_length_um,1.07275e+06
