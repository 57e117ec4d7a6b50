name,figure,value
pe_slice,cell_area_um2,12147.5
pe_slice,core_area_um2,45136.9
pe_slice,die_area_um2,46066.3
pe_slice,excepted_endpoints,0
pe_slice,exceptions,4
pe_slice,hold_slack_ns,0.010079
pe_slice,period_ns,0.709
pe_slice,power_mw,120.072
pe_slice,setup_slack_ns,0.004274
pe_slice,synth_cells,59304
pe_slice,timed_endpoints,79438
pe_slice,wire_length_um,703492
