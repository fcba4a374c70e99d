run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
001,7614203 without placement repair,detailed placement,-66.0,-93.6,25.6,0.0995,not routed,16233,66408,001-placement-without-setup-repair.rst
002,7614203,detailed placement,0 (worst +17.1),0,25.6,0.0995,not routed,16219,65980,002-placement-repair-rebuilds-logic.rst
003,d8d9efe,detailed placement,0 (worst +21.7),0,25.1,0.0989,not routed,16272,66791,003-placement-baseline.rst
004,03d5713,signoff (routed),+5.7,0,+10.6 (FF),0,1195 DRC markers in 2 rules,10196 cells area,62246 synthesized,004-first-routed-signoff.rst
005,e72fab6,signoff (routed),+1.3,0,+9.9 (FF),0,0,10112 cells area,62246 synthesized,005-power-grid-drc-and-signoff-pass.rst
006,163d885 and 2762000,signoff timing (routed run 005 layout after the ECO stage),+2.25,0,+9.92 (FF),0,0 (routing and drc checks),16897 cell area,74503 in the layout,006-flow-extraction-and-eco.rst
007,e631920,RTL bench (lock design bench coverage mutants),not routed,not routed,not routed,not routed,not routed,15504 synthesized,66128 synthesized,007-latency-admission.rst
008,09d55eb,signoff (routed),+14.7,0,+12.1 (FF),0,0,10752 cells area,65864 synthesized,008-closure-of-the-admission-rtl.rst
010,1356d75,release (clean rebuild and release run),+14.7,0,+12.1 (FF),0,0,10752 cells area,65864 synthesized,010-release-1.0.rst
011,1356d75,layout account of the release 1.0 layout,+14.3 (flow),0,+12.1 (flow FF),0,0,10752 cells area,77859 in the layout,011-accounting-of-release-1.0.rst
012,81b4e76 (layouts A to O),routed variants of the hold repair and wire estimates,+11.94 (layout E),0,+7.79 (layout E FF),0,not run,10235 cells area (O),71800 in the layout (O),012-hold-repair-and-wire-estimates.rst
013,ca5cc5c to 6f5ad58,size and Vt recovery and the fixes found at sign-off,+7.1 (6f5ad58),0,+6.4 (6f5ad58 FF),0,0,10168 cells area,71861 in the layout,013-size-and-vt-recovery.rst
014,6f5ad58,release 1.1 (clean rebuild with record and release run),+7.1,0,+6.4 (FF),0,0,10168 cells area,71861 in the layout,014-release-1.1.rst
015,05bd2eb and 84db976,fast-corner arcs on the 1.1 netlist; first layout of the revision field,+6.2 (flow; -4.3 with the revision RTL),0,+6.4 (flow FF; +7.0 with the revision RTL),0,0,10168 cells area (1.1 netlist),71861 (73189 with the revision RTL),015-fast-corner-arcs-and-revision-field.rst
016,8239059 to e0172e9,spare cells and three ways of clocking their flops; integration layout,+6.6 (sign-off),0,+6.8 (sign-off FF),0,0,10338 cells area (10215 without spares),73367 in the layout (72317 without spares and ties),016-spare-cells.rst
017,1f4eba5 and 8f6ea3c,scan_en timed in shift mode at sign-off,+4.82 ns (shift SS),0,+6.8 (shift FF; scan_en at least +48),0,0,10338 cells area,73367 in the layout,017-scan-enable-at-sign-off.rst
018,8c5183d,release 1.2 (clean rebuild with record),+6.6,0,+6.8 (FF),0,0,10338 cells area,73367 in the layout,018-release-1.2.rst
019,0d7231d to 5a9e28f,metal-only ECO of revision 0x02 on the 1.2 final database (three trials),+5.67 (sign-off),0,+6.81 (sign-off FF),0 (75 nets routed alone),0,10338 cells area (unchanged),73367 (unchanged; 27 spares in use),019-metal-eco-stage.rst
020,810dbc6,release 1.3 (ECO whole run with record; clean checkout make signoff-1.3),+5.67,0,+6.81 (FF),0,0,10338 cells area,73367 in the layout,020-release-1.3.rst
021,1455fec and bd51157,release 1.3 signed off (ECO synthesis with the 1.2 operator choices; clean checkout make signoff and make release of 1.2 and 1.3),+5.67,0,+6.81 (FF),0,0,10338 cells area,73367 in the layout,021-release-1.3-signed-off.rst
022,1455fec (layouts of run 021),trace of the 1.3 worst setup path (analysis of both sign-off runs),+5.67 (1.3; the same path +10.51 on 1.2),0,not examined,not examined,not examined,not examined,not examined,022-trace-of-the-eco-setup-path.rst
023,bfef091 to 0f3c3ae (build/grade trials),trial of the 1.3 RTL at 813.8 ps: synthesis structures and the ingress gate (placement to global route),-77.5 at placement (1.2 settings); -12.7 at global route (best),-29212 at placement (1.2 settings),not examined,2 tracks (global route),0 (one trial routed),11389 cells and macros less 6669 (best at global route),79479 (best at global route),023-grade-trial.rst
024,0f3c3ae,RTL changes of the grade through routing (accumulator masks; term operand pick),+7.0 (flow at SS),0,+8.2 (flow FF),2 tracks (global route),0,11273,79977,024-grade-rtl-closure.rst
025,fc80815 (build of run 024),release 2.0: whole sign-off with record and release run of matlock_nce_1229; own checks and views,+6.14 (sign-off SS),0,+8.23 (sign-off FF),0,0,11273,79977,025-release-2.0.rst
026,fc80815 (clean checkout),make signoff and make release of 1.2 1.3 and 2.0 from an empty build,+6.60 / +5.67 / +6.14 (sign-off SS),0,+6.81 / +6.81 / +8.23 (sign-off FF),0,0,10338 / 10338 / 11273,73367 / 73367 / 79977,026-clean-checkout-of-1.2-1.3-2.0.rst
027,98ebbc7 (build/lanes3),trial of the 1.3 RTL at LANES = 3: outline; placement to global route and a routed trial with a whole sign-off run,+0.9 at global route; +7.0 routed (flow SS); +7.1 (sign-off SS),0,+7.4 (sign-off FF),2 (global route),0,12178,85914,027-lanes3-trial.rst
028,181c66e,three-lane admission rules (model and bench; synthesis),not examined,not examined,not examined,not examined,not examined,not examined,79307 (synthesis),028-lanes3-admission.rst
029,181c66e (build/lanes3),release 3.0: whole sign-off with record and release run of matlock_nce_lanes3; own checks and views,+7.02 (sign-off SS),0,+8.31 (sign-off FF),0,0,12302,87551,029-release-3.0.rst
030,3515b90 (four layouts rebuilt),structure check of matlock_nce; matlock_nce-eco; matlock_nce_1229 and matlock_nce_lanes3 with hwdata[31:8] alone allowed unread,not examined,not examined,not examined,not examined,not examined,not examined,not examined,030-unread-input-allowance.rst
031,6964365,admission model: rates of bundles of 1 to 6 elements back to back at two and three lanes,not examined,not examined,not examined,not examined,not examined,not examined,not examined,031-short-bundle-rates.rst
032,a94b39a (1.2 and 1.3) and 02aed30 (3.0),admission mend: model and bench; layouts of 1.2; 1.3; 2.0 and 3.0; whole sign-off with record of 1.2; 1.3 and 3.0,+7.12 (1.2) +7.05 (1.3) +7.04 (3.0) at sign-off SS; -20.5 (2.0 at 813.8 ps),0 (1.2; 1.3; 3.0),+7.82 (1.2) +7.30 (1.3) +5.57 (3.0) at sign-off FF,0,0,10339 (1.2) 10288 (1.3) 12467 (3.0),73444 (1.2) 73165 (1.3) 88751 (3.0),032-admission-mend.rst
033,c172fc1 (build/grade),release 2.0 with the admission mend as a netlist ECO of its synthesis: new syntheses and ECO layouts at 813.8 ps; whole sign-off with record; own checks and views; release runs of 2.0 and 1.3,+9.09 (sign-off SS),0,+6.72 (sign-off FF),0,0,11315,80093,033-grade-netlist-eco.rst
034,a94b39a (RTL) and 70f101b (clean checkout),mutant proofs on the mended RTL; shift margins of scan_en on the sign-off timing of run 032; make signoff of 1.2; 1.3; 3.0 and 2.0 from a clean checkout,+7.12 (1.2) +7.05 (1.3) +7.04 (3.0) +9.09 (2.0) at sign-off SS,0,+7.82 (1.2) +7.30 (1.3) +5.57 (3.0) +6.72 (2.0) at sign-off FF,0,0,10339 (1.2) 10288 (1.3) 12467 (3.0) 11315 (2.0),73444 (1.2) 73165 (1.3) 88751 (3.0) 80093 (2.0),034-mutant-proofs-and-clean-checkout.rst
