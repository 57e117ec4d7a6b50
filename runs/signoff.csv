name,figure,value
pe_slice,cell_area_um2,13161.8
pe_slice,core_area_um2,45136.9
pe_slice,die_area_um2,46066.3
pe_slice,excepted_endpoints,0
pe_slice,exceptions,4
pe_slice,hold_slack_ns,0.00536
pe_slice,period_ns,0.709
pe_slice,power_mw,121.853
pe_slice,setup_slack_ns,0.020529
pe_slice,synth_cells,66755
pe_slice,timed_endpoints,87286
pe_slice,wire_length_um,756716
