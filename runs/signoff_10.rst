The timing ECO routed in full in the flow (signoff-10)
======================================================

signoff-10 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout
of commit cda347d, the first flow run in which the ECO stage as committed (one
round, then every signal net routed again along the kept guides) ran to its end.
The flow files of cda347d are those of d76cb96 (the commits between them changed
records and documents only), so the build folder was a copy of signoff-9's, and
make took every stage up to detailed routing from it by the content of its inputs
("inputs unchanged" for synth to detail_route). The ECO stage ran because its
setting changed from signoff-9's ``ECO_ROUNDS=0`` to the committed one round, and
final, gds and the whole sign-off ran after it. A clean checkout with an empty
build folder would have rebuilt the same stages from synthesis on; on this
machine that is about 8.5 hours to the end of sign-off (signoff-9's times plus the
ECO below), longer than a working session.

Stages
------

Slack is from the flow's own reports: setup at SS and hold at FF with the flow SDC
(test controls free), on the ECO's extraction of the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synth to detail_route
     - taken from signoff-9
     - as signoff-9
     - as signoff-9
     - as signoff-9
     - 77,454 cells after synthesis; 0 router violations after detailed routing
   * - eco: extraction and repair
     - about 530
     - -107.3 to -35.4
     - -4,819 to -100
     - -61.8 to +5.0
     - 64 slew buffers on 76 nets; Vt swaps and sizing on 95 cells; 862 hold
       buffers in one call (92 of them joined to the stations); 2,098 new,
       resized or moved cells, 3,958 of 103,470 nets touched; 63% utilization;
       16 slew misses left on the ECO's estimates
   * - eco: routing
     - 11,707
     - 
     - 
     - 
     - global route of the touched nets, every signal wire taken off, the whole
       block routed along the kept guides: 44,805 markers after the first pass,
       0 after the last, peak 40.8 GB on 14 threads; no DRT-1231
   * - eco (whole stage)
     - 12,623
     - 
     - 
     - 
     - ``build/eco1_routed.odb`` is the result
   * - final, gds
     - 276, 29
     - -67.0
     - -2,813
     - not read
     - 

The ECO's setup repair ran in two calls. The first (Vt swaps only) went from
-80.1 ps on its own reading after the slew repair to -24.8 ps on 8 endpoints; the
second (Vt swaps, sizing and pin swaps) then ended at -35.4 ps, worse than it
started, and that result was kept (``build/logs/eco1.repair.log``). The stage
therefore lost about 10 ps at this step before any routing. Routing then cost
another 31.6 ps on the worst path (-35.4 ps on the ECO's extraction before
routing, -67.0 ps after).

Sign-off
--------

The whole sign-off took about 40 minutes on 12 jobs (2,367 s), beside
``make handoff`` and ``make handoff-check``. Its verdict is **SIGNOFF OPEN**: every
failing item is a row of ``signoff/pending``, on slack, clocks and electrical. These
checks passed: lock, design, placement, size, structure, bench, grid, crossings,
equiv, coverage, lvs, parasitics, corners, macros, power, gatesim, rtl, ir, drc,
mutants, routing, exceptions, constrained, sdc and goals (25).
``make own-checks`` then ran scan-sim (all 16 chains shift), xcheck, reports and the
floorplan check on the stitched database.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-9 (routed, no ECO round)
     - signoff-10 (routed, one ECO round)
   * - setup at SS
     - -107.3 ps on 103 endpoints (2.0 ns)
     - -67.0 ps on 61 endpoints (1.117 ns), the same worst path,
       ``ld_conn[0]`` to ``lg_record[15]``
   * - setup at TT and FF
     - met
     - +112.2 ps and +185.5 ps
   * - hold at FF
     - -65.7 ps on 649 endpoints
     - -0.134 ps on 1 endpoint, ``u_intake.entry[0].desc[17]`` to
       ``u_intake.entry[2].desc[17]/SI``
   * - hold at TT and SS
     - -53.8 ps on 241, -39.2 ps on 88
     - met, +6.8 ps and +14.5 ps
   * - electrical (slew over 320 ps)
     - 69 pins at SS (501.4 ps), 41 at TT, 37 at FF
     - 27 pins at SS (479.9 ps), 23 at TT, 25 at FF
   * - clocks: port registers beyond 55.5 ps at SS
     - 34 of 2,024 (60.8 ps)
     - 40 of 2,024 (62.7 ps, ``u_thru_west.q[309]`` at 437.1 ps against a mean of
       374.3 ps); met at TT (55.0 ps) and FF (51.8 ps)
   * - clocks: clock pin slew at TT
     - 9 pins up to 97.3 ps
     - 9 pins up to 98.2 ps (``u_plane[3].u_tracker.word_q[20]``)
   * - power, drop
     - 179.7 mW; 1.41% and 1.29%
     - 179.8 mW; 1.41% (VDD) and 1.29% (VSS)
   * - utilization, wire length
     - 62.1%, 1,165,735 um, 0 router violations
     - 62.5%, 1,167,831 um, 0 router violations, no judged DRC marker

