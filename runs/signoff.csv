name,figure,value
lemgo_daq,bench_block_cycles,522
lemgo_daq,bench_steady_end_ns,486411
lemgo_daq,bench_steady_start_ns,306411
lemgo_daq,cell_area_um2,978571
lemgo_daq,core_area_um2,5.84089e+06
lemgo_daq,die_area_um2,9.45576e+06
lemgo_daq,excepted_endpoints,928
lemgo_daq,exceptions,34
lemgo_daq,hold_slack_ns,0.077699
lemgo_daq,max_delays_ns,50
lemgo_daq,multicycles,5
lemgo_daq,period_ns,10
lemgo_daq,power_mw,117.502
lemgo_daq,setup_slack_ns,0
lemgo_daq,synth_cells,44657
lemgo_daq,timed_endpoints,56851
lemgo_daq,wire_length_um,4.22549e+06
