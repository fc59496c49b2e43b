The fixed tree and scan ports, routed (signoff-8)
=================================================

signoff-8 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout.
The checkout started at commit 2489c5b with ``make stitch``; the same clone was then
brought to commit db13dc5 and ``make signoff`` went on from the tree stage. The
stages through ``stitch`` have the same inputs in both commits, so make kept them,
and every later stage ran on db13dc5: the scan-port and clock-gate fixes of 7827fee,
the clock-wire changes of 13f725f (runs/clock_wires.rst), the repeated hold repair of
the ECO (00e846c) and the rename of the final stage (db13dc5). The flow ran on 8
threads, detailed routing and the ECO's routing on 14. The verdict is SIGNOFF FAIL,
on slack, clocks and electrical. gatesim, equiv, rtl, structure, power and ir
failed only on their pending rows from signoff-6, which had nothing left to cover.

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
     - 143, 20, 87, 80, 48
     - as signoff-6
     - as signoff-6
     - not timed
     - the stitched database is the file of signoff-7, by hash
   * - cts
     - 394
     - -26.0
     - -382.7
     - +3.2
     - 279 buffers on 129 tree wires over 40 um; 352 leaves wider than 30 um and 31
       slow leaves split; 741 port registers behind 239 delay buffers; 6,901
       functional and 5,030 scan hold buffers (signoff-6: 9,193 and 5,329); 4,615
       port-path buffers joined to the stations (signoff-6: 3,628); 61% utilization
   * - global_route
     - 1,553
     - -60.7
     - -635.5
     - -72.8 (not repaired)
     - no overflow; -153.1 ps before repair; 2,121 buffers on 962 nets for slew; 62%
   * - detail_route
     - 4,510
     - not timed
     - not timed
     - not timed
     - 0 violations, peak 39.7 GB
   * - eco
     - 4,448
     - -78.5
     - -2,680
     - -63.5
     - repair to setup -57.8 ps and hold +5.0 ps (one hold call was enough); 2,805
       cells changed, 5,264 nets to route again; both routing attempts stopped on
       DRT-1231 (2,063 s and 2,104 s in), so the routed database went on
   * - final, gds
     - 121, 13
     - -78.5
     - -2,672
     - not read
     - 239 port-delay buffers renamed apart from their nets

The first ECO attempt named two pins without access
(``u_plane[1].u_tracker.rq_word[18]/SE`` and ``u_plane[6].u_dispatch.entries[51]/SI``),
but the stage cleared only the first; the second attempt stopped on the other.
flow/eco.sh now clears every pin that an attempt names. While the ECO ran, its SPEF
read 239 net nodes as instance pins (STA-1652), because the tree stage names each
port-delay buffer after its output net; the ECO's timing of those clock nets was
therefore incomplete. The final stage renames such instances before anything is
written, and sign-off extracted the renamed database.

Sign-off
--------

The whole run took about 18 minutes on 12 jobs. These checks passed outright: lock,
design, placement, size, bench, grid, crossings, coverage, macros, lvs, parasitics,
corners, drc, mutants, routing, constrained, exceptions, sdc and goals. gatesim,
equiv, rtl, structure, power and ir passed every item except their pending rows from
signoff-6, which are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-6
     - signoff-8
   * - gatesim, final netlist
     - 0 of 12 runs
     - 12 of 12 runs, from every start
   * - equiv, rtl
     - 399 registers differ
     - all 13,260 registers proved; rtl 13,360 of 13,376 registers and 64 random
       runs of 20,000 cycles
   * - structure
     - 16 undriven pins, 16 fighting drivers
     - none
   * - power
     - not measured
     - 179.7 mW on ``test=workload`` at TT
   * - ir
     - not measured
     - VDD 1.41%, VSS 1.29% (at most 3%)
   * - setup at SS
     - -66.3 ps on 109 endpoints (2.2 ns)
     - -78.5 ps on 132 endpoints (2.5 ns), ``u_pipe.u_select.ld_conn[0]`` to
       ``lg_record[0]``
   * - hold
     - -151.5 ps at SS and FF (3,030 endpoints at FF)
     - -65.3 ps at FF on 841 endpoints, -57.6 ps at TT on 558, -63.5 ps at SS on 299
   * - electrical (slew)
     - 58 pins at SS, 7 at TT and FF
     - 30 pins at SS (393.6 ps), 11 at TT, 6 at FF
   * - clocks: port registers beyond 55.5 ps
     - 301 of 2,024 at SS (94.3 ps)
     - 10 of 2,024 at SS (83.1 ps), 3 at TT
   * - clocks: clock pin slew at TT
     - 92 pins up to 104.7 ps
     - 10 pins up to 103.1 ps

