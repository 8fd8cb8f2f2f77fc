name,figure,value
pe_cluster,bench_line_cycles,160
pe_cluster,bench_send_cycles,5
pe_cluster,cell_area_um2,262737
pe_cluster,core_area_um2,483431
pe_cluster,die_area_um2,491356
pe_cluster,excepted_endpoints,0
pe_cluster,exceptions,4
pe_cluster,hold_slack_ns,0.057923
pe_cluster,period_ns,12.5
pe_cluster,power_mw,20.8484
pe_cluster,setup_slack_ns,0.024508
pe_cluster,synth_cells,31851
pe_cluster,timed_endpoints,16988
pe_cluster,wire_length_um,1.12571e+06
yaupon_cpa,bench_line_cycles,160
yaupon_cpa,bench_send_cycles,5
yaupon_cpa,cell_area_um2,250590
yaupon_cpa,core_area_um2,6.77806e+06
yaupon_cpa,die_area_um2,7.19974e+06
yaupon_cpa,excepted_endpoints,0
yaupon_cpa,exceptions,8
yaupon_cpa,hold_slack_ns,0.082749
yaupon_cpa,period_ns,12.5
yaupon_cpa,power_mw,157.789
yaupon_cpa,setup_slack_ns,0.098817
yaupon_cpa,synth_cells,9499
yaupon_cpa,timed_endpoints,20779
yaupon_cpa,wire_length_um,2.12966e+06
yaupon_cpa_clrerr_select,bench_line_cycles,160
yaupon_cpa_clrerr_select,bench_send_cycles,5
yaupon_cpa_clrerr_select,cell_area_um2,240920
yaupon_cpa_clrerr_select,core_area_um2,6.77806e+06
yaupon_cpa_clrerr_select,die_area_um2,7.19974e+06
yaupon_cpa_clrerr_select,excepted_endpoints,0
yaupon_cpa_clrerr_select,exceptions,8
yaupon_cpa_clrerr_select,hold_slack_ns,0.081879
yaupon_cpa_clrerr_select,period_ns,12.5
yaupon_cpa_clrerr_select,power_mw,157.336
yaupon_cpa_clrerr_select,setup_slack_ns,0.108983
yaupon_cpa_clrerr_select,synth_cells,8959
yaupon_cpa_clrerr_select,timed_endpoints,20777
yaupon_cpa_clrerr_select,wire_length_um,2.13974e+06
