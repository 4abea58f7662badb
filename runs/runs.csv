run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
east-strip-1,2026-12-21,0b27490,east strip harness timed alone (sta),0.040,0.000,0.046,n/a,n/a,n/a
