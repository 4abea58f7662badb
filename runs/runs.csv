run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
east-strip-1,2026-12-21,0b27490,east strip harness timed alone (sta),0.040,0.000,0.046,n/a,n/a,n/a
synth-1,2026-12-21,5157172,synthesis (estimate of the layout),0.24,n/a,n/a,n/a,n/a,647144
place-1,2026-12-21,5157172,global and detailed placement (slow; ideal clocks),1.04,0.000,n/a,n/a,n/a,779960
cts-1-spread,2026-12-21,03b3d24,clock tree with the RF DAC bank left to the placer (slow setup; fast hold),-0.64,-3.56,-0.07,n/a,n/a,n/a
cts-1,2026-12-21,03b3d24,clock tree (slow setup; fast hold),0.09,0.000,-0.06,n/a,n/a,n/a
route-1,2026-12-21,03b3d24,global route (both corners in one session),0.18,0.000,-0.07,7,n/a,n/a
ci-1,2026-12-21,31ab310,synthesis to placement with equivalence and the floorplan and placement checks from a clean checkout (4 min),1.04,0.000,n/a,n/a,n/a,779960
synth-2,2026-12-21,5ca995a,synthesis (estimate of the layout; 13 converter stages),0.34,n/a,n/a,n/a,n/a,630841
