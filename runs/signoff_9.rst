Uniform tree buffers and the ECO routed in full (signoff-9)
===========================================================

signoff-9 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of
commit d76cb96, into an empty build folder, on a machine that had been replaced
since signoff-8, so every stage ran from synthesis on. The RTL is that of the
closure batch, as in signoff-6 and signoff-8. What changed in the flow since
signoff-8:

* e97282a: the ECO reads the extraction before the function-mode SDC, so the port
  budgets' reference register is picked on wired timing; after its repair a global
  route routes the new and changed nets, every signal wire is taken off, and the
  detailed router routes the whole block along the kept guides; one round.
* d76cb96: after the wire repairs every buffer on the clock tree becomes the tree's
  cell, BUFx12f (LVT); port-delay buffers are named apart from their nets; global
  route reads the SDC after the parasitics are estimated.

The flow ran on 8 threads, detailed routing on 14. This machine took about twice as
long as signoff-8's for the same stages (clock tree 900 s against 394 s, global route
3,035 s against 1,553 s, detailed routing 12,056 s against 4,510 s). At that
pace the ECO with its full routing (74 minutes in eco-3) would have taken about
three hours, and its sign-off would not have ended within the working session. The
run was therefore stopped as the ECO stage began, and went on with
``make signoff ECO_ROUNDS=0 SIGNOFF_FLAGS="--record -j 12"``: with no ECO round the
stage passes the detailed-routed database on unchanged, so the final database,
sign-off and own checks below are those of the routed block **without the timing
ECO**, like signoff-8's, whose ECO routing had failed. The committed setting is one
round; the routed ECO of e97282a has still not run to its end in the flow.

Stages
------

