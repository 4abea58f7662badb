run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
east-strip-1,2026-12-21,0b27490,east strip harness timed alone (sta),0.040,0.000,0.046,n/a,n/a,n/a
synth-1,2026-12-21,5157172,synthesis (estimate of the layout),0.24,n/a,n/a,n/a,n/a,647144
place-1,2026-12-21,5157172,global and detailed placement (slow; ideal clocks),1.04,0.000,n/a,n/a,n/a,779960
cts-1-spread,2026-12-21,03b3d24,clock tree with the RF DAC bank left to the placer (slow setup; fast hold),-0.64,-3.56,-0.07,n/a,n/a,n/a
cts-1,2026-12-21,03b3d24,clock tree (slow setup; fast hold),0.09,0.000,-0.06,n/a,n/a,n/a
route-1,2026-12-21,03b3d24,global route (both corners in one session),0.18,0.000,-0.07,7,n/a,n/a
ci-1,2026-12-21,31ab310,synthesis to placement with equivalence and the floorplan and placement checks from a clean checkout (4 min),1.04,0.000,n/a,n/a,n/a,779960
synth-2,2026-12-21,5ca995a,synthesis (estimate of the layout; 13 converter stages),0.34,n/a,n/a,n/a,n/a,630841
route-2,2026-12-21,1937980,global route on the 13-stage netlist with the channel beside u_bins at 100 um and the tables off the east strip (both corners in one session),0.00,-0.02,-0.12,1,n/a,1815159
final-1,2026-12-21,a56be90,detailed route; hold repair for func (fast) and shift (fast and slow); one round of slow setup repair; fill (sign-off timing on extracted wires),0.036,0.000,0.055,1,0,1862193
signoff-1,2026-12-21,d28a083,whole sign-off of the first routed layout (every mode and corner; DRC unfinished after 95 min: 24 density markers so far; LVS and IR passed),0.204,0.000,-1.56,1,24,n/a
signoff-2,2026-12-21,467e5ac,whole sign-off of the last layout (final-1): 28 checks pass with slack and LVS and IR 0.24%; DRC open on 6 fill density rules; record failed (no runs/signoff.csv),0.036,0.000,0.055,1,24,804840
timing-1,2026-12-21,20f0245,final layout before the RTL change of 9fa1ae9 (sign-off slack and electrical; the flow read its port nets at 1.85 pF),0.036,0.000,0.055,1,0,804841
timing-2,2026-12-21,d743d19,final layout with the shift hold margins of a56be90 (sign-off slack: pa_fault bound missed; flow up to 3.2 ns off sign-off),-1.185,-2.250,0.033,1,0,799348
timing-4,2026-12-21,ea9e256,final layout with port nets and corners timed as sign-off and no extra shift hold (sign-off slack and electrical pass; flow within 17 ps of sign-off on every worst path),0.031,0.000,0.059,1,0,795284
drc-fill-1,2026-12-21,51aa02a,sign-off DRC of the layout with the own fill (metal outside rows and pads): Metal1 and Metal2 under their global minimum,n/a,n/a,n/a,n/a,6,n/a
drc-fill-2,2026-12-21,5e906f7,sign-off DRC with metal fill in the rows and pads: 2685 fill squares too close to pad subcell metal and one Metal3 window at 24.8%,n/a,n/a,n/a,n/a,2686,n/a
drc-fill-4,2026-12-21,6cdd85b,sign-off DRC with Metal3 to Metal5 in 1 um squares and pad subcells kept clear: every rule and every density rule pass,n/a,n/a,n/a,n/a,0,n/a
signoff-3,2026-12-21,6cdd85b,whole sign-off with --record from a clean checkout: SIGNOFF PASS (28 checks; DRC with every density rule; LVS 26 of 26; IR 0.24%),0.032,0.000,0.026,0,0,790131
release-trial,2026-12-21,3a44aec,sign-off with the release bars on the build of signoff-3 moved to 3a44aec (not an empty build): SIGNOFF PASS (29 checks; record within 2%); superseded by release-1.0,0.032,0.000,0.026,0,0,790131
signoff-4,2026-12-21,12ed4ba,make signoff from a clean checkout with an empty build: SIGNOFF PASS (29 checks; record within 2%); clock report and current density and xcheck and latency and scan pass; final DEF identical to signoff-3,0.032,0.000,0.026,0,0,790131
release-1.0,2026-12-21,12ed4ba,sign-off with the release bars on the build of signoff-4 then make handoff: SIGNOFF PASS (29 checks; nothing open; record within 2%); hand-off compare PASS and MANIFEST written,0.032,0.000,0.026,0,0,790131
drc-extra-1,2026-12-21,12ed4ba,the kit's extra DRC rules on the released layout (scratch configuration with extra_rules = true): sign-off stopped for memory with no verdict; the decks report 14277524 filler-space markers (M1Fil.b to M5Fil.b) and nothing else,n/a,n/a,n/a,n/a,14277524,n/a
drc-extra-2,2026-12-22,12ed4ba,trial (not committed): metal fill grid 1.45 um in flow/fill.py and sign-off drc with extra_rules = true on the same final DEF: drc PASS (extra rules and every density rule; Metal1-5 40.3-52.6%),n/a,n/a,n/a,n/a,0,n/a
signoff-5,2026-12-22,fadacef,make signoff from a clean checkout with an empty build and the kit's extra DRC rules: SIGNOFF PASS (29 checks; record within 2%; extra rules and every density rule 0 markers with the metal fill on a 1.45 um grid); clock report and current density and xcheck and latency and scan pass; final DEF identical to signoff-3,0.032,0.000,0.026,0,0,790131
release-1.1,2026-12-22,fadacef,sign-off with the release bars on the build of signoff-5 then make handoff: SIGNOFF PASS (29 checks; nothing open; record within 2%); hand-off compare PASS and MANIFEST written; replaces release-1.0,0.032,0.000,0.026,0,0,790131
signoff-6,2026-12-22,5b2ddbc,make signoff SIGNOFF_FLAGS=--record from a clean checkout with an empty build: release 1.2 ECO on the rebuilt release 1.1 start (start DEF equal to release 1.1's); SIGNOFF PASS (29 checks; frozen 6/6; record written; extra rules and every density rule 0 markers); clock report and current density and xcheck and latency and scan (73 spare flops apart) pass,0.032,0.000,0.026,0,0,804202
release-1.2,2026-12-22,5b2ddbc,sign-off with the release bars on the build of signoff-6 then make handoff: SIGNOFF PASS (30 checks; frozen among them; nothing open; record within 2%); hand-off compare PASS and MANIFEST written with spare cell and revision tie lists,0.032,0.000,0.026,0,0,804202
trial-1.3,2026-12-22,34fc312,signoff run signoff/argentite-1.3.toml --record on the development build of release 1.3 (not a clean checkout): SIGNOFF PASS (30 checks; frozen 6/6 with 0 cells added removed resized or moved and 20 nets rerouted; extra rules and every density rule 0 markers); its record rows were superseded by signoff-7,0.032,0.000,0.026,0,0,804202
signoff-7,2026-12-22,658e238,make signoff SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits with an empty build: base (release 1.1) and releases 1.2 and 1.3 built and checked against their records (final DEFs b4e504d2 780ec64c 11e32228); SIGNOFF PASS on the base and the 1.2 and 1.3 configurations (frozen 6/6 on both ECOs; extra rules and every density rule 0 markers); own checks pass on 1.2 and 1.3 (scan with the used spare; mask comparison of 1.3); make exited 2 on the base when the scan bad cases found no spare flop there (own-check list fixed in 029cf56; make own-checks-base then passed on the same build),0.032,0.000,0.026,0,0,804202
release-1.3,2026-12-22,658e238,signoff run signoff/argentite-1.3.toml --release on the build of signoff-7 beside the locked limits then make -j3 handoff: SIGNOFF PASS (31 checks; lock and frozen among them; nothing open; record 17/17 within 2%); hand-off compare PASS; masks PASS (Metal2-5 and fill and Via1-4 differ only); MANIFEST written with used and free spare lists and revision ties 0x0201,0.032,0.000,0.026,0,0,804202
signoff-8,2026-12-23,a7e34ee,make signoff-1 from a clean checkout beside the locked limits with an empty build (106 min): the release line built releases 1.1 1.2 and 1.3 to their recorded final DEFs (b4e504d2 780ec64c 11e32228); SIGNOFF PASS on argentite-1.3 (31 checks) argentite-1.2 (31) and argentite-1.1 (30; record 17/17 on the renamed rows); frozen 6/6 on both ECOs; extra rules and density 0 markers; every own check passes on each final layout; its handoff-1.3 stopped on a missing doc/pinout.rst (added to the line in c1e00a1; then 27 files equal release 1.3's recorded hand-off),0.032,0.000,0.026,0,0,804202
signoff-9,2026-12-23,c1e00a1,make signoff-1 then make -j3 handoff-1.3 and make test-handoff-1.3 from a clean checkout beside the locked limits with empty build folders (123 min + 8 min): the release line rebuilt releases 1.1 1.2 and 1.3 to their recorded final DEFs (b4e504d2 780ec64c 11e32228); SIGNOFF PASS on argentite-1.3 (31 checks) argentite-1.2 (31) and argentite-1.1 (30); record 17/17 on each; frozen 6/6 on both ECOs; every own check passes on each final layout; hand-off of release 1.3 27 files equal to its recorded hand-off,0.032,0.000,0.026,0,0,804202
trial-2.0,2026-12-23,51ad804,gated RTL (M1 to M9) laid out by the mainline flow of b19f376 (make BUILD=build/trial final at 8 threads) then signoff --only power and --only slack electrical clocks crossings structure on it: power 79.161 mW (core 22.470 clock 5.450 sequential 11.987); those checks pass; breakdown in runs/power-2.rst,0.031,0.000,0.054,0,n/a,799236
signoff-10,2026-12-23,4e8255e,make signoff THREADS=8 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits with an empty build (59 min): SIGNOFF PASS argentite (29 checks; goals 6 of 6 with the three power goals; record written); every own check passes (clock report and its bad cases; current density; xcheck and latency of the final netlist; scan through six chains and its bad cases; leaf hold and its bad case); final DEF b76319da equal to trial-2.0's,0.031,0.000,0.054,0,0,799236
release-2.0,2026-12-23,4e8255e,signoff run signoff/argentite.toml --release on the build of signoff-10 beside the locked limits (36 min): SIGNOFF PASS (30 checks; record 18 of 18; goals with the power goals; nothing open); then make -j3 handoff on the same layout and reports from fe306c0 (the hand-off compare goes path by path for the inputs): 26 files and MANIFEST; slacks equal to sign-off's; pinout equal to release 1.3's; revision ties 0x0300; test-handoff fails its 16 bad cases,0.031,0.000,0.054,0,0,799236
trial-2.1-first,2026-12-24,9ced4a9,estimator pause and REVISION 0x0400 laid out by release 2.0's flow (make final at 8 threads) then signoff --only slack clocks electrical structure: those pass; own clock report FAIL at fast (clk_core skew 0.116 against 0.10; slow 0.240); trials in runs/skew-1.rst,0.032,0.000,0.020,0,0,n/a
signoff-11,2026-12-24,1a3c410,make signoff THREADS=8 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits with an empty build (51 min): SIGNOFF PASS argentite (29 checks; goals 6 of 6 with the three power goals; record written); every own check passes (clock report 0.163 slow 0.089 fast and its bad cases; current density; xcheck and latency of the final netlist; scan through six chains and its bad cases; leaf hold and its bad case; gating report and its bad case); final DEF c71ff21c equal to the main checkout's,0.031,0.000,0.011,0,0,806633
release-2.1,2026-12-24,1a3c410,signoff run signoff/argentite.toml --release on the build of signoff-11 beside the locked limits (35 min): SIGNOFF PASS (30 checks; record 18 of 18; goals with the power goals; nothing open); then make -j3 handoff from 82c677d on the same layout and reports: 26 files and MANIFEST; 293 input paths and output slacks per corner equal to sign-off's; pinout equal to release 1.3's; revision ties 0x0400; test-handoff fails its 16 bad cases after the flipped-bit case was moved to bit 10 of 0x0400 (40a5643),0.031,0.000,0.011,0,0,806633
fn-21,2026-12-24,f3565a8,locked testbench copied onto release 2.1's RTL; signoff --only lock design bench with +revision=400: bench 16 of 18 (link_reset: six stops 161 above a fresh start on average; fb_reset 2293 against 1979),n/a,n/a,n/a,n/a,n/a,n/a
trial-2.2-first,2026-12-24,42aac6a,settling wait and REVISION 0x0500 laid out by release 2.1's flow (make gds at 8 threads): final setup 0.03 hold 0.22 at slow; own clock report FAIL at fast (clk_core skew 0.102 against 0.10; the soft reset gate's two registers at 0.971 ns left untrimmed),0.03,0.00,n/a,0,0,n/a
signoff-12,2026-12-24,a6bf198,make signoff THREADS=8 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits with an empty build (64 min): SIGNOFF PASS argentite (29 checks; goals 6 of 6 with the three power goals; record written); every own check passes (clock report 0.200 slow 0.097 fast and its bad cases; current density; xcheck and latency of the final netlist; scan through six chains and its bad cases; leaf hold and its bad case; gating report and its bad case); final DEF 0fe7c6ef equal to the main checkout's,0.032,0.000,0.045,0,0,812693
release-2.2,2026-12-24,a6bf198,signoff run signoff/argentite.toml --release on the build of signoff-12 beside the locked limits (30 min): SIGNOFF PASS (30 checks; record 18 of 18; goals with the power goals; nothing open); then make -j3 handoff on the same layout and reports: 26 files and MANIFEST; 292 input paths and output slacks per corner equal to sign-off's; pinout equal to release 1.3's; revision ties 0x0500; test-handoff fails its 16 bad cases once the flipped-bit case reads 0x0500 (3958c4c),0.032,0.000,0.045,0,0,812693
fn-13,2026-12-24,1e48645,locked testbench on release 1.3's RTL with +revision=201; signoff --only lock design bench: bench 15 of 18 (mute_fault; link_reset with no sample after a link reset; fb_reset 2293 against 1979),n/a,n/a,n/a,n/a,n/a,n/a
fn-14,2026-12-24,1e48645,release 1.4's RTL with the locked testbench and +revision=202; signoff --only lock design bench: 18 of 18,n/a,n/a,n/a,n/a,n/a,n/a
try-1.4,2026-12-24,uncommitted,first release 1.4 ECO (only the enable net's six readers moved) signed off in the main checkout: equiv and rtl FAIL on 81 registers (synthesis had a second copy of estimate_en & ~bist_active in an AND4); the committed ECO moves both,n/a,n/a,n/a,0,0,804202
signoff-l14,2026-12-24,b3d1e56,clean checkout beside the locked limits: make -C release-1 gds-1.3 gds-1.4 then make line-design-1.4 signoff-line-1.4 SIGNOFF_FLAGS=--record (61 min): SIGNOFF PASS argentite-1.4 (30 checks; frozen to release 1.3 but five spare flops; goals 3 of 3; record written); every own check of the line passes (clock report; current density; xcheck; latency 13; scan and 11 bad cases; frozen figures; leaf hold of five leaves; masks and bad cases); final DEF ffe3a693,0.032,0.000,0.026,0,0,804202
release-1.4,2026-12-24,b3d1e56,signoff run signoff/argentite-1.4.toml --release on the build of signoff-l14 beside the locked limits (26 min): SIGNOFF PASS argentite-1.4 (31 checks; frozen; record 17 of 17; nothing open),0.032,0.000,0.026,0,0,804202
timing-1.4,2026-12-24,7dda150,signoff run signoff/argentite-1.4.toml --only timing --out release-1/build/signoff/timing-1.4 on release 1.4's final layout (DEF ffe3a693) in the main checkout (3 min): SIGNOFF PARTIAL (only timing; parasitics corners electrical slack constrained clocks sdc exceptions pass); worst setup/hold by mode: func and bist 0.032/0.026; shift 1.682 (adc_sclk)/0.026; rfdac_data[6] in shift at slow arrives 9.20 ns after the clk_core edge (slack 20.497 against 29.70); read for the test guide,0.032,n/a,0.026,n/a,n/a,804202