Function, equivalence and the physical checks keep what signoff-9 reached: the
bench passes on the synthesized and the final netlist from every start (24 of 24
items), all 13,260 registers and 1,132 outputs are proved against the synthesized
netlist, coverage
is 100% of lines and 99.3% of branches, and 28 of 30 mutants are caught.

What the ECO did and did not do
-------------------------------

Hold is closed at SS and TT and misses at FF by 0.134 ps on one scan link, whose
capture register is clocked 76 ps after its launch register (237.5 ps against
313.2 ps at FF) and has four hold buffers. The ECO's hold repair left every
endpoint at least 5 ps above zero on its extraction before routing, and the new
routes took that margin on this link only: every other endpoint meets hold at every
corner.

Setup's worst path is the same as in signoff-8 and signoff-9: the connection index
``u_pipe.u_select.ld_conn[0]`` fanned out through five buffer stages and a long wire
(``wire6396``, 105 ps) to the record multiplexers, with a capture clock 52 ps
earlier than its launch clock (329.8 ps against 381.6 ps at SS). The ECO's Vt swaps
took it to -24.8 ps on its extraction, its second call gave back 10.6 ps, and the
new routes 31.6 ps more.

The slew misses fell from 69 to 27 pins at SS. The worst are the A inputs of the AND3
gates that drive the write data of bank 6's macros (``_088056_``,
``u_pipe.g_bank[6].u_bank.g_macro[1].u_sram.wdata[40]``), at the end of net
``net6542``, which a BUFx16f wire repeater drives to 8 loads; the ECO's slew repair
passed them on its estimates, so the routed wires are slower than that estimate.

The clocks check is where signoff-9 left it: the ECO does not touch the tree, and
the new routes moved the port registers' arrivals by a few picoseconds, so 40
instead of 34 exceed 5% of the period at SS.

The ECO's full routing took 11,707 s, about as long as detailed routing itself
(12,056 s in signoff-9), and peaked at 40.8 GB of 47 GB. A second round to take the
last hold endpoint and the slew pins would cost as much again.

Release sign-off and hand-off views
-----------------------------------

``signoff run signoff/torugart_psb.toml --release -j 12`` on signoff-10's database,
in the same clean checkout and with its own output folder, took 2,325 s and gave
**SIGNOFF FAIL**: 26 checks passed (the 25 above and the record check, which
compared the run's figures with ``runs/signoff.csv``), and slack, clocks and
electrical failed on the same items as above, since the release bars take no open
item. ``make handoff`` wrote the hand-off views from the database, and
``make handoff-check`` passed at SS and FF: all 1,886 data ports within 15 ps, the
largest difference 13.8 ps at ``plane<p>_data`` (FF) and 10.0 ps at ``fb_valid``
(SS). ``make pin-order`` wrote ``doc/thru_pin_order.csv`` again without a change.

Vt swaps after the ECO (vt-1 to vt-3)
-------------------------------------

The ASAP7 cells of each Vt flavour have the same pin shapes and obstructions; their
LEFs differ only in the Vt layers. A swap between flavours therefore needs no
routing. Three study runs loaded signoff-10's ECO database (``eco.odb``) with its
own extraction, read the function-mode SDC after it, and swapped Vt flavours on it:

* vt-1: ``repair_timing -setup -sequence vt_swap`` took setup from -67.0 to
  -25.8 ps (stage's own timing, which agreed with sign-off's -67.0 ps before), with
  23 Vt swaps and one pin swap. A pin swap moves a net to another input of its cell,
  whose wire then ends at the old pin, so this result is not usable as it stands.
  Its hold step found no path, since its margin was given in ns where the SDC's unit
  is ps.
* vt-2: with pin swaps, sizing, buffering and cloning off, setup went from -67.0 to
  -28.7 ps with 33 Vt swaps, and 25 slew misses remained of 27. The hold step then
  crashed (signal 11): it swapped cells while walking paths found before the swap,
  which the timing update had freed.
* vt-3: the hold step takes each path's endpoint and data-path outputs before any
  swap. Setup -28.7 ps as in vt-2; hold stays at -0.2 ps (the stage's own timing;
  sign-off -0.134 ps), since the 20 endpoints under 3 ps have no SL cell on their
  data paths and the flow's libraries (``VT_TAGS = L SL``) have no slower flavour
  than L. No cell changed layout and no net changed its pins.

Commit 6f08975 adds this as the stage ``eco_vt`` between ``eco`` and ``final``.
