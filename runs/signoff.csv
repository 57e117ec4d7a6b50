name,figure,value
pe_slice,cell_area_um2,13380.6
pe_slice,core_area_um2,45136.9
pe_slice,die_area_um2,46066.3
pe_slice,excepted_endpoints,0
pe_slice,exceptions,4
pe_slice,hold_slack_ns,0.00341
pe_slice,period_ns,0.709
pe_slice,power_mw,121.6
pe_slice,setup_slack_ns,0.003353
pe_slice,synth_cells,66257
pe_slice,timed_endpoints,86998
pe_slice,wire_length_um,769348
