name,figure,value
ilf,cell_area_um2,20462.5
ilf,core_area_um2,66340.5
ilf,die_area_um2,67462.5
ilf,hold_slack_ns,0.009627
ilf,period_ns,0.952
ilf,setup_slack_ns,0.053593
