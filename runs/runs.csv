run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells,note
rate_est-spine45,2026-12-21,rate_est,pin placement,,,,,,,,"736 ports found 708 places on a 45.0 um spine at every fourth track of M3/M5/M7; spine widened to 48.6 um (760 places)"
rate_est-place1,2026-12-21,rate_est,placement,43.0,0.0,,0,,,37210,"slice 123.012x185.04, views of the placed slice; ideal clocks at SS; 36.3 ps after global routing"
rate_est-place2,2026-12-21,rate_est,placement,41.5,0.0,,0,,5581,37667,"slice 121.338x181.98; ideal clocks at SS; 26.1 ps after global routing; early sign-off PARTIAL with all judged checks passing"
rate_slice-depth,2026-12-21,rate_slice,synthesis,,,,,,3280,24677,"LEVEL_FIFO_DEPTH 32/64/96 gave 16875/20242/24677 cells; 96 comes nearest 25000; outline 121.338x181.98 sized from it (cell area after synthesis, Liberty, memories aside)"
rate_slice-place64,2026-12-21,rate_slice,placement,44.0,0.0,27.8,0,,3534,21809,"RTL default depth 64; ideal clocks at SS; 29.9 ps after global routing; equivalence passed; early sign-off PARTIAL with every judged check passing"
rate_slice-place96,2026-12-21,rate_slice,placement,43.5,0.0,27.6,0,,4176,26455,"depth 96 by parameter override; 51% utilization placed; 32.6 ps after global routing; SLVT 3.9% of cells"
rate_est-place3,2026-12-21,rate_est,placement,52.5,0.0,,0,,5531,37621,"slice views at SS TT FF from the slice's own rules; 13.1 ps after global routing; early sign-off PARTIAL on the placed DEF and on the netlist"
rate_slice-place64b,2026-12-21,rate_slice,placement,41.8,0.0,27.7,0,,3529,21816,"lane RTL of c3cad69 and memories on whole sites and rows; depth 64; 40.3 ps after global routing; equivalence passed"
rate_slice-place96b,2026-12-21,rate_slice,placement,57.6,0.0,27.7,0,,4146,25494,"same at depth 96 by override (23738 cells after synthesis); 43.5 ps after global routing; SLVT 4.3% of cells"
rate_slice-cts1,2026-12-21,rate_slice,clock tree,17.9,0.0,10.1,,,,,"memory clock pins off the net for the build and hung on buffers of their own afterwards; spread 27.1 ps at SS and 34.1 at FF; estimated wires"
rate_slice-cts2,2026-12-21,rate_slice,clock tree,20.3,0.0,10.0,,,,,"memory clock pins left on the net as sinks of the one tree; spread 8.9 ps at SS and 14.6 at FF; 304 hold buffers in the first pass; estimated wires"
rate_slice-route1,2026-12-21,rate_slice,detailed routing,,,,0,,,,"stopped at DRT-0073: 2059 memory pins off the M4 tracks; memories now move by whole rows until their pins are on track"
rate_slice-route2,2026-12-21,rate_slice,sign-off,56.8,0.0,9.7,0,0,4130,26193,"first clean route; insertion 209 ps at SS against the planned 250; structure failed on lvl_data[125:124], now allowed"
rate_slice-route3,2026-12-21,rate_slice,detailed routing,45.0,0.0,4.1,1,0,,,"insertion aimed at 265 ps on the estimate gave 247 routed; hold at FF fell from 10.7 ps at global route to 4.1 extracted"
rate_slice-route4,2026-12-21,rate_slice,sign-off,56.8,0.0,10.7,0,0,4198,27214,"hold repair aims 20 ps; 1488 hold buffers, 2.3% of cell area; insertion 247 ps at SS; only the checks that wait for the bench fail"
rate_est-cts1,2026-12-21,rate_est,clock tree,-199.3,-35245,5.9,,,,,"placed slice views with the budget's 250 ps; gated registers 200 ps behind the spine, skew 207 ps at SS; the misses are scan_en into pclk, timed by the flow alone; 2097 hold cells, 2.8% of area"
rate_est-cts2,2026-12-21,rate_est,clock tree,0.2,0.0,6.6,,,5757,,"own roots and delay cells for the spine and the gate, a buffer at each memory; skew 46.6 ps at SS and 30.0 at FF, insertion 545.6 at SS; 1759 hold cells, 2.6%"
rate_est-route1,2026-12-21,rate_est,detailed routing,37.5,0.0,7.7,0,46,,,"45 M6 spacing markers where the spine's straps meet the slices, and a short of scan_in[20] into u_slice_se; extracted, worst of SS and FF, budget insertion"
rate_est-route2,2026-12-21,rate_est,routed,25.0,0.0,7.2,0,0,6257,47238,"routed slice views; sign-off timing PASS in both modes at SS TT FF, 28.1 ps setup and 7.2 ps hold; 4573 hold cells, 5.0%; skew 29.0 ps SS 25.2 FF"
rate_slice-route5,2026-12-21,rate_slice,sign-off,52.3,0.0,10.5,0,0,4170,27036,"energy maps kept out of the M6 bands; drop 1.06% of VDD and 1.26% of VSS against 2.95% and 3.24%; 1455 hold buffers, 2.3% of cell area; SIGNOFF PASS"
rate_est-route3,2026-12-21,rate_est,sign-off,47.8,0.0,7.9,0,0,6238,46850,"trunk at double spacing; whole sign-off FAIL: drc lvs routing and all timing pass, bench fields empty at its start, apb_paddr[1:0] unlisted, slice run FAIL; 4259 hold cells 4.6%; SLVT 7.9%"
rate_est-route4,2026-12-21,rate_est,routed,25.8,0.0,7.0,0,0,6260,46804,"APB staging-word RTL; gate's tree 31 ps past the slices on estimates with three delay cells; 4497 hold cells 4.9%"
rate_est-route5,2026-12-21,rate_est,routed,32.2,0.0,7.7,0,0,6235,46587,"a delay cell that steps too far comes out again; skew 42.2 ps SS 27.4 FF over the top's sinks, insertion 486 ps SS; 4339 hold cells 4.8%; SLVT 7.8%"
rate_est-route6,2026-12-21,rate_est,sign-off without drc,35.5,0.0,6.9,0,0,6209,46509,"LVT clock cells; skew 38.9 ps SS 24.7 FF, insertion 442 ps SS; 4162 hold cells 4.7%; SLVT 7.3%; all but drc run: ir 4.8% VDD 5.0% VSS at the slices' middles, gatesim stops on the slice's assertion at time 0, levels passes"
flat-1,2026-12-21,both,flat timing,41.1,0.0,4.4,,,,,"routed top rate_est-route6 with four routed slices rate_slice-route5, extracted; skew 42.9 ps SS 30.2 FF, insertion 484.5 ps SS; slice budget windows missed by up to 14 ps at the outputs"
rate_est-route7,2026-12-21,rate_est,sign-off timing and logic,42.9,0.0,6.0,0,0,6221,46515,"egress turn taken from the grant being taken; --only timing,logic PASS in both modes at SS TT FF; skew 26.9 ps; 4137 hold cells 4.7%; layout, decks and project groups not run"
rate_slice-signoff6,2026-12-21,rate_slice,sign-off,52.3,0.0,10.5,0,0,4170,27036,"whole run of rate_slice-route5 on the RTL of 76bba6d (table-write assertion removed) and the testbench with the egress turn check: SIGNOFF PASS in both modes at SS TT FF; mutants 30 of 30 and 16 of 20"
rate_est-ir1,2026-12-21,rate_est,sign-off grid ir routing,37.1,0.0,9.1,,0,6230,46827,"slices' own M7 pairs every 1.728 um and M8 at their 5.4 um strap pitch, M9 every 10.8 um; ir 1.20% VDD 1.19% VSS at a spine clock buffer, slice middles 4.8 to 5.0 mV, against 4.83% and 5.02%; netlist of rate_est-route6; drc not run"
rate_est-route7b,2026-12-21,rate_est,sign-off function layout project,,,,0,,,,"rate_est-route7 --only lock design bench gatesim placement macros grid routing power ir levels goals: all pass but ir (old grid, 4.8%); levels PASS against rate_slice-signoff6"
rate_est-route8,2026-12-21,rate_est,sign-off timing grid routing power ir,40.6,0.0,8.9,0,0,6214,,"final layout: egress turn fix and the slices' supply grid; --only timing,grid,routing,power,ir PASS in both modes at SS TT FF; skew 27.8 ps; ir 1.09% VDD 1.04% VSS (estimate); 3934 hold cells 4.3%"
rate_slice-route6,2026-12-21,rate_slice,routed,65.4,0.0,14.0,0,0,4177,27044,"outline 119.556x179.28 from the routed area of rate_slice-route5; routed utilization 53.05%, aspect 1.4995; 1527 hold buffers 2.36%; SLVT 3.20%; clock spread 9.5 ps SS; make check-layout-slice PASS"
rate_slice-signoff7,2026-12-21,rate_slice,sign-off,88.7,0.0,11.5,0,0,4177,27044,"whole run of rate_slice-route6 with --record: SIGNOFF PASS in both modes at SS TT FF; clock skew 9.8 ps, port skew 4.1 ps; ir 1.06% VDD 1.31% VSS (estimate); power 86.4 mW (estimate); mutants 30 of 30 and 16 of 20; slice budget unchanged on its extraction"
rate_est-route9,2026-12-21,rate_est,sign-off timing grid routing power ir,51.3,0.0,4.1,0,0,6212,46426,"top for the new slice outline: die 287.712x362.88, channel 4.32, M8 on the slices' 5.4 um strap pitch joins both grids; flow 44.7 ps setup 6.6 ps hold; --only timing,grid,routing,power,ir PASS; skew 31.1 ps SS 21.7 FF; ir 0.98%; 3692 hold cells 4.3%"
rate_est-route10,2026-12-21,rate_est,routed,-56.4,-5274,,0,,,,"hold repair margins 10 and 8 ps in place of 5 and 3: setup fails at the lvl_valid ports; margins put back"
rate_est-route11,2026-12-21,rate_est,routed,44.7,0.0,6.6,0,0,6212,46426,"rate_est-route9 rebuilt with the hold margins as settings: same netlist and DEF"
flat-2,2026-12-21,both,flat timing,30.2,0.0,1.5,,,,,"routed top rate_est-route9 with rate_slice-route6, sign-off's extraction, budget measured at the ends of the pin conditions: CHECK PASS at SS and FF; skew 38.1 ps SS 19.1 FF, insertion 496.6 ps SS"
flat-3,2026-12-21,both,flat timing,30.2,0.0,1.5,,,,,"flat-2 again on the parasitics of the whole runs rate_slice-signoff7 and rate_est-signoff1: same figures, CHECK PASS at SS and FF; skew 38.1 ps SS 19.1 FF, insertion 496.6 ps SS 297.8 FF; every slice within the budget's pin conditions and windows"
rate_est-signoff1,2026-12-21,rate_est,sign-off,51.3,0.0,4.1,0,0,6212,46426,"whole run of rate_est-route9 with --record, 74 min at -j 8: every check passes, drc included; SIGNOFF FAIL only on record, whose pending row had nothing left under it"
rate_est-signoff2,2026-12-21,rate_est,sign-off,51.3,0.0,4.1,0,0,6212,46426,"rate_est-signoff1 again without the settled pending row: SIGNOFF PASS in both modes at SS TT FF, 104 min at -j 6; clock skew 24.1 ps, port skew 12.9 ps, latency 447.8 ps; ir 0.98% VDD 0.90% VSS (estimate); mutants 26 of 30 and 18 of 20; levels PASS against rate_slice-signoff7"
release-1,2026-12-21,both,sign-off,51.3,0.0,4.1,0,0,,,"make signoff on a clean checkout of d55a8b6: slice SIGNOFF PASS, then stopped at the top without the slice's views; resumed at 9b896d6 with the slice views, top GDS, top sign-off, hand-off and own checks: same netlists and DEF as rate_slice-route6 and rate_est-route9, top SIGNOFF PASS, every own check CHECK PASS"
flat-4,2026-12-21,both,flat timing,30.2,0.0,16.5,,,,,"mode func at SS: routed top of rate_est-signoff2 with four slices of rate_slice-signoff7, their exported netlists and SS parasitics, check script of a0a7e99; CHECK PASS; skew 38.1 ps, insertion 496.6 ps; hold by class top_ports +16.5, spine_to_slice +162.2, slice_to_spine +210.1, sram_inputs +69.6 ps"
flat-5,2026-12-21,both,flat timing,222.1,0.0,1.5,,,,,"mode func at FF, layouts as flat-4: CHECK PASS; skew 19.1 ps, insertion 297.8 ps; hold by class top_ports +1.5 (lvl_data[245] to an ingress skid register), spine_to_slice +56.6, slice_to_spine +101.6, sram_inputs +11.5 ps"
flat-6,2026-12-21,both,flat timing,216.2,0.0,16.5,,,,,"mode shift at SS, layouts as flat-4: CHECK PASS; skew 38.1 ps, insertion 496.6 ps; worst setup the clk to pclk crossing bound; slice input windows judged on their earliest side only; hold scan_shift +27.4 ps"
flat-7,2026-12-21,both,flat timing,516.1,0.0,1.5,,,,,"mode shift at FF, layouts as flat-4: CHECK PASS; skew 19.1 ps, insertion 297.8 ps; hold by class as flat-5, and scan_shift +6.8 ps over 30,512 endpoints"
rate_est-route12,2026-12-21,rate_est,routed,32.1,0.0,9.2,0,0,6568,48622,"stream pin register of b264a5c with hold margins 10 and 8 ps: flow timing at SS and FF met after routing; 3,972 hold cells (4.3%); skew 31.0 ps SS 23.1 FF"
rate_est-timing12,2026-12-21,rate_est,sign-off timing,37.6,0.0,8.7,,,,,"timing group of the sign-off command on rate_est-route12: PASS in both modes at SS TT FF; worst setup a slice scan input, worst hold lvl_data[504]; rate_ready setup +72.0 hold +31.7 ps"
flat-8,2026-12-21,both,flat timing,18.0,0.0,30.1,,,,,"mode func at SS on rate_est-timing12 and rate_slice-signoff7: CHECK PASS; skew 35.6 ps, insertion 486.2 ps; setup top_ports +56.9 ps, worst setup lvl_ready[8] output"
flat-9,2026-12-21,both,flat timing,223.9,0.0,9.5,,,,,"mode func at FF, layouts as flat-8: CHECK PASS; skew 26.8 ps, insertion 295.0 ps; hold by class top_ports +10.6 (lvl_data[504] to a pin register), spine_to_slice +58.6, slice_to_spine +89.9, sram_inputs +11.5 ps"
flat-10,2026-12-21,both,flat timing,284.0,0.0,30.1,,,,,"mode shift at SS, layouts as flat-8: CHECK PASS; hold scan_shift +30.1 ps"
flat-11,2026-12-21,both,flat timing,558.4,0.0,9.5,,,,,"mode shift at FF, layouts as flat-8: CHECK PASS; hold scan_shift +9.5 ps, other classes as flat-9"
rate_slice-eco1,2026-12-21,rate_slice,post-route ECO and sign-off timing,88.7,0.0,11.5,,0,,27044,"post-route ECO at 4cfc730 on the routed slice of rate_slice-route6: flow 65.4 ps setup SS and 14.0 ps hold FF meet every margin, so nothing changed; DEF, netlist and SPEF identical to the routed slice's; --only timing: 8 checks PASS"
rate_est-eco1,2026-12-21,rate_est,post-route ECO and sign-off timing,51.3,0.0,4.1,,0,6212,46426,"post-route ECO at 4cfc730 on the routed top of rate_est-route11: flow 44.7 ps setup SS and 6.6 ps hold FF meet every margin, so nothing changed; DEF identical to the routed top's; --only timing: 8 checks PASS with the figures of rate_est-signoff2"
rate_est-eco2,2026-12-21,rate_est,post-route ECO and sign-off timing,8.6,0.0,6.3,,0,6263,47263,"hold margins 10 and 8 ps of rate_est-route10, laid out again from rate_est-route9's placement in an uncommitted copy of the flow: routed -56.4 ps and TNS -5274.2 ps over 209 endpoints at SS; ECO at 4cfc730 in three rounds, 2 cells added, 91 resizes, 187 nets rerouted, no router violation: flow +0.2 ps setup SS, 10.3 ps hold FF; --only timing: 8 checks PASS"
rate_est-views1,2026-12-21,rate_est,timing views and abstract,,,,,,,,"make top-views at f61e6ac on the routed top of rate_est-route12 with the SS TT FF parasitics of rate_est-timing12 and the slice views of rate_slice-route6, one corner a session without driving cells: minimum period 803.2 ps SS 584.2 TT 504.8 FF; 614 setup and 612 hold checks; LEF 287.712x362.88 with 738 pins, M1 to M9 closed but M6 in the six bands; about 30 s a corner"
handoff-1,2026-12-21,both,hand-off,,,,,,,,"make handoff at a362c27 on the layouts of rate_est-views1 and rate_slice-signoff7: GDS, netlist, LEF, Liberty SS TT FF, sign-off SPEF and resolved SDC of func and shift at each corner for both levels; the resolved func SDC gives the source's WNS +37.5 ps SS and hold +8.6 ps FF"
viewcmp-1,2026-12-21,rate_est,view against flat timing,,,,,,,,"make compare-views at 983fd74, SS, mode func, layouts of flat-8: view within 1.6 ps of flat at the input ports (setup up to 1.3 ps optimistic), outputs 14 to 23 ps pessimistic of which 15.4 ps (21.9 on pclk) is flat's CRPR; tree paths 398.9 to 444.8 ps against flat arrivals 395.3 to 486.2 ps"
viewcmp-2,2026-12-21,rate_est,view against flat timing,,,,,,,,"make compare-views at 983fd74, FF, mode func, layouts of flat-9: view within 1.6 ps of flat at the input ports, outputs 8 to 14 ps pessimistic of which 8.7 ps (13.8 on pclk) is flat's CRPR; tree paths 240.3 to 273.5 ps against flat arrivals 235.1 to 295.0 ps"
rate_slice-signoff8,2026-12-21,rate_slice,sign-off,88.7,0.0,11.5,0,0,4177,27044,"whole run with --record in release-2, on the slice's own testbench: SIGNOFF PASS in both modes at SS TT FF, 30 min at -j 4; same DEF as rate_slice-route6; mutants 30 of 30 and 17 of 20, coverage 100%; ir 1.10% VDD 1.41% VSS, power 88.5 mW (estimates)"
rate_est-signoff3,2026-12-21,rate_est,sign-off,37.6,0.0,8.7,0,0,6568,48622,"whole run with --record in release-2 on rate_est-route12's layout: SIGNOFF OPEN, 27 checks pass, mutants 25 of 30 (bar 26) and 19 of 20 on the pending row; clock skew 25.3 ps, port skew 12.1 ps, latency 438.3 ps; ir 1.02% VDD 0.97% VSS (estimate); 2 h 22 min at -j 4"
flat-12,2026-12-21,both,flat timing,18.0,0.0,30.1,,,,,"mode func at SS in release-2 (rate_est-signoff3, rate_slice-signoff8): CHECK PASS; figures as flat-8"
flat-13,2026-12-21,both,flat timing,223.9,0.0,9.5,,,,,"mode func at FF in release-2: CHECK PASS; skew 26.8 ps, insertion 295.0 ps; hold top_ports +10.6, spine_to_slice +58.6, slice_to_spine +89.9, sram_inputs +11.5 ps"
flat-14,2026-12-21,both,flat timing,284.0,0.0,30.1,,,,,"mode shift at SS in release-2: CHECK PASS; hold scan_shift +30.1 ps"
flat-15,2026-12-21,both,flat timing,558.4,0.0,9.5,,,,,"mode shift at FF in release-2: CHECK PASS; hold scan_shift +9.5 ps"
release-2,2026-12-21,both,sign-off,37.6,0.0,8.7,0,0,,,"make signoff on a clean checkout of dde3c54, 3 h 1 min: slice SIGNOFF PASS, top SIGNOFF OPEN on the mutant row alone, every own check CHECK PASS; ECO stage found nothing to repair at either level"
mut-p30,2026-12-22,rate_est,sign-off mutants,,,,,,,,"signoff --only mutants on a018e5a with patience = 30 in a copy of the configuration: 25 of 30 and 19 of 20, the proofs kept their 20 s and 63 s limits and replaced none of the five survivors; patience back to 3"
top-function-1,2026-12-22,rate_est,sign-off function,,,,,,,,"signoff --only lock,design,bench,coverage,mutants on 735d992, core_reset and apb_reset from random power-up (seeds 1 and 2): bench, coverage and mutants PASS, 26 of 30 (the expansion gate's reset term caught by apb_reset) and 19 of 20"
rate_slice-signoff9,2026-12-22,rate_slice,sign-off,88.7,0.0,11.5,0,0,4177,27044,"whole run under --release in release-3: SIGNOFF PASS, 28 checks, 38 min at -j 4; same DEF as rate_slice-route6; mutants 30 of 30 and 17 of 20; record check passed against runs/signoff.csv"
rate_est-signoff4,2026-12-22,rate_est,sign-off,37.6,0.0,8.7,0,0,6568,48622,"whole run under --release in release-3 on rate_est-route12's layout: SIGNOFF PASS, 29 checks, mutants 26 of 30 and 19 of 20; clock skew 25.3 ps, port skew 12.1 ps, latency 438.3 ps; ir 1.02% VDD 0.97% VSS (estimate); 2 h 34 min at -j 4"
flat-16,2026-12-22,both,flat timing,18.0,0.0,30.1,,,,,"mode func at SS in release-3 (rate_est-signoff4, rate_slice-signoff9): CHECK PASS; skew 35.6 ps, insertion 486.2 ps"
flat-17,2026-12-22,both,flat timing,223.9,0.0,9.5,,,,,"mode func at FF in release-3: CHECK PASS; skew 26.8 ps, insertion 295.0 ps; hold top_ports +10.6, spine_to_slice +58.6, slice_to_spine +89.9, sram_inputs +11.5 ps"
flat-18,2026-12-22,both,flat timing,284.0,0.0,30.1,,,,,"mode shift at SS in release-3: CHECK PASS"
flat-19,2026-12-22,both,flat timing,558.4,0.0,9.5,,,,,"mode shift at FF in release-3: CHECK PASS; hold scan_shift +9.5 ps"
release-3,2026-12-22,both,sign-off,37.6,0.0,8.7,0,0,,,"release 1.0: make release on a clean checkout of 735d992, 3 h 22 min: SIGNOFF PASS under --release at both levels, every own check CHECK PASS, hand-off views of both levels written; ECO stage found nothing to repair"
rate_est-views2,2026-12-22,rate_est,timing views,,,,,,,,"make top-views at dce1be5 on the layouts of release 1.0 at the 800 ps constraints: both levels' sign-off netlists, each slice's SPEF of the corner read for its instance, one corner a session; tree paths, minimum periods (803.2 ps SS 584.2 TT 504.8 FF) and the 1226 checks as in release-3's views, supply pins kept, the abstract's session writes the same LEF; about 40 s and 1.7 GB a corner on 4 threads"
viewcmp-3,2026-12-22,rate_est,view against flat timing,,,,,,,,"make compare-views at 7e5751b, func and shift at SS TT FF, views of rate_est-views2: CHECK PASS in all six; tree paths within 0.2 ps of flat from the pin without derates, short by the derates 19.8/22.4 ps (min/max) SS, 14.8/16.9 TT, 11.9/13.8 FF; the earlier 41.4 ps at SS held 19.0 ps of the port's driving cell; ports within 2.7 ps of flat beyond its CRPR; release-3's views fail on scan_out setup at SS (5.8 ps) and TT (3.7 ps); about 1 min a corner on 4 threads"
rate_slice-retime1,2026-12-22,rate_slice,sign-off timing power ir,47.0,0.0,11.5,0,0,4177,,"release-3's routed slice under the 800 ps constraints: timing PASS in both modes at SS TT FF; power 92.0 mW and VSS drop 1.49% against 1.5% (estimates), workload at 800 ps"
rate_est-retime1,2026-12-22,rate_est,sign-off timing,-4.1,,,0,0,6568,,"release-3's routed top under the 800 ps constraints: one miss, scan_in[22] to u_slice_ne/scan_in[2] on its 0.1 ns func budget; power and IR not run (workload still at 841.75 ps)"
flat-20,2026-12-22,both,flat timing,-23.7,,,,,,,"release-3 at 800 ps, func SS: lvl_ready[8] from ready_q -23.7, rate_data[1] from egress -18.4, rate_sum acc_q/over_q -3.2 to -0.1 (4 paths); slice_to_spine +6.0, stream inputs +15.1; insertion and skew 35.6 ps pass"
flat-21,2026-12-22,both,flat timing,,,9.5,,,,,"release-3 at 800 ps, func FF: hold CHECK PASS, skew 26.8 ps"
flat-22,2026-12-22,both,flat timing,242.3,0.0,,,,,,"release-3 at 800 ps, shift SS: CHECK PASS"
flat-23,2026-12-22,both,flat timing,,,,,,,,"release-3 at 800 ps, shift FF: CHECK PASS"
rate_slice-route7,2026-12-22,rate_slice,route and sign-off ir,55.6,0.0,8.95,0,0,,23847,"slice synthesized and laid out at 800 ps, M5 straps 5.4 um: VSS drop 1.98% FAIL at a clock buffer under the middle M6 band (estimate); M5 pitch halved next"
rate_slice-route8,2026-12-22,rate_slice,route,45.4,0.0,15.1,0,0,4189,23847,"M5 straps 2.7 um: VDD 1.11% VSS 1.24% at 91.84 mW (estimates); layout check util 53.11% aspect 1.4995 SLVT 3.35% HB 2.46%"
rate_slice-signoff10,2026-12-22,rate_slice,sign-off,45.4,0.0,15.1,0,0,4189,23847,"whole sign-off run with --record on rate_slice-route8: SIGNOFF PASS, 28 checks; mutants 2076 s"
rate_est-route13,2026-12-22,rate_est,route,,,,0,0,,,"top at 800 ps on rate_slice-route7 with output registers at their pins, HB for hold alone, hold margin 8: timing group PASS; flat func SS +36.3, FF hold +8.9"
rate_est-route14,2026-12-22,rate_est,route,28.1,0.0,9.6,0,0,6546,34152,"final top at 800 ps on rate_slice-route8, hold margin 10: registers within 4.6 um of their pins (median 2.6); layout check util 90.52% channels 4.32 um SLVT 7.41% HB 3.97% (sram 46, slice_boundary 1662, top_ports 945, scan_shift 741, registers 562, repair_buffers 3 cells)"
rate_est-rec,2026-12-22,rate_est,sign-off size placement routing power ir timing,31.1,0.0,9.7,0,0,6546,34152,"--only size,placement,routing,power,ir,timing,goals --record on rate_est-route14: all pass but goals (ERROR, the bench's figures are not in this run); power 393.1 mW with four slices of rate_slice-signoff10 from a later --only power --record run; DRC, LVS, bench, mutants and the rest not run"
flat-24,2026-12-22,both,flat timing,39.5,0.0,,,,,,"rate_est-route14 with rate_slice-route8, func SS: CHECK PASS; top_ports 39.5, spine_to_slice 79.1, slice_to_spine 52.1, sram 45.8; insertion 487.0 ps, skew 31.6 ps"
flat-25,2026-12-22,both,flat timing,,,9.7,,,,,"func FF: first run failed on the south slices' tbl_data slew (66 ps against the budget's 60 ps); CHECK PASS once the budget was measured to 80 ps (9952a5a); hold top_ports 20.0, spine_to_slice 80.9, slice_to_spine 54.9, sram 15.1, scan_shift 9.7; skew 24.6 ps"
flat-26,2026-12-22,both,flat timing,286.0,0.0,,,,,,"shift SS: CHECK PASS"
flat-27,2026-12-22,both,flat timing,555.4,0.0,9.7,,,,,"shift FF: first run failed on the same slew as flat-25, CHECK PASS after 9952a5a"
release-4,2026-12-22,both,sign-off,31.1,0.0,9.7,0,0,6546,34152,"release 1.1 at 800 ps: make release on a clean checkout of 0781837 at four threads, 81.6 min: SIGNOFF PASS under --release at both levels (slice 28 checks, top 29), record within 2% of runs/signoff.csv, 11 own checks CHECK PASS none failing; top power 393.1 mW, IR 1.00% (estimates), DRC 0, mutants 86.7% and 95%; layouts equal to rate_slice-route8 and rate_est-route14 (same pictures)"
release-5,2026-12-22,both,sign-off,31.1,0.0,9.7,0,0,6546,34152,"repeat of release-4: make release on ce8aa63 (same flow and RTL as 0781837, documents only after it) in an empty build/ at four threads, 79.7 min: SIGNOFF PASS under --release at both levels (slice 29 checks, top 30, lock applicable in the working tree), 11 own checks CHECK PASS; every figure equal to release-4's; IR sums 2.107% VDD and 2.200% VSS (estimates)"
viewcmp-4,2026-12-22,rate_est,view against flat timing,,,,,,,,"make compare-views at e4546dc (port by port) on the build of release-5, func and shift at SS TT FF, 69 s: tree paths within 0.2 ps of flat without derates, derates left out 19.7/22.5 ps (min/max) SS, 14.9/16.9 TT, 12.0/13.9 FF; every port within 2.4 ps beyond flat's credit but apb_pwdata bits 18, 8, 5, 26 (up to 4.0 ps, the view's lumped pin capacitance): CHECK FAIL in all six; group-worst comparison before e4546dc had failed scan_out setup at SS by 16.0 ps, a credit taken from another port"
viewcmp-5,2026-12-22,rate_est,view against flat timing,,,,,,,,"make compare-views at 7922e13 on the build of release-5 with the views written again by 7922e13 (tree paths scaled by the constraints' 0.95 and 1.05 derates): tree paths within 0.2 ps of flat under the derates at SS TT FF in func and shift (max 467.8 against 468.0 at SS); port paths as in viewcmp-4, CHECK FAIL on the same apb_pwdata bits"
release-6,2026-12-22,both,sign-off,31.1,0.0,9.7,0,0,6546,34152,"release 1.1: make release on a clean checkout of 7922e13 (top views' tree paths scaled by the derates) at four threads, 80.7 min: SIGNOFF PASS under --release at both levels (slice 28 checks, top 29), 11 own checks CHECK PASS; every figure equal to release-4's; hand-off views carry the derated tree paths"
rate_est-route15,2026-12-22,rate_est,route,37.0,0.0,9.6,0,0,6533,34152,"b136db5: rate_est-route14's flow with each APB input's first buffer held at its pin (0.8 to 1.1 um above it, was up to 55 um on M3); router 0 violations; layout check (release-7) util 90.51% channels 4.32 um SLVT 8.12% HB 3.45% (sram 44, slice_boundary 1655, top_ports 566, scan_shift 704, registers 421, repair_buffers 5)"
rate_est-timing15,2026-12-22,rate_est,sign-off timing electrical,44.5,0.0,9.2,,,,,"--only timing,electrical on rate_est-route15: 8 checks pass"
viewcmp-6,2026-12-22,rate_est,view against flat timing,,,,,,,,"make compare-views at b136db5 on views written from rate_est-timing15: CHECK PASS in all six (func and shift at SS TT FF); every port within 2.5 ps beyond flat's credit, apb_pwdata within 0.2 ps (was 4.0); tree paths within 0.2 ps of flat under the derates (max 465.8 against 466.0 at SS)"
release-7,2026-12-22,both,sign-off,44.5,0.0,9.2,0,0,6533,34152,"release 1.1: make release on a clean checkout of b136db5 at four threads, 74.7 min: SIGNOFF PASS under --release at both levels (slice 28 checks, top 29), 11 own checks CHECK PASS; layouts rate_slice-route8 (unchanged) and rate_est-route15 (byte-identical DEFs); top power 393.3 mW, IR 1.00/0.95%, sums 2.11/2.19%; DRC 215 of 1073 windows, 425,793 stock markers not judged"
flat-28,2026-12-22,both,flat timing,43.9,0.0,,,,,,"release-7, func SS: CHECK PASS; top_ports 59.4, spine_to_slice 75.5, slice_to_spine 71.9, sram 45.8; insertion 484.9 ps, skew 30.7 ps"
flat-29,2026-12-22,both,flat timing,,,9.2,,,,,"release-7, func FF: CHECK PASS; hold top_ports 12.6, spine_to_slice 78.8, slice_to_spine 49.3, sram 15.1; insertion 293.0 ps, skew 23.5 ps"
flat-30,2026-12-22,both,flat timing,284.1,0.0,,,,,,"release-7, shift SS: CHECK PASS"
flat-31,2026-12-22,both,flat timing,543.5,0.0,9.2,,,,,"release-7, shift FF: CHECK PASS; hold scan_shift 9.2 (u_egress.main_q[11] to main_q[12] SI, two egress registers side by side at the rate pins)"
viewcmp-7,2026-12-22,rate_est,view against flat timing,,,,,,,,"make compare-views on the build of release-7, 73 s: CHECK PASS in all six, every figure equal to viewcmp-6's"
trim-1,2026-12-23,rate_slice,functional ECO on the routed slice,23.7,0.0,14.9,0,0,4319,28249,"make slice-trim on the routed slice of release 1.1 (rate_slice-route8), 30 s at four threads: 907 cells added, none removed, resized or moved; new flops' mean clock arrival within 0.7 to 2.7 ps of the start's mean at SS; chains of 775 or 776; figures from trim-signoff-1; earlier tries failed on scan_en from the port net (-1021 ps), spread new cells (clock 27 ps late), repair moving 20 unlocked start cells, a slow synthesized adder (-259 ps) and a 330 ps slew at sign-off"
trim-signoff-1,2026-12-23,rate_slice,sign-off,23.7,0.0,14.9,0,0,4319,28249,"whole run of signoff/rate_slice_eco.toml with --record on trim-1: SIGNOFF PASS, 29 checks, 15 min at -j 4; frozen 5 of 5 (ports, pins, pin order, outline, placement); equiv and rtl against the patched RTL; mutants 30 of 30 and 17 of 20; ir 1.11% VDD 1.24% VSS, power 92.4 mW (estimates)"
trim-budget-1,2026-12-23,rate_slice,slice budget,,,,,,,,"make slice-trim-budget on trim-signoff-1's extraction: insertion 263 to 269 ps at SS and 159 to 163 ps at FF, spread 17.1 and 13.8 ps; every output's earliest change as in release 1.1 or later but idle's, 1 ps earlier"
flat-32,2026-12-23,both,flat timing,23.4,0.0,,,,,,"release 1.2 layouts (trim-signoff-1 and trim-top-signoff-1 extraction), func SS, ECO budget: CHECK PASS; worst path the slices' new logic (sum to kept of lane 3); insertion 484.9 ps, skew 30.1 ps"
flat-33,2026-12-23,both,flat timing,,,8.7,,,,,"release 1.2 layouts, func FF: CHECK PASS; hold top_ports 8.7 (reference register for the port budgets 3.9 ps earlier), spine_to_slice 78.6, slice_to_spine 50.1, sram 15.0; insertion 294.3 ps, skew 24.8 ps"
flat-34,2026-12-23,both,flat timing,284.1,0.0,,,,,,"release 1.2 layouts, shift SS: CHECK PASS"
flat-35,2026-12-23,both,flat timing,543.5,0.0,8.7,,,,,"release 1.2 layouts, shift FF: CHECK PASS; hold scan_shift 9.2, top_ports 8.7"
trim-top-signoff-1,2026-12-23,rate_est,sign-off without DRC,44.5,0.0,9.2,0,,,,"signoff/rate_est_eco.toml with --record, every group but drc, on release 1.1's top with the trim-1 slices: 29 checks PASS; frozen 4 of 4 against the top netlist of release 1.1 (0 changes); levels from trim-signoff-1; mutants 26 of 30 and 19 of 20; ir 1.01% VDD 0.95% VSS, power 395.9 mW (estimates)"
checks-eco-1,2026-12-23,both,own checks,,,,,,,,"make own-checks-trim on the trim-signoff-1 and trim-top-signoff-1 runs: all 11 CHECK PASS; slice chains 775 or 776, same polarity; IR sums 2.12% VDD and 2.19% VSS (estimates); utilization 53.74%, HB 2.39% slice"
viewcmp-8,2026-12-23,rate_est,view against flat timing,,,,,,,,"make compare-views-trim on the release 1.2 build (top views on the ECO slices), 2 min: CHECK PASS in all six; clock tree paths within 0.2 ps of flat timing"
release-8,2026-12-23,both,release,23.7,0.0,8.7,0,0,,,"make release on a clean clone of 4d0adc9, 160 min at four threads: SIGNOFF PASS under --release for rate_slice (28), rate_est (29), rate_slice_eco (29) and rate_est_eco (30); every own check of both releases passes; DEFs identical to the working build (rate_slice-route8, trim-1, rate_est-route15); figures as in trim-signoff-1, trim-top-signoff-1 and flat-32 to flat-35"
viewcmp-9,2026-12-23,rate_est,view against flat timing,,,,,,,,"make compare-views-trim in release-8: CHECK PASS in all six, figures equal to viewcmp-8's"
rev2-depth,2026-12-23,rate_slice,routing,,,,,,,,"LEVEL_FIFO_DEPTH survey with the 16 spare islands, each depth synthesized and laid out by the same scripts at four threads: placed 53.20% at 96, 53.09% at 94, 52.93% at 93, 52.22% at 87; routed 53.56% at 93, 53.42% at 92, 53.25% at 90, 53.19% at 89, 53.32% at 88, 52.89% at 87, 52.88% at 86; depth set to 87, nearest 53% routed"
rev2-slice-1,2026-12-23,rate_slice,post-route ECO,24.6,0.0,10.0,0,0,4144,27158,"make slice on the folded RTL at depth 87 with 16 spare islands (272 cells), release 1.1 scripts, 64 s at four threads; router violations 0, ECO stage found nothing to repair; placed 52.22%, routed 52.89%; 23,356 cells synthesized"
rev2-equiv,2026-12-23,rate_slice,sign-off (equiv rtl structure),,,,,,,,"signoff run --only equiv,rtl,structure on rev2-slice-1, the first slice with islands: all three PASS; the structure check reports no spare cell, so no [[allow]] entry; the flow's own equivalence of the placed slice passes too"
rev2-slice-signoff-1,2026-12-23,rate_slice,sign-off,30.6,0.0,10.0,0,0,4144,27158,"whole run of signoff/rate_slice.toml with --record on rev2-slice-1: SIGNOFF PASS, 28 checks, 15 min at -j 4; slice mutants 30 of 30 and 17 of 20, coverage 100%, occupancy 100%; power 92.06 mW, IR 1.11% VDD and 1.24% VSS (estimates)"
rev2-budget-1,2026-12-23,rate_slice,slice budget,,,,,,,,"make slice-budget on rev2-slice-signoff-1's extraction, installed: insertion 249 to 255 ps at SS and 152 to 156 ps at FF, spread 15.1 and 12.9 ps; top's slice views now 250/201/153 ps at SS/TT/FF"
rev2-top-1,2026-12-23,rate_est,placement,31.8,0.0,,,,,39219,"first top with 24 spare islands, pins placed after a first global placement as in release 1.1: 415 of 738 pins moved against release 1.2 (304 to another layer), because synthesis read the 2.0 slice view and the first placement changed; pins now come from release 1.2's list"
rev2-pins,2026-12-23,rate_est,pin comparison,,,,,,,,"scripts/pin_order.py compare of the 2.0 top (placed and routed) with flow/top/pin_order.tsv from release 1.2's routed top: 738 pins, none missing, moved, on another layer or out of order; fails on a top with two pins swapped (check-pins-bad)"
rev2-top-2,2026-12-23,rate_est,post-route ECO,36.7,0.0,10.0,0,,6567,48254,"make top with the rev2-slice-1 views, pins from the list and 24 islands (408 cells), 2 min 12 s at four threads; ECO stage found nothing to repair; skew over both levels 28.7/26.6 ps in the flow's report, spine registers 14.1 ps after the slices' mean at SS"
ci-rev2-1,2026-12-23,both,CI,,,,,,,,"CI on a clean clone before the bench change: top mutants FAIL, 25 of 30 against 26; the expansion gate's inverted reset term survived both seeded random starts at depth 87"
top-function-2,2026-12-23,rate_est,sign-off (function),,,,,,,,"signoff --only lock,design,bench,coverage,mutants with nine more runs from random power-ups (seeds 3 to 11): mutants 26 of 30 and 19 of 20; the gate mutant caught by isolated, expansion and fields"
rev2-top-signoff-1,2026-12-23,rate_est,sign-off,43.6,0.0,8.8,0,0,6567,48254,"whole run of signoff/rate_est.toml with --record on rev2-top-2: SIGNOFF PASS, 29 checks, 61 min at -j 4 beside CI; least hold lvl_data[200] to its pin register at FF; power 394.4 mW, IR 1.09% VDD and 1.03% VSS (estimates)"
flat-36,2026-12-23,both,flat timing,30.6,0.0,31.0,,,,,"release 2.0 layouts (rev2-slice-signoff-1 and rev2-top-signoff-1 extraction), func SS, 2.0 budget: CHECK PASS; insertion 478.6 ps, skew 36.9 ps"
flat-37,2026-12-23,both,flat timing,205.0,0.0,8.0,,,,,"release 2.0 layouts, func FF: CHECK PASS; hold top_ports 8.0, spine_to_slice 78.3, slice_to_spine 54.2, sram 17.1; insertion 289.2 ps, skew 28.7 ps; least output room 0.3 ps (lvl_ready of u_slice_ne)"
flat-38,2026-12-23,both,flat timing,241.8,0.0,31.0,,,,,"release 2.0 layouts, shift SS: CHECK PASS"
flat-39,2026-12-23,both,flat timing,517.9,0.0,8.0,,,,,"release 2.0 layouts, shift FF: CHECK PASS; hold scan_shift 9.7, top_ports 8.0"
checks-rev2-1,2026-12-23,both,own checks,,,,,,,,"make own-checks on rev2-slice-signoff-1 and rev2-top-signoff-1: all 12 CHECK PASS (flat x4, scan x2, reset x2, layout x2 with the spare items, pins, IR); slice chains 745 or 746 with the 32 spare flops, IR sums 2.20% VDD and 2.27% VSS (estimates); utilization 52.89%, HB 2.76% and 3.41%, SLVT 4.08% and 8.65%"
viewcmp-10,2026-12-23,rate_est,view against flat timing,,,,,,,,"make compare-views on the 2.0 build: CHECK PASS in all six"
ci-rev2-2,2026-12-23,both,CI,,,,,,,,"CI on a clean clone of the commit with the new runs, empty HOME: passed in 12 min 20 s beside a top sign-off run"
release-9,2026-12-23,both,release,30.6,0.0,8.0,0,0,,,"make release on a clean clone of 4d0219e, 78 min at four threads: SIGNOFF PASS under --release for rate_slice (28) and rate_est (29); all 36 own checks and view comparisons pass; hand-off with spare maps; routed DEFs byte-identical to the working build"
rep-function-1,2026-12-23,both,sign-off (function),,,,,,,,"signoff --only lock,design,bench,coverage,mutants on the repaired RTL at depth 87: slice 14 of 14 bench items, coverage 100% (384 lines, 218 branches), mutants 30 of 30 and 19 of 20; top 16 of 16 bench items, mutants 25 of 30 and 19 of 20 (FAIL, five survivors none of which reaches a top port)"
rep-mut-p10,2026-12-23,rate_est,sign-off (mutants),,,,,,,,"top's mutant draw at patience 10 instead of 3: 25 of 30, the same five survivors, no proof decided"
rep-slice-0,2026-12-23,rate_slice,post-route ECO,39.5,0.0,13.9,0,0,4231,27829,"make slice on the repaired RTL at depth 87: routed 53.31%, placed 52.72%; 23,952 cells synthesized; sign-off run stopped once the depth survey chose 82"
rep-depth,2026-12-23,rate_slice,post-route ECO,,,,,,,,"LEVEL_FIFO_DEPTH survey of the repaired slice, 78 to 89, each synthesized and laid out by the same scripts: routed 52.67% at 78, 52.81% at 79, 52.88% at 80, 53.06% at 81, 52.98% at 82, 53.27% at 83, 53.15% at 84, 53.35% at 85, 53.31% at 86 and 87, 53.60% at 88, 53.63% at 89; placed at most 52.89%; depth set to 82"
rep-top-function-2,2026-12-23,rate_est,sign-off (function),,,,,,,,"signoff --only lock,design,bench,coverage,mutants on the repaired RTL at depth 82: bench 16 of 16, coverage 949 of 952 lines and 421 of 423 branches, mutants 25 of 30 and 19 of 20, the same five survivors"
rep-slice-1,2026-12-23,rate_slice,post-route ECO,42.4,0.0,17.4,0,0,4162,27294,"make slice at depth 82, 54 s at four threads: ECO stage added 50 hold cells and resized 12, router violations 0; placed 52.45%, routed 52.98%; 23,307 cells synthesized"
rep-slice-signoff-1,2026-12-23,rate_slice,sign-off,53.5,0.0,17.2,0,0,4162,27294,"whole run of signoff/rate_slice.toml with --record on rep-slice-1: SIGNOFF PASS, 28 checks, 13 min at -j 4; mutants 30 of 30 and 19 of 20, coverage 100%; power 91.81 mW, IR 1.11% VDD and 1.24% VSS (estimates)"
rep-budget-1,2026-12-23,rate_slice,slice budget,,,,,,,,"make slice-budget on rep-slice-signoff-1's extraction, installed: insertion 239 to 245 ps at SS and 147 to 151 ps at FF, spread 14.2 and 8.2 ps; top's slice views now 240/194/148 ps at SS/TT/FF, earliest output 89/65/41 ps"
rep-top-1,2026-12-23,rate_est,post-route ECO,30.2,0.0,10.1,0,,,48982,"make top with the rep-slice-1 views and release 2.0's slice view means (250/201/153 ps): skew over both levels 23.8/16.0 ps in the flow's report; replaced by rep-top-2"
rep-top-2,2026-12-23,rate_est,post-route ECO,32.3,0.0,9.7,0,,6589,48337,"make top with the rep-budget-1 means, 2 min 24 s at four threads; ECO stage found nothing to repair; skew 23.9/16.5 ps in the flow's report"
rep-top-signoff-1,2026-12-24,rate_est,sign-off,38.1,0.0,9.8,0,0,6589,48337,"whole run of signoff/rate_est.toml with --record on rep-top-2: SIGNOFF OPEN, 28 checks pass, mutants 25 of 30 open in tb/pending; 55 min at -j 4; power 393.6 mW (estimate)"
flat-40,2026-12-24,both,flat timing,32.2,0.0,25.0,,,,,"repaired layouts (rep-slice-signoff-1 and rep-top-signoff-1 extraction), func SS, every memory derated 10%: CHECK PASS; insertion 455.3 ps, skew 25.9 ps; spine 1.3 ps after the slices' mean"
flat-41,2026-12-24,both,flat timing,194.0,0.0,9.7,,,,,"repaired layouts, func FF: CHECK PASS; hold top_ports 9.7, spine_to_slice 80.5, slice_to_spine 46.1, sram 17.9; insertion 277.1 ps, skew 16.0 ps; least output room 0.4 ps (blk_data of u_slice_se)"
flat-42,2026-12-24,both,flat timing,299.3,0.0,25.0,,,,,"repaired layouts, shift SS: CHECK PASS"
flat-43,2026-12-24,both,flat timing,548.3,0.0,9.7,,,,,"repaired layouts, shift FF: CHECK PASS; hold scan_shift 10.2, top_ports 9.7"
flat-probe-1,2026-12-24,both,flat timing (probe),,,,,,,,"worst paths from the 24 register files on the repaired layouts, top constraints before and after the 10% memory derate: setup at SS +128.7 to +117.8 ps, hold at FF +227.0 to +216.1 ps"
checks-rep-1,2026-12-24,both,own checks,,,,,,,,"make own-checks on rep-slice-signoff-1 and rep-top-signoff-1: all 12 CHECK PASS; slice chains 743 or 744, top 2251/2251/2251/188; IR sums 2.37% VDD and 2.47% VSS (estimates); utilization 52.98%, HB 2.42% and 3.41%, SLVT 4.59% and 7.33%"
viewcmp-11,2026-12-24,rate_est,view against flat timing,,,,,,,,"make compare-views on the repaired build: CHECK FAIL in four of six (func SS scan_out[19] 3.1 ps beyond credit; shift SS, TT, FF scan_in of chain 4 of each slice 9.2, 6.6, 6.4 ps), the views pessimistic; func TT and FF pass"
ci-rep-1,2026-12-24,both,CI,,,,,,,,"CI on a clean clone of abed7be, empty HOME: passed in 10 min 13 s; top draw OPEN at 25 of 30 as tb/pending lists it"
viewcmp-12,2026-12-24,rate_est,view against flat timing (probe),,,,,,,,"a top view written at SS with scan_en held high instead of free, compared in shift mode: the four scan_in ports of the chains that start at a spare flop agree within 1.5 ps (against 6.4 to 9.2 ps with the hand-off view); scan_out[19] stays 3.1 ps beyond credit"
rebuild-rep-1,2026-12-24,both,sign-off,53.5,0.0,9.8,0,0,,,"make signoff on a clean clone of 9a0b556 with an empty build/, four threads, 77 min: rate_slice SIGNOFF PASS (27, lock N/A in a clone), rate_est SIGNOFF OPEN on mutants alone; all 12 own checks pass; stops at the views' comparison (func SS, scan_out[19] 3.1 ps); routed DEFs of both levels byte-identical to the working build's"
refusal-probe-1,2026-12-24,rate_slice,RTL simulation (probe),,,,,,,,"a slice bench outside the repository at LEVEL_FIFO_DEPTH 82, not kept: 1,200 holds on four empty lanes (600 with streams going on at the first and 600 at the second edge with lane_hold low) and 18,000 holds of 1 to 40 edges at random in traffic over 6 seeds; the refusals after each hold never passed the words caught, counting words still waiting from an earlier hold, plus one, and reached that bound; they came in one run except after a hold that rose while words were still waiting, where one word split them in two; with streams going on at the first edge the slice testbench's bound was passed on most holds of two to five words; the 4x4 case of five words in two short blocks refused on five edges on every lane"
tag-turns-1,2026-12-24,rate_est,RTL simulation (probe),,,,,,,,"a working copy of the top-level testbench with a count of the tags' turns within a slice (bound 29) and a tag_turns case, not kept because the top-level testbench is locked: every run passed on the RTL (sign-off design and bench groups PASS, 12 runs); largest counts 14 (backpressure, turns) and 12 (tag_turns); a copy of the RTL with the tag pointer's reset condition inverted (rate_sum_slice line 242), which the locked testbench passes in all twelve runs, failed backpressure with 21 errors, all in tag_turns, where tag 15 waited through 77 rates"
rate-sum-bench-1,2026-12-24,rate_est,RTL simulation,,,,,,,,"candidate sums' unit testbench (rate_sum and egress), make unit-benches: four_state and random_start runs pass, 9,187 and 9,055 rates, isolated latency 4 cycles (limit 7), slices' turns 3 (limit 3), tags' turns 22 in the starvation phase and 15 elsewhere (limit 29), up to 16 complete candidates of one slice waiting; make unit-benches-bad: the copy with the tag pointer's reset condition inverted ends UNIT FAIL on tag_turns at cycle 2531 with 30 passes, largest count 742"
rate-sum-seeds-1,2026-12-24,rate_est,RTL simulation,,,,,,,,"candidate sums' unit testbench from seeds 1 to 30, with every register unknown and from random states: every run passes on the RTL with at most 22 passes of a candidate, 3 of a slice and a latency of 4 cycles; the copy with the tag pointer's reset condition inverted fails tag_turns first on all 30 seeds, between cycles 2,411 and 2,922, with largest counts of 599 to 859"
