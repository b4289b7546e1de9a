name,figure,value
sos_part,bench_region_cycles,67622
sos_part,cell_area_um2,378032
sos_part,core_area_um2,1.81783e+06
sos_part,die_area_um2,1.84128e+06
sos_part,excepted_endpoints,372
sos_part,exceptions,8
sos_part,hold_slack_ns,0.098718
sos_part,max_delays_ns,8
sos_part,period_ns,8
sos_part,power_mw,31.2074
sos_part,setup_slack_ns,0.073454
sos_part,synth_cells,17829
sos_part,timed_endpoints,13265
sos_part,wire_length_um,1.12585e+06
sos_top,bench_region_cycles,67622
sos_top,cell_area_um2,503605
sos_top,core_area_um2,9.71378e+06
sos_top,die_area_um2,9.76714e+06
sos_top,excepted_endpoints,9664
sos_top,exceptions,16
sos_top,hold_slack_ns,0.071316
sos_top,max_delays_ns,8
sos_top,period_ns,8
sos_top,power_mw,147.042
sos_top,setup_slack_ns,0.124534
sos_top,synth_cells,14111
sos_top,timed_endpoints,24944
sos_top,wire_length_um,3.34495e+06
sos_top_eco,bench_region_cycles,67622
sos_top_eco,cell_area_um2,502407
sos_top_eco,core_area_um2,9.71378e+06
sos_top_eco,die_area_um2,9.76714e+06
sos_top_eco,excepted_endpoints,9958
sos_top_eco,exceptions,16
sos_top_eco,hold_slack_ns,0.078344
sos_top_eco,max_delays_ns,8.5
sos_top_eco,period_ns,8.5
sos_top_eco,power_mw,154.232
sos_top_eco,setup_slack_ns,0.038987
sos_top_eco,synth_cells,15114
sos_top_eco,timed_endpoints,24752
sos_top_eco,wire_length_um,3.39097e+06
