run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct
top_floorplan_1,a1c663e,top,place,-307.7,-78907.6,1.3,,,,47647,
top_floorplan_2,5495077,top,place,-439.7,-36568.3,-3.4,,,,50549,
top_floorplan_3,03a61a4,top,place,-993.1,-155662.1,-0.1,,,8292,58402,18.4
