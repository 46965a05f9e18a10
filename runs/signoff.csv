name,figure,value
arnprior,cell_area_um2,2.15475e+06
arnprior,core_area_um2,4.83124e+06
arnprior,die_area_um2,8.5264e+06
arnprior,hold_slack_ns,0.129199
arnprior,period_ns,6.5104
arnprior,setup_slack_ns,0.030539
