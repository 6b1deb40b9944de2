run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells,note
rate_est-spine45,2026-12-21,rate_est,pin placement,,,,,,,,"736 ports found 708 places on a 45.0 um spine at every fourth track of M3/M5/M7; spine widened to 48.6 um (760 places)"
rate_est-place1,2026-12-21,rate_est,placement,43.0,0.0,,0,,,37210,"slice 123.012x185.04, views of the placed slice; ideal clocks at SS; 36.3 ps after global routing"
rate_est-place2,2026-12-21,rate_est,placement,41.5,0.0,,0,,5581,37667,"slice 121.338x181.98; ideal clocks at SS; 26.1 ps after global routing; early sign-off PARTIAL with all judged checks passing"
