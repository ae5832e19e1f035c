run,date,commit,stage,lags,cells_total,cells_logic,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-lags16,2026-12-23,652dc56,synthesis,16,27561,26576,-1.241,-92.5,,,,2115663,lag_count.rst
synth-lags24,2026-12-23,652dc56,synthesis,24,31539,30531,-1.241,-111.6,,,,2172773,lag_count.rst
