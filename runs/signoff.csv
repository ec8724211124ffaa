name,figure,value
ccpe,cell_area_um2,8435.55
ccpe,core_area_um2,42106.5
ccpe,die_area_um2,42106.5
ccpe,hold_slack_ns,0.0044
ccpe,period_ns,1.176
ccpe,setup_slack_ns,0.02755
ccpe,synth_cells,39801
