name,figure,value
bulwark_fe,bench_cycles,17422
bulwark_fe,bench_intake_gbps,256
bulwark_fe,bench_link_gbps,100
bulwark_fe,cell_area_um2,6938.18
bulwark_fe,core_area_um2,238440
bulwark_fe,die_area_um2,242705
bulwark_fe,excepted_endpoints,372
bulwark_fe,exceptions,18
bulwark_fe,hold_slack_ns,0.007398
bulwark_fe,max_delays_ns,12.28
bulwark_fe,period_ns,1
bulwark_fe,power_mw,142.285
bulwark_fe,setup_slack_ns,0.016676
bulwark_fe,synth_cells,34261
bulwark_fe,timed_endpoints,47978
bulwark_fe,wire_length_um,1.23589e+06
port_group,bench_cycles,17422
port_group,bench_intake_gbps,256
port_group,bench_link_gbps,100
port_group,cell_area_um2,4052.32
port_group,core_area_um2,8035.33
port_group,die_area_um2,8427.24
port_group,excepted_endpoints,2308
port_group,exceptions,14
port_group,hold_slack_ns,0.007899
port_group,max_delays_ns,12.28
port_group,period_ns,1
port_group,power_mw,5.37999
port_group,setup_slack_ns,0.130295
port_group,synth_cells,15091
port_group,timed_endpoints,30914
port_group,wire_length_um,141831
