name,figure,value
bulwark_fe,bench_cycles,18412
bulwark_fe,bench_intake_gbps,256
bulwark_fe,bench_link_gbps,100
bulwark_fe,cell_area_um2,7084.31
bulwark_fe,core_area_um2,238440
bulwark_fe,die_area_um2,242705
bulwark_fe,excepted_endpoints,372
bulwark_fe,exceptions,18
bulwark_fe,hold_slack_ns,0.006731
bulwark_fe,max_delays_ns,12.28
bulwark_fe,period_ns,1
bulwark_fe,power_mw,160.737
bulwark_fe,setup_slack_ns,0.091643
bulwark_fe,synth_cells,35884
bulwark_fe,timed_endpoints,47918
bulwark_fe,wire_length_um,1.26822e+06
port_group,bench_cycles,18412
port_group,bench_intake_gbps,256
port_group,bench_link_gbps,100
port_group,cell_area_um2,4939.88
port_group,core_area_um2,8035.33
port_group,die_area_um2,8427.24
port_group,excepted_endpoints,2308
port_group,exceptions,14
port_group,hold_slack_ns,0.009178
port_group,max_delays_ns,12.28
port_group,period_ns,1
port_group,power_mw,9.90843
port_group,setup_slack_ns,0.081351
port_group,synth_cells,21694
port_group,timed_endpoints,30848
port_group,wire_length_um,190513