Slack up to the final stage is from the flow's own reports: setup at SS and hold at
FF with the flow SDC (test controls free), on placement estimates up to the tree, on
global-route parasitics at global route, and on the extraction from the ECO on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synth, floorplan, global_place, place, stitch
     - 248, 31, 123, 101, 67
     - as signoff-8
     - as signoff-8
     - not timed
     - 77,454 cells after synthesis, 14.4% SLVT, as in signoff-6 and signoff-8
   * - cts
     - 900
     - -22.4
     - -318.9
     - +3.6
     - 279 buffers on 129 tree wires over 40 um, then all 279 made BUFx12f; 332
       leaves wider than 30 um and 31 slow leaves split; 850 port registers behind
       234 delay buffers (signoff-8: 741 behind 239); 21 functional and 5,128 scan
       hold buffers (signoff-8: 6,901 and 5,030); 4,801 port-path buffers joined to
       the stations (signoff-8: 4,615); 61% utilization
   * - global_route
     - 3,035
     - -38.9
     - -167.8
     - -71.1 (not repaired)
     - no overflow; -205.1 ps before repair (signoff-8: -153.1); 2,074 buffers on
       939 nets for slew; 62%
   * - detail_route
     - 12,056
     - not timed
     - not timed
     - not timed
     - 0 violations after the router's passes, peak 40.0 GB
   * - eco
     - 1
     - as detail_route
     - as detail_route
     - as detail_route
     - no round (``ECO_ROUNDS=0`` on make's command line, see above); the stage
       passed ``routed.odb`` on
   * - final, gds
     - 212, 27
     - -107.3
     - -3,743
     - not read
     - no port-delay buffer needed renaming (signoff-8: 239)

Hold repair after the tree put in 5,149 buffers against 11,931 in signoff-8. The
functional pass needed 21 instead of 6,901. The worst path at global route is a port
path again, ``plane0_ready`` into ``u_plane[0].u_dispatch.pending[1]`` (-38.9 ps),
whose register hangs behind two port-delay buffers.
Sign-off
--------

The whole sign-off took about 39 minutes on 12 jobs (2,350 s), beside the
hand-off views. Its verdict is **SIGNOFF OPEN**: every failing item is a row of
``signoff/pending``, on slack, clocks and electrical. These checks passed: lock,
design, placement, size, structure, bench, grid, crossings, equiv, coverage,
macros, parasitics, corners, lvs, power, rtl, ir, gatesim, drc, routing, mutants,
exceptions, constrained, sdc and goals. ``make own-checks`` then ran scan-sim,
xcheck, reports and the floorplan check on the stitched database.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-8 (routed, ECO lost)
     - signoff-9 (routed, no ECO round)
   * - setup at SS
     - -78.5 ps on 132 endpoints (2.5 ns), ``ld_conn[0]`` to ``lg_record[0]``
     - -107.3 ps on 103 endpoints (2.0 ns), ``ld_conn[0]`` to ``lg_record[15]``
   * - hold at FF
     - -65.3 ps on 841 endpoints
     - -65.7 ps on 649 endpoints, the same worst path
   * - hold at TT and SS
     - -57.6 ps on 558, -63.5 ps on 299
     - -53.8 ps on 241, -39.2 ps on 88
   * - electrical (slew over 320 ps)
     - 30 pins at SS (393.6 ps), 11 at TT, 6 at FF
     - 69 pins at SS (501.4 ps), 41 at TT, 37 at FF
   * - clocks: port registers beyond 55.5 ps at SS
     - 10 of 2,024 (83.1 ps)
     - 34 of 2,024 (60.8 ps, ``u_thru_west.q[309]``)
   * - clocks: clock pin slew at TT
     - 10 pins up to 103.1 ps
     - 9 pins up to 97.3 ps
   * - power, drop
     - 179.7 mW; 1.41% and 1.29%
     - 179.7 mW; 1.41% and 1.29%
   * - utilization, wire length
     - 62%
     - 62.1%, 1,165,735 um, 0 router violations

Function, equivalence and the physical checks keep what signoff-8 reached: the bench
passes on the synthesized and the final netlist from every start (24 of 24 items),
all 13,260 registers and 1,132 outputs are proved against the synthesized netlist,
coverage is 100% of lines and 99.3% of branches, and 28 of 30 mutants are caught.

What the tree change did and did not do
---------------------------------------

Hold repair after the tree needed 5,149 buffers instead of 11,931, and the clock pin
slew and the spread of the port registers came down (83.1 to 60.8 ps worst). The
worst hold path is the same as in signoff-8 and misses by as much. At FF its launch
register sits on a short branch (clocked at 219 ps, through a split leaf) and its
capture register on a long one (331 ps): the capture branch passes
``clkbuf_5_27_0`` (44 ps) and ``max_length9366`` (63 ps), both now BUFx12f, so their
delay is the wire into them, not the buffer size. signoff-8's reading that the small
repair buffer set this path is therefore wrong: the branch's wires do. Hold is
repaired after the tree on estimated clock wires, where these paths had their 4 ps
scan margin, and not at global route, where they stood at -71.1 ps; after that only
the ECO repairs hold.

Setup's worst path is again the selection's connection index ``ld_conn[0]``,
fanned out through five buffer stages to the record multiplexers, with a long wire
(``wire6396``, 108 ps) and a capture clock 52 ps earlier than the launch clock. It
had -38.9 ps at global route, so about 68 ps went from the global route's estimate to
the extraction of the routed block on this one path.

The ECO on this database (eco-6)
--------------------------------

Run eco-6 ran the ECO stage of d76cb96 on signoff-9's routed database in a clone of
its own, and was stopped once its full routing had started, for lack of time. Its
timing of the extraction now agrees with sign-off: setup -107.3 ps (sign-off
-107.3 ps), hold -61.8 ps (sign-off -65.7 ps at FF) and 69 slew misses (sign-off
69 at SS), so reading the extraction before the SDC (e97282a) removed eco-4's
60 ps error in the reference register. The repair reached setup -35.4 ps (TNS
-100 ps), hold +5.0 ps after one hold call, and 16 slew misses on its estimates; it
changed 2,098 cells and touched 3,958 of 103,470 nets. The global route of the
touched nets finished and every signal wire (99,426 nets) was taken off before the
run was stopped, so whether the routed result keeps these figures is not known.

Hold repair on global routes (gr-h1)
------------------------------------

Run gr-h1 loaded signoff-9's ``global_route.odb`` in a session of its own, read the
SDC on estimated wires as the stage does, routed it globally again (916 s), and
called ``repair_timing -hold -hold_margin 5`` once on the global-route parasitics
at SS and FF (a study script, not committed). The new global route read setup at
-84.3 ps and hold at -67.1 ps; its worst hold endpoint is sign-off's,
``u_plane[4].u_tracker.acked[87]/SI``, so the global routes already show the skew
that the tree stage's estimates miss. The repair found 1,553 endpoints under the
margin, ran 1,780 s and ended with 244 hold buffers (+0.8% area, 63% utilization):
hold -34.6 ps (TNS -146.5 ps), setup unchanged, RSZ-0064 on what it could not
reach. signoff-3's note that such a pass did not end in 30 minutes no longer holds
at this size. Whether a second call gains more, and what detailed routing keeps of
it, was not run. The setup figure of the second global route (-84.3 ps against
-38.9 ps at the end of the stage) is before the stage's setup repair and its
incremental routing, so the two are not comparable.

Studies before the run (eco-4, eco-5)
-------------------------------------

Run eco-4 gave eco-3's database (signoff-8's ECO routed again in full) a second ECO
round with the flow of commit 111172a, in a clone of its own. Its timing of the
extraction had setup at -92.3 ps, against -65.8 ps at sign-off, on ``plane*_ready``
paths: the function-mode SDC sets the port budgets from the mean clock arrival at a
reference register, and the ECO read the SDC before the extraction, so the
reference was picked on timing without wires. It was
``u_plane[4].u_tracker.mark_base[3]``, at 461 ps against a mean of about 402 ps at
SS. Hold (-36.9 ps) and slew (138 pins) agreed with sign-off. The repair put in 73
slew buffers on 97 nets and 1,175 hold buffers, for hold +5.0 ps and setup -98.4 ps
on its own (wrong) reference; it changed 1,371 cells and touched 2,649 nets. Routing
only the touched nets stopped on DRT-1231 in the first pass, 783 s in
(``u_pipe.u_select.lg_plane[1]/SE``, a pin of a cell that the round did not change).
A second attempt is not a result: it crashed because the clone's script was edited
while it ran.

Commit e97282a therefore reads the extraction before the SDC in the ECO, and routes
every signal net again after each ECO round. Run eco-5 checked on signoff-8's ECO
input that a plain global route after the ECO routes only the nets without wires and
leaves the others' guides as they were: all 1,972 sampled nets with wires kept their
guides, and the global route took 15 s. The routing script then took every signal
wire off and started detailed routing; the study stopped it there, so this way of
routing was first run to its end in signoff-9.

Two findings of eco-3 are corrected here. The slew misses that were examined were on
nets that the ECO did not change, for example ``net3450`` (a BUFx2 fan-out buffer with 24 loads) and
``net9043`` (a BUFx16f clone with 13 loads over 182 um). The second's new route was
shorter (368 um against 417 um) but its far load saw 665 ps against 346 ps at TT
from a 20 ps driver slew, so its new route has more resistance; the layers behind
that were not traced. runs/signoff_8.rst's reading that the repaired nets' routes
grew longer is therefore not supported.