The worst hold path at FF launches at ``u_pipe.u_feedback.near_tail[58]``, clocked at
209 ps, and is captured on the scan input of ``u_plane[4].u_tracker.acked[87]`` at
313 ps. Both are on the register tree, not behind a clock gate: the capture branch
passes ``max_length9366``, a buffer of the 40 um wire repair, which takes 61 ps
into 21 fF, and a leaf of 16 sinks after it (39 ps). The gate tree no longer sets
hold. The ECO's repair had hold at +5.0 ps and setup at -57.8 ps on the extraction;
both were lost with its routing.

ECO routing with both pins cleared (eco-2)
------------------------------------------

Run eco-2 routed signoff-8's ECO input (``eco1_placed.odb``) once more with
flow/eco_route.tcl of commit 2fc80ba, with the nets of both named instances cleared
(10 nets), on 14 threads. It stopped at the same point, after the pass that leaves
about 1,190 violations (about 35 minutes in), on a third pin:
``u_pipe.u_select.w_word[47]/D``, a functional input of a flop that the ECO did not
change. Each attempt thus meets a new pin, and clearing the named instances one
attempt at a time does not converge within the stage's budget.

ECO routing of every net (eco-3)
-------------------------------

Run eco-3 routed the same ECO input with every signal wire taken off (98,608 nets)
and a new global route, on 14 threads (a study copy of flow/eco_route.tcl, not
committed). It passed the point where eco-2 and signoff-8's attempts stopped and
finished with no violation in 74 minutes (peak 41.0 GB). The final stage of commit
2fc80ba then wrote its database, and the sign-off ran
``--only slack,electrical,clocks`` on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (routed, ECO lost)
     - eco-3 (ECO rerouted in full)
   * - setup at SS
     - -78.5 ps on 132 endpoints (2.5 ns)
     - -65.8 ps on 104 endpoints (1.4 ns)
   * - hold at FF
     - -65.3 ps on 841 endpoints
     - -34.8 ps on 422 endpoints
   * - hold at SS
     - -63.5 ps on 299 endpoints
     - -23.7 ps on 50 endpoints
   * - slew over 320 ps at SS
     - 30 pins (393.6 ps)
     - 138 pins (670.9 ps)
   * - clocks
     - 10 port registers beyond 55.5 ps at SS (83.1 ps); 10 clock pins over 60 ps at TT
     - 3 port registers beyond 55.5 ps at SS (69.1 ps); clock pin slew passes

Routing every net again completes, and keeps about half of what the ECO repaired in
setup and hold. It loses the slew repair and adds more misses, up to 671 ps. (The
reading first given here, that the repaired nets' new routes were longer than the
repair's estimates, is not supported: the misses examined are on nets that the
ECO did not change; see runs/signoff_9.rst.)
The ECO's repair reached setup -57.8 ps and hold +5.0 ps on those estimates.

What is not known
-----------------

* Whether a second ECO round on eco-3's database, with routing of the touched nets
  only, closes what is left, or meets DRT-1231 again.
* Whether the wire repair's buffers should be sized for their load: the slowest
  register-tree stages are the BUFx6f and BUFx4f that ``repair_clock_nets`` chose.
