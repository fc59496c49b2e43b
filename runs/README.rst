Runs
====

Each row is one run of the flow that decided something. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) and hold slack at the fast corner (FF), with the flow
SDC and its derates. Up to placement the clocks are ideal and slack comes from
placement estimates; from the clock tree on the clocks are propagated. Hold,
overflow and DRC are not measured before the clock tree and routing exist. Figures rest on typical-only
models of the macros, so they are estimates. Records of the runs are listed under
Records.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 8,881 cells (69,662 cells, 16.5% SLVT)
   * - gplace-1
     - global placement, timing driven
     - -3,001.7
     - -17,683,004
     - not run
     - not run
     - not run
     - 20,666
   * - gplace-2
     - global placement
     - -887.7
     - -2,573,852
     - not run
     - not run
     - not run
     - not recorded
   * - gplace-3
     - global placement
     - -697.2
     - -2,329,560
     - not run
     - not run
     - not run
     - 20,753
   * - place-1
     - detailed placement with setup repair
     - -201.4
     - -815,963
     - not run
     - not run
     - not run
     - 20,791
   * - place-2
     - detailed placement with setup repair, revised RTL
     - -42.7
     - -14,153
     - not run
     - not run
     - not run
     - 21,259
   * - place-3
     - detailed placement with setup repair, RTL revised again
     - -125.3
     - -72,610
     - not run
     - not run
     - not run
     - 21,346
   * - place-t3
     - detailed placement with setup repair, register-duplication trial RTL
     - -223.7
     - -333,489
     - not run
     - not run
     - not run
     - not recorded
   * - place-4
     - detailed placement with setup repair, tracker insert registered (2e3df56)
     - -33.7
     - -4,494
     - not run
     - not run
     - not run
     - 21,269
   * - stitch-1
     - scan stitching on place-4, chains ending at the north edge
     - not timed alone
     - not timed alone
     - not run
     - not run
     - not run
     - not recorded
   * - stitch-2
     - scan stitching with both chain ends at the south edge, link repair
     - -49.6
     - -4,780
     - not run
     - not run
     - not run
     - not recorded
   * - cts-1
     - clock tree, setup and hold repair at both corners (one hold pass)
     - -72.8
     - -1,075
     - -36.1 (16,055 hold buffers)
     - not run
     - not run
     - +5.4%
   * - signoff-1
     - make signoff from a clean checkout of 056ed21, stopped in global routing
     - -23.1
     - -555
     - met (5,466 and 4,659 hold buffers)
     - 4,580
     - not run
     - not recorded
   * - signoff-2
     - as signoff-1 with station groups, 6.318 um slabs and delay cells for hold; stopped after the tree
     - -79.4
     - -9,754
     - met (606 and 3,486 hold cells)
     - not run
     - not run
     - +2.6%
   * - signoff-3
     - make signoff on a clean checkout of the frozen RTL; stopped in detailed routing (DRT-0255 on bank pins)
     - -290.4 (global route)
     - -227,703
     - met after the tree
     - 0
     - not reached
     - +4.3% at the tree
   * - signoff-4
     - make gds on a clean checkout of 05b5651 (macro rows on the tracks), then the whole sign-off
     - -71.6 (sign-off, SS)
     - -35,930
     - -45.8 (sign-off, FF, 844 scan links)
     - 0
     - 0 after 9 router passes; sign-off deck 7,010 in 3 rules
     - 22,806 (58%)
   * - cts-3
     - placement to the clock tree with scan-port buffers, 16-sink clock leaves and the function-mode scan delays, on the old grid
     - -38.1
     - -8,007
     - met after the tree (10 functional and 6,062 scan hold buffers)
     - not run
     - not run
     - 22,627 (58%) at global route, stopped
   * - signoff-5
     - timing ECO on signoff-4's routed database (the first attempt stopped on DRT-1231), then the whole sign-off
     - -123.0 (sign-off, SS)
     - -43,180
     - -32.3 (sign-off, FF, 439 endpoints)
     - 0
     - 0 after the ECO's routing; sign-off deck as signoff-4
     - 23,119 (59%)
   * - cts-4
     - the clock tree of commit 1e83bd5 on cts-3's stitched database: slow leaves split, port registers moved toward the mean arrival
     - -38.2
     - -8,156
     - met after the tree (3,485 functional and 6,108 scan hold buffers)
     - not run
     - not run
     - not recorded
   * - eco-1
     - the ECO of commit 1e83bd5 on signoff-4's routed database (Vt swaps and sizing for setup, 6,221 nets routed again); stopped in the fourth routing pass of its second attempt
     - -62.4 (after repair, before routing)
     - -5,517
     - 379 hold buffers put in
     - not run
     - 1,322 after the third pass
     - not recorded
   * - signoff-6
     - make signoff on a clean checkout of 5ca0cbd (closure batch RTL, fixed outline, cts-4's tree steps, the ECO with retry); the ECO stopped twice on DRT-1231 and passed the routed database on; SIGNOFF FAIL (function lost through two flow faults)
     - -66.3 (sign-off, SS)
     - -2,213
     - -151.5 (sign-off, FF, 3,030 endpoints)
     - 0
     - 0 after 9 router passes; no judged sign-off DRC marker
     - 23,993 (61%)
   * - signoff-7
     - stitch to global route of commit 01c8ac9 on signoff-6's placement (scan ports on their own nets, port registers kept below their own clock gates)
     - -30.5 (global route)
     - -44
     - met after the tree (9,113 functional and 5,262 scan hold buffers)
     - 0
     - not run
     - not recorded
   * - gr-a
     - tree and global route of signoff-7's tree stage, no repair (study of the clock wires)
     - -209.7 (global route, before repair)
     - -14,929
     - -80.1 (global route, FF)
     - not recorded
     - not run
     - not recorded
   * - gr-c2
     - gr-a with tree wires buffered over 40 um and leaves split over 30 um
     - -152.7 (global route, before repair)
     - -12,369
     - -50.7 (global route, FF)
     - not recorded
     - not run
     - not recorded
   * - signoff-8
     - make signoff on a clean checkout, stages from the tree on at db13dc5 (clock-wire changes, early port registers delayed, hold repair repeated); the ECO stopped twice on DRT-1231 and passed the routed database on; SIGNOFF FAIL on slack, clocks and electrical only
     - -78.5 (sign-off, SS)
     - -2,533
     - -65.3 (sign-off, FF, 841 endpoints)
     - 0
     - 0 after the router's passes; no judged sign-off DRC marker
     - 24,190 (62%, global route)
   * - eco-2
     - signoff-8's ECO routing again with both named pins cleared (flow/eco_route.tcl of 2fc80ba)
     - not timed
     - not timed
     - not timed
     - not run
     - stopped on DRT-1231 at a third pin about 35 minutes in
     - not recorded
   * - eco-3
     - signoff-8's ECO input with every signal wire taken off and routed again (study script)
     - -65.8 (sign-off, SS)
     - -1,430
     - -34.8 (sign-off, FF, 422 endpoints)
     - not recorded
     - 0 after the router's passes; 138 slew misses at SS
     - not recorded
   * - eco-4
     - a second ECO round on eco-3's database (flow of 111172a); its SDC was read before the extraction and picked a late reference register
     - -92.3 (ECO's own timing, SS; sign-off had -65.8)
     - not recorded
     - +5.0 after repair (ECO's own timing)
     - not run
     - stopped on DRT-1231 in the first pass, 783 s in, routing 2,649 touched nets
     - not recorded
   * - eco-5
     - global route after signoff-8's ECO, then every signal wire taken off (flow/eco_route.tcl of e97282a, stopped at detailed routing)
     - not timed
     - not timed
     - not timed
     - not recorded; all 1,972 sampled wired nets kept their guides
     - not run
     - not recorded
   * - signoff-9
     - make signoff on a clean checkout of d76cb96, every stage (uniform tree buffers, SDC read on wires); stopped as the ECO began and went on with ECO_ROUNDS=0, so no ECO; SIGNOFF OPEN on slack, clocks and electrical
     - -107.3 (sign-off, SS)
     - -2,003
     - -65.7 (sign-off, FF, 649 endpoints)
     - 0
     - 0 after the router's passes; no judged sign-off DRC marker
     - 24,240 (62%, global route)
   * - eco-6
     - the ECO stage of d76cb96 on signoff-9's routed database, stopped after its repair and the start of its full routing (study)
     - -35.4 (ECO's own timing of the extraction, SS; -107.3 before)
     - -100
     - +5.0 (ECO's own timing, -61.8 before)
     - not run
     - not run; 16 slew misses left of 69 on the ECO's estimates
     - not recorded
   * - gr-h1
     - signoff-9's global_route.odb routed globally again, then one hold repair with a 5 ps margin on the global-route parasitics (study)
     - -84.3 (global route again, before any setup repair)
     - not recorded
     - -67.1 to -34.6 (global route, 244 buffers in 1,780 s)
     - not recorded
     - not run
     - 24,422 (63%)
   * - signoff-10
     - make signoff on a clean checkout of cda347d (flow files of d76cb96), stages to detailed routing taken from signoff-9's build by their input hashes; the ECO ran its round and routed every signal net again (12,623 s); SIGNOFF OPEN on slack, clocks and electrical
     - -67.0 (sign-off, SS)
     - -1,117
     - -0.134 (sign-off, FF, 1 endpoint); met at TT and SS
     - 0
     - 0 after the ECO's routing; no judged sign-off DRC marker; 27 slew misses at SS
     - 24,401 (63%, ECO); 62.5% in the final database
   * - vt-1
     - Vt swaps for setup on signoff-10's ECO database (study; one pin swap made it unusable)
     - -25.8 (stage's own timing of the extraction, SS)
     - not recorded
     - not repaired
     - not run
     - not run
     - not recorded
   * - vt-2, vt-3
     - Vt swaps only, no pin swaps, on signoff-10's ECO database, then slower Vt on hold paths (vt-2 crashed in its hold step, vt-3 finished)
     - -28.7 (stage's own timing, SS)
     - not recorded
     - -0.2 (no slower Vt than L in the flow's libraries)
     - not run
     - not run; 25 slew misses left of 27
     - unchanged
   * - vt-4
     - eco_vt of 127182f on signoff-10's ECO database: three calls of Vt swaps, each judged on the extraction read again (study)
     - -35.8 (stage's timing of the extraction, SS)
     - not recorded
     - -0.2 (stage's timing)
     - not run
     - not run; 27 slew misses
     - unchanged
   * - signoff-11
     - make signoff on a clean checkout of 6f08975 (eco_vt, one call), stages to the ECO taken from signoff-10; SIGNOFF OPEN on slack, clocks and electrical
     - -47.7 (sign-off, SS)
     - -478
     - -0.134 (sign-off, FF, 1 endpoint)
     - 0
     - no judged sign-off DRC marker; 27 slew misses at SS
     - 62.5%
   * - signoff-12
     - make signoff on a clean checkout of 127182f (eco_vt, three calls judged on the extraction), stages to the ECO taken from signoff-10; SIGNOFF OPEN on slack, clocks and electrical
     - -35.8 (sign-off, SS)
     - -347
     - -0.134 (sign-off, FF, 1 endpoint)
     - 0
     - no judged sign-off DRC marker; 27 slew misses at SS
     - 62.5%
   * - sel-1
     - make synth and make place of 064041c (each bank's half select kept), 4 threads
     - -7.6 (placement, ideal clocks)
     - -7.6
     - not run
     - not run
     - not run
     - 78,097 cells, 14.3% SLVT
   * - sel-2
     - make synth and make place of e9167e8 (each bank's half and macro selects kept), 1 thread
     - -2.0 (placement, ideal clocks)
     - -3.0
     - not run
     - not run
     - not run
     - 77,537 cells, 14.6% SLVT
   * - scan-1
     - the tree stage of 824fd75 on signoff-12's stitched database, scan chains ordered by clock leaf (study)
     - -26.1 (tree, SS)
     - -378
     - 4.0 (tree, FF); 18 functional and 1,203 scan hold buffers
     - not run
     - not run
     - 23,640 (61%)
   * - rc-1
     - global-route estimate of signoff-12's global_route.odb against the extraction of its routed.odb, net by net, with the platform's and with fitted layer RC (study)
     - -44.5 (global routes, fitted RC; -40.9 platform; extraction -107.3)
     - -3,434
     - not run
     - not run
     - not run
     - unchanged
   * - h_tree
     - the tree stage of 9e79974 (own H-tree, a gate copy per gated leaf) on signoff-12's stitched database, 4 threads (study)
     - -22.6 (tree, SS)
     - -180
     - 3.8 (tree, FF)
     - not run
     - not run
     - 60%
   * - hb-1
     - the tree stage of 2fed2f3 on signoff-12's stitched database with the kit's hold buffers let into hold repair, 3 threads (study)
     - -22.4 (tree, SS)
     - -270
     - +10.9 functional pass end; 6,123 hold buffers (15,457 before)
     - not run
     - not run
     - 23,421 (60%)
   * - cts-13a
     - the tree stage of 67d8d73 (stock tree, scan order, hold buffers, bank select copies) on signoff-13's stitched database, 8 threads
     - -15.8 (tree, SS)
     - -36
     - 4,659 hold buffers
     - not run
     - not run
     - 23,335 (60%)
   * - vt-5
     - eco_vt's hold step with R cells on signoff-12's ECO database, 10 ps margin, setup calls left out (study)
     - -67.0 (stage's timing, unchanged)
     - not recorded
     - -0.2 to +2.5 (stage's timing), 920 cells to R
     - not run
     - not run; 27 slew misses
     - unchanged
   * - signoff-13
     - make gds and make signoff of bc292c9 on a clean checkout into an empty build folder (every change toward release 1.1 but the last slew repair and the R cells; the Vt ECO's hold-step fix of 489e2f3 taken in after its first attempt stopped); 15,977 s to the GDS; SIGNOFF FAIL on the record check, slack, clocks and electrical open
     - -34.7 (sign-off, SS, 12 endpoints)
     - -141
     - +1.5 (sign-off, FF); met at every corner
     - 0
     - no judged sign-off DRC marker; 23 slew misses at each corner
     - 61.1%
   * - lat-1
     - the tree stage of 6f75b0b (dispatch taking port_ready last, port delay by late arrival) from an empty folder, 8 threads (study)
     - -13.4 (tree, SS)
     - -76
     - +13.9 (tree, both corners); no port register delayed
     - not run
     - not run
     - 23,079 (59%)
   * - tb-1
     - the global route stage of f939a68 up to the tap balance, on signoff-13's tree database, 4 threads (study)
     - -356.4 (first global route, before repair)
     - -85,849
     - not measured; taps' means 363.3 to 515.8 ps at SS
     - not recorded
     - stopped: segmentation fault in the router's callback
     - not recorded
   * - vt-6
     - eco_vt of fcc785b on signoff-13's routed database, as it is and with a setup call kept (study)
     - -37.7 as it is; -25.8 with the call kept
     - not recorded
     - -7.1 as it is; -20.1 with the call kept
     - not run
     - the kept call resized a cell, refused by the stage
     - unchanged
   * - signoff-14a
     - the global route stage of a local commit on 07a4df8 without the tap balance, in a folder with signoff-14's stages up to the tree copied; detailed routing suspended and stopped (fallback, study)
     - +13.5 (global route, SS)
     - 0
     - +5.0 functional pass end; 7 and 17 hold buffers
     - 0
     - not run
     - not recorded
   * - signoff-14
     - make signoff of 8529cba on a clean checkout into an empty build folder (release 1.1; the checkout moved from ddec13b through three stopped global routes, no stage copied); 13,978 s of stages to the GDS; SIGNOFF FAIL on the electrical check's stale pending row, slack and clocks open
     - -20.8 (sign-off, SS, 14 endpoints)
     - -96
     - -9.2 (sign-off, FF, 14 endpoints); met at SS and TT
     - 0
     - no judged sign-off DRC marker; no slew or capacitance miss at any corner
     - 60.6%
   * - gx-1
     - global-route estimate of signoff-14's global_route.odb against eco_vt.spef on its routed.odb, endpoint by endpoint and tap by tap, then estimated again with the SDC read on the global routes (57d3894, branch study/estimate-gap), 1 and 2 threads (study)
     - -7.53 (global routes, SDC on placement estimates); -19.95 (SDC on global routes); extraction -27.41
     - -46; -173; extraction -420
     - -24.9 (global routes, either order; extraction -22.3); output-port hold at FF +48.7 and +34.6 (extraction +31.4)
     - not run
     - not run
     - unchanged
   * - tk-1
     - the global route stage of b6cd9fb (branch study/tap-balance-routes: the taps balanced with insert_buffer in the stage's own session) on signoff-15's tree database, run by hand, 4 threads, 6,654 s and 3,855 MB (study)
     - -21.8 (global route, SS)
     - -479
     - -18.1 (global route, FF); 73 and 25 hold buffers; taps' means 438.6 to 470.6 ps at SS after the balance and at the stage's end
     - not run
     - not run
     - 23,682 (61%)
   * - signoff-15
     - make signoff of fb6def6 on a clean checkout into an empty build folder, to the GDS in 14,179 s and through sign-off in 4.84 h; then the Vt ECO, final and GDS of ea6bfd6 in the same folder and the release sign-off (release 1.2)
     - +8.5 (release sign-off, SS)
     - 0
     - +2.7 (release sign-off, FF); -2.9 at the first sign-off, before the second Vt ECO
     - 0
     - no judged sign-off DRC marker; no slew or capacitance miss at any corner
     - 60.7%
   * - signoff-16
     - make signoff of e8e51a4 (release 1.2's flow and RTL) on a clean checkout into an empty build folder: 13,799 s to the GDS, release sign-off and own checks ended 4.71 h after make started; SIGNOFF FAIL on slew at FF alone
     - +5.9 (release sign-off, SS)
     - 0
     - +2.6 (release sign-off, FF)
     - 0
     - no judged sign-off DRC marker; 3 pins over 320 ps of slew at FF (worst 321.7 ps), none at SS or TT
     - 60.7%
   * - signoff-17
     - make signoff of fbfeee5 (debit waiver, record command over an AHB reset, fanout limit at the tree stage's and global route's repairs) on a clean checkout into an empty build folder; stopped by the global route stage's check on 9 slew misses of its estimate, 6,287 s after make started
     - -90.5 (global route estimate, SS)
     - -4,320.3
     - not routed
     - 0
     - not routed
     - 59% at the tree stage
   * - signoff-18
     - make signoff of 994ba87 (the same RTL with release 1.2's flow) on a clean checkout into an empty build folder; stopped by the global route stage's check on 28 slew misses of its estimate, 5,625 s after make started
     - -110.4 (global route estimate, SS)
     - -6,708.7
     - not routed
     - 0
     - not routed
     - 59% at the tree stage
   * - signoff-19
     - make signoff of 3afcf7f (read selects kept per bank, setup repaired again after hold and slew at global route, fanout limit at the tree stage's and global route's repairs) on a clean checkout into an empty build folder: 8,309 s to the GDS, release sign-off ended 2.82 h after make started; SIGNOFF FAIL on port skew at SS, the pending rows of slack and electrical matching nothing, and the record of release 1.2
     - +4.7 (release sign-off, SS); +8.8 at the end of global route
     - 0
     - +2.3 (release sign-off, FF)
     - 0
     - no judged sign-off DRC marker; no slew or capacitance miss (worst 296.4 ps at SS); 7 of 2,032 port registers up to 58.1 ps after the mean clock arrival at SS, against 55.55 ps
     - 60.9%
   * - signoff-20
     - make signoff of 13f2721 (signoff-19's files with the Vt ECO's port step, its record and an empty pending list) on a clean checkout into an empty build folder: 9,977 s to the GDS; sign-off fails setup and hold; own checks pass
     - -8.2 (release sign-off, SS, 19 endpoints); +16.9 at the end of global route
     - -64.8
     - -0.7 (release sign-off, FF, 1 endpoint)
     - 0
     - no slew or capacitance miss at any corner
     - 60.9%
   * - signoff-21
     - make signoff of 5ebed01 (signoff-20's flow, empty pending list) on a clean checkout into an empty build folder, beside signoff-22; stopped in the final stage once its Vt ECO had ended at -11.4 ps of setup
     - -11.4 (Vt ECO, extraction, SS); +16.5 at the end of global route
     - not read
     - +2.8 (Vt ECO, extraction)
     - 0
     - 0 after detailed routing; no slew miss on the extraction
     - not read
   * - signoff-22
     - make signoff of 1f01019 (Vt ECO's setup swaps timed on the extraction, hold swaps from a 10 ps setup guard) on a clean checkout into an empty build folder: 16,184 s to the GDS on a machine shared with signoff-21; SIGNOFF PASS; own checks pass (release 1.3)
     - +4.9 (release sign-off, SS); +16.5 at the end of global route
     - 0
     - +1.7 (release sign-off, FF)
     - 0
     - no judged marker; no slew or capacitance miss at any corner
     - 60.9%
   * - signoff-23
     - signoff run --release on signoff-22's database from a clean checkout of 25e8e33 (1f01019 with the intake's i_waive declared before its use): SIGNOFF PASS, the rtl check proves the netlist against that RTL; own checks pass (release 1.3)
     - +4.9 (release sign-off, SS)
     - 0
     - +1.7 (release sign-off, FF)
     - 0
     - no judged marker; no slew or capacitance miss at any corner
     - 60.9%
   * - signoff-24
     - make signoff of 25e8e33 (release 1.3's commit, whose synthesis gives another netlist than the release's) on a clean checkout into an empty build folder: 13,514 s to the GDS; SIGNOFF FAIL on slack, clocks (clock pin slew 67.2 ps on 5 pins) and record, 4.42 h after make started
     - -11.0 (release sign-off, SS, 1 endpoint); -7.3 at the end of global route
     - -11.0
     - -9.3 (release sign-off, FF, 4 endpoints)
     - 0
     - no judged marker; no slew or capacitance miss at any corner
     - 61.0%
   * - vt-7
     - the Vt ECO with test_mode under a false path (and a clock slew step at 44 ps) on signoff-24's routed database and extraction; no sign-off
     - +5.4 (flow SDC; -34.7 routed, -26.4 with test_mode timed)
     - not read
     - -9.9
     - not run
     - not run
     - not measured
   * - signoff-25
     - make signoff of a686c00 on a clean checkout into an empty build folder: 12,793 s to the GDS; its sign-off step refused --record with --release; signoff run --record on the folder then gave SIGNOFF PASS (2,214 s, 4.19 h after make started)
     - +5.0 (sign-off, SS); -5.2 at the end of global route, -23.8 routed before the Vt ECO
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - no judged marker; no slew or capacitance miss at any corner
     - 61.1%
   * - signoff-26
     - make signoff of ae7f505 in signoff-25's folder: no stage rebuilt; release sign-off SIGNOFF PASS (29 pass, record included), 3,118 s with and own checks (release 1.4)
     - +5.0 (release sign-off, SS)
     - 0
     - +3.1 (release sign-off, FF)
     - 0
     - no judged marker
     - 61.1%
   * - pe-1
     - the Vt ECO, final and GDS stages of 028df21 (port step: clock drivers of port registers over 45 ps late swapped to SL) on a copy of signoff-19's build folder, 4 threads, then sign-off's clocks, slack and electrical checks (study)
     - +4.7 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - port skew met at every corner: 52.3 ps at SS (an early register), 5 clock drivers swapped; no slew miss
     - 60.9%
   * - sv-1
     - the Vt ECO of branch study/slew-vt (drivers of data pins over 288 ps moved to the next faster Vt) on signoff-16's routed database, in a folder of its own (study)
     - +5.9 (extraction, SS)
     - 0
     - +2.2 (extraction, FF)
     - 0
     - 15 to 11 pins over 288 ps on the flow's extraction, 2 cells swapped; sign-off's failing pin unchanged (driver already BUFx24 in SL)
     - 60.7%
   * - sc-1
     - the Vt ECO, ECO and final stages of 793d6db (extraction read for each corner) on signoff-16's routed database, in a folder of its own, then sign-off's slack and electrical checks (study)
     - +5.9 (sign-off, SS)
     - 0
     - +2.56 (sign-off, FF); the Vt ECO read +3.0 ps after 8 swaps
     - 0
     - the flow counts sign-off's 3 slew misses at FF (321.7 ps); not mended
     - 60.7%
   * - eco-net-1
     - the eco stage of e8e51a4 on signoff-15's eco_vt.odb, one round with an 8 ps hold margin (the round's test made to use the margins, branch eco-nets-study), 6 threads: 108 hold buffers and 216 nets; routing the touched nets stopped on DRT-1231 at two unchanged scan flops and finished on the third attempt (20:00, 27:12 and 40:44, 18.8 GB) (study)
     - +8.51 (extraction, SS; +8.51 before)
     - 0
     - +7.93 (extraction, FF; +3.02 before); +12.65 at TT
     - not reported
     - 0 router violations; no slew or capacitance miss
     - 23,685 (61%)
   * - gh-1
     - the global route stage of branch route-estimate-hold (e8e51a4 with 57d3894 and 4fd8a5f) on signoff-15's tree database, stages up to the tree copied with their hashes, 6 threads, 6,676 s and 3,771 MB; not routed, since setup ended 21.2 ps below signoff-15's stage (study)
     - -6.1 (global route, SS); signoff-15's netlist +12.55 in the same order
     - -6
     - +5.07 (global route, FF; signoff-15's stage -12.91); +6.15 at SS; 20, 32 and 5 hold buffers
     - 0
     - not run
     - 23,651 (61%)

Records
-------

* ``first_placement.rst``: synthesis count, floorplan, and the runs up to place-3.
* ``fanout_rtl_trial.rst``: the register-duplication trial (place-t3), rejected.
* ``tracker_insert.rst``: place-4, the tracker insert registered beside each ring.
* ``scan_and_tree.rst``: scan stitching and the first clock tree (stitch-1, stitch-2, cts-1).
* ``station_overflow.rst``: global-route overflow at the west station (signoff-1, signoff-2).
* ``signoff_3.rst``: the first full pass, from the frozen RTL to GDS and sign-off (signoff-3).
* ``signoff_4.rst``: the first routed database and GDS, and the first whole sign-off run (signoff-4).
* ``grid_and_tree.rst``: the power grid's M8 straps, the clock leaves and the scan ports after signoff-4 (cts-3).
* ``signoff_5.rst``: the timing ECO on signoff-4's routed database (signoff-5).
* ``signoff_6.rst``: the closure batch of RTL changes routed, and the two flow faults that broke its final netlist (signoff-6).
* ``tree_and_eco.rst``: port registers on the tree and split leaves (cts-4), the ECO that routes only what it touched (eco-1), and the fixed outline.
* ``clock_wires.rst``: why gated branches routed late, and the tree changes judged at global route (gr-a, gr-b, gr-c1, gr-c2).
* ``signoff_8.rst``: the fixed tree and scan ports routed; function, equivalence, power and drop pass (signoff-8).
* ``signoff_9.rst``: every stage on a replaced machine with the uniform tree buffers, without the ECO; studies eco-4, eco-5, eco-6 and gr-h1 (signoff-9).
* ``signoff_10.rst``: the timing ECO routed in full in a flow run, from signoff-9's detailed routing (signoff-10).
* ``signoff_11.rst``: Vt swaps after the routed ECO, stage eco_vt (vt-4, signoff-11, signoff-12).
* ``select_copies.rst``: registers that synthesis merged across banks, each bank's own lane selects, and the classes of signoff-12's endpoints under +10 ps (sel-1, sel-2).
* ``scan_order.rst``: scan chains ordered by clock leaf after the tree, and the hold margin that routing took on scan links (scan-1).
* ``eco_incremental.rst``: routing only the ECO's nets on signoff-12's ECO input, not reproduced within 16 GB, and the ECO's setup calls judged on the extraction (eco-inc-1 to eco-inc-7); a 108-buffer ECO on signoff-15 routed through the stage's retries, and every net reached on M2 cleared instead (eco-net-1; the flow changes are on branch eco-nets-study, not on main).
* ``route_slew.rst``: the routed slew misses read on the global-route estimate, and a second slew repair at the end of the global route stage (slew-1).
* ``route_estimate.rst``: the global-route estimate against the routed extraction net by net, and the fitted layer RC (rc-1).
* ``clock_tree_h.rst``: the tree's structure and the flow's own H-tree with a gate copy per gated leaf (h_tree).
* ``hold_buffers.rst``: the kit's hold buffers in hold repair (hb-1, cts-13a).
* ``vt_hold_r.rst``: hold swaps to RVT in the Vt ECO (vt-5).
* ``signoff_13.rst``: the first build with the changes toward release 1.1, from an empty folder, stage by stage (signoff-13).
* ``taps_and_ports.rst``: the tree's late left half and the port registers of signoff-13, the dispatch taking port_ready last, the taps balanced on the global routes, and the Vt ECO's hidden resize (lat-1, tb-0, tb-1, vt-6).
* ``signoff_14.rst``: release 1.1's build from an empty folder, stage by stage, with the build without the tap balance beside it (signoff-14, signoff-14a).
* ``handoff_ports.rst``: the input driver counted twice in the hand-off models, and models written with the driver's transition instead (ho-1).
* ``signoff_15.rst``: release 1.2's build of one commit from an empty folder, its first sign-off, the Vt ECO's launching-register swaps and the release sign-off (signoff-15).
* ``signoff_16.rst``: release 1.2's files built from an empty folder by one checkout, SIGNOFF FAIL on slew at FF, its cause, a Vt step for slew that cannot reach the failing net, and the extraction read for each corner (signoff-16, sl-2, sv-1, sc-1).
* ``estimate_gap.rst``: signoff-14's global-route estimate against its routed extraction, endpoint by endpoint and tap by tap, and the SDC read on the stage's own global routes (gx-1; the flow change is on branch study/estimate-gap, not on main).
* ``tap_balance_routes.rst``: the taps balanced in the global route stage's own session, kept through its repairs, against signoff-15's two-session stage and signoff-14 (tk-1; the flow change is on branch study/tap-balance-routes, not on main).
* ``hold_ff.rst``: signoff-14's hold miss at FF traced to the global route stage's last slew repair, which turned hold buffers into BUFx2, the Vt ECO's limit on those paths, and hold repaired again after that repair (hd-1; the global route change is on branch study/hold-fix, not on main, and the launching register's swap that it tried by hand is in the Vt ECO from ea6bfd6).
* ``route_estimate_hold.rst``: the global route stage with the SDC read on its global routes and hold repaired again after the last slew repair, on signoff-15's tree database, against signoff-15's stage (gh-1; not routed).
* ``signoff_17_18.rst``: the RTL of the debit waiver and of the AHB reset command fix built with and without a fanout limit at the tree stage; both stop at global route, where the new netlist reads -110.4 ps against release 1.2's +15.1 ps (signoff-17, signoff-18).
* ``park_waiver.rst``: the park queue held by descriptors whose credit never returns, and a record command cut by an AHB reset; their fixes and the bench tests on the RTL before and after (no layout run).
* ``signoff_19.rst``: the first routed layout of the RTL with the debit waiver and the AHB reset command fix, which fails only port skew at SS, and the Vt ECO's port step tried on its database (signoff-19, pe-1).
* ``signoff_20.rst``: signoff-19's files with the Vt ECO's port step, built from an empty folder; the global route stage's repair takes another course from the same tree, and sign-off misses setup by 8.2 ps and hold by 0.7 ps (signoff-20).
* ``signoff_21_22.rst``: two builds from empty folders started together, identical to the routed database; the Vt ECO's setup step timed on the extraction takes setup from -11.4 to +4.9 ps with one swap, and signoff-22 gives SIGNOFF PASS with its own checks (signoff-21, signoff-22; release 1.3).
* ``signoff_23.rst``: the intake's ``i_waive`` declared before its use (25e8e33), the other netlist that its synthesis gives, and the release sign-off of signoff-22's database at that commit (signoff-23; release 1.3).
* ``signoff_24.rst``: release 1.3's commit built from an empty folder, whose other netlist fails setup, hold and clock pin slew at sign-off, and the flow's worst paths from ``test_mode`` that sign-off does not time (signoff-24).
* ``signoff_25.rst``: the flow changed at signoff-24's causes, built from an empty folder at a686c00, recorded, and signed off at ae7f505 in the same folder (vt-7, signoff-25, signoff-26; release 1.4).
