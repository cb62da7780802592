name,figure,value
gae_tile,bench_cycles_per_node,64
gae_tile,cell_area_um2,2199.35
gae_tile,core_area_um2,3751.14
gae_tile,die_area_um2,3870.58
gae_tile,excepted_endpoints,0
gae_tile,exceptions,2
gae_tile,hold_slack_ns,0.00024
gae_tile,period_ns,0.769
gae_tile,power_mw,7.99027
gae_tile,setup_slack_ns,0.000582
gae_tile,synth_cells,11307
gae_tile,timed_endpoints,12112
gae_tile,wire_length_um,74389.5
mamey_gae,bench_cycles_per_node,64
mamey_gae,cell_area_um2,8807.08
mamey_gae,core_area_um2,114124
mamey_gae,die_area_um2,117200
mamey_gae,excepted_endpoints,53
mamey_gae,exceptions,13
mamey_gae,hold_slack_ns,0.01007
mamey_gae,max_delays_ns,7.307
mamey_gae,period_ns,0.769
mamey_gae,power_mw,234.984
mamey_gae,setup_slack_ns,0.023488
mamey_gae,synth_cells,35940
mamey_gae,timed_endpoints,61007
mamey_gae,wire_length_um,685995
mamey_gae.eco,bench_cycles_per_node,64
mamey_gae.eco,cell_area_um2,8496.35
mamey_gae.eco,core_area_um2,114124
mamey_gae.eco,die_area_um2,117200
mamey_gae.eco,excepted_endpoints,53
mamey_gae.eco,exceptions,13
mamey_gae.eco,hold_slack_ns,0.01137
mamey_gae.eco,max_delays_ns,7.499
mamey_gae.eco,period_ns,0.833
mamey_gae.eco,power_mw,222.356
mamey_gae.eco,setup_slack_ns,0.028017
mamey_gae.eco,synth_cells,34939
mamey_gae.eco,timed_endpoints,58947
mamey_gae.eco,wire_length_um,687681
