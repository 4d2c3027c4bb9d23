run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit
first RTL,placement,-99.2,-27043,-22.8,,,,uncommitted RTL before d2822eb
second RTL snapshot,placement,86.4,0,-41.0,0.31% of tiles (placer estimate),,6080,uncommitted RTL before d2822eb
final outline,synthesis,,,,,,5423,88f2658
final outline,global placement,,,,0.29% of tiles (placer estimate),,,88f2658
final outline,placement,46.6,0,-33.0,0 (global route trial),,5942,88f2658
