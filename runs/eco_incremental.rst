Routing only the ECO's nets, and setup calls judged on the extraction (eco-inc-1 to eco-inc-6)
==============================================================================================

The ECO stage routes every signal net again after its repair (``ECO_REROUTE_NETS=0``),
which took 11,707 s on 14 threads and 40.8 GB in signoff-12. These studies start from
signoff-12's ``eco1_placed.odb`` (2,098 changed cells, 3,958 of 103,470 nets without
wires) in a build folder of their own, on 6 threads and at most 16 GB. They ran while
other jobs loaded the machine (load average about 16 on 15 cores), so their times are
longer than the same work on an idle machine.

Changed cells
-------------

Against ``routed.odb``, the ECO added 2,084 cells (2,020 ``BUFx2``, the rest
larger buffers), moved 7 and resized 7. A further 70 cells changed only their Vt,
which keeps the layout, so their nets keep their wires. No cell was removed. In
the rows, 1,524 unchanged cells abut a changed one.

The access points that ``routed.odb`` stores for its pins (``getPrefAccessPoints``)
are carried over unchanged into ``eco1_placed.odb``. All 344,602 signal pins of core
cells in ``routed.odb`` have one. The 4,168 pins of the new cells have none until the
router computes them.

Routing the touched nets
------------------------

``flow/eco_route.tcl`` with ``ECO_REROUTE_ALL=0`` did not get far enough to meet
DRT-1231 within the memory of these studies.

.. list-table::
   :header-rows: 1

   * - Study
     - Threads
     - Pin access
     - Detailed routing
     - Peak memory
   * - eco-inc-1
     - 6
     - 10:14
     - 10% of the first pass after 6:26, 0 violations
     - 17.6 GB (resident) at that point, so it was stopped
   * - eco-inc-2
     - 4
     - about 20 min
     - first pass under 10% after 12 min
     - 14.3 GB, stopped at 32 min to leave memory to eco-inc-4 and eco-inc-6
   * - eco1 of signoff-12 (every net)
     - 14
     - 4:33
     - 10% of the first pass after 1:58, whole pass 42:36
     - 40.8 GB

The first pass of the touched-nets route ran at about the same rate per thread as the
full reroute (39 against 28 thread-minutes to 10%), and held about as much memory per
thread. The router's first pass thus works over the whole die either way, and routing
only the touched nets saves the later passes at most. That saving was not measured.

The cause of DRT-1231 is therefore not established. Study eco-inc-6 ran
``pin_access`` alone on ``eco1_placed.odb`` (33:51 on 2 threads, 1.4 GB) and compared
every pin's preferred access point with the one stored in ``routed.odb``.

.. list-table::
   :header-rows: 1

   * - Pins (eco-inc-6)
     - Same access point
     - Access point moved
   * - on changed cells
     - 9
     - 24
   * - on unchanged cells abutting a changed cell
     - 4,731
     - 10
   * - on other unchanged cells
     - 339,823
     - 5

No pin was left without an access point (0 of 348,770). The 15 unchanged pins that
moved sit on 7 cells, each in an abutting run of cells that gained a new one. For
example, ``u_pipe.u_select.s_view[6]`` (``SDFHx1``, MX, at 90.234, 46.710 um) kept its
place and its neighbour ``clkbuf_leaf_13__069978__split1``, and the new
``load_slew27210`` abuts that buffer on its other side. The flop's CLK access point
moved from (0.099, 0.189) to (0.099, 0.081) um in the cell and its QN point from
(1.323, 0.081) to (1.323, 0.045) um, while its nets keep wires that end on the old
points. The pin access groups a row's abutting cells, so a new cell can change the
access of a cell that it does not touch. This fits the signoff-5 flop that failed
with unchanged neighbours. Whether such pins are the ones that DRT-1231 names is not
shown. Clearing the nets of the 7 cells before routing (about 20 nets) is the next
test.

Earlier runs named these pins: ``u_plane[1].u_tracker.rq_word[26]`` D,
``rq_word[18]`` SE, ``u_plane[6].u_dispatch.entries[51]`` SI and
``u_pipe.u_select.lg_plane[1]`` SE, all on scan flops.

Setup calls of the repair
-------------------------

The ECO's Vt-swap call read -24.8 ps and its sizing call -35.4 ps in signoff-12, so the
sizing looked harmful. Both figures are the resizer's, on parasitics where every net
that a call touched carries a placement estimate. Study eco-inc-4 repeated the two
calls as signoff-12 made them (with pin swaps) on ``routed.odb`` with ``eco1.spef``,
without the slew repair, and read the extraction again after each.

.. list-table::
   :header-rows: 1

   * - Step (eco-inc-4)
     - Setup, resizer's parasitics
     - Setup, extraction read again
   * - start
     - -107.3 ps (TNS -4,819 ps)
     - -107.3 ps (TNS -4,819 ps)
   * - after the Vt swaps
     - -24.8 ps (TNS -71.3 ps)
     - -85.3 ps (TNS -1,116 ps)
   * - after sizing
     - -35.4 ps (TNS -80.4 ps)
     - -39.2 ps (TNS -713 ps)
   * - 22 sized cells put back
     - -85.0 ps
     - -85.3 ps

The sizing gains 46 ps on the extraction, and the Vt swaps only 22 ps of the 82 ps
that the resizer reported. Study eco-inc-3 had judged the calls on the resizer's
figures and put the sizing call's 9 cells back without any gain (-35.4 ps before and
after).

``flow/eco.tcl`` now reads the extraction before and after each setup call, and undoes
a call that leaves the worst slack lower, or the same with more negative slack in
total (as ``flow/eco_vt.tcl`` does for its Vt swaps). The setup calls skip pin swaps,
since the extraction no longer fits a swapped net (STA-1651 in eco-inc-4). The
extraction is too pessimistic on the nets that ``repair_design`` split, which keep
their old wire in it.

Study eco-inc-5 ran the changed script on signoff-12's input. Both calls were kept.

.. list-table::
   :header-rows: 1

   * - Call (eco-inc-5)
     - Setup on the extraction
     - Resizer's figure at the end
     - Cells
   * - Vt swaps
     - -80.1 to -48.6 ps (TNS -1,706 to -533 ps)
     - -28.1 ps
     - 44
   * - sizing
     - -48.6 to -39.4 ps (TNS -533 to -317 ps)
     - -28.1 ps
     - 20

The -80.1 ps at the start already holds the slew repair's 64 buffers, read on the
extraction with the split nets' old wires. After hold repair the stage read setup
-39.4 ps, hold +5.0 ps and 28 slew misses (signoff-12: -35.4 ps on the resizer's
figures, +5.0 ps, 16 misses). The extra slew misses are probably the split nets read
with their old wires. The round changed 2,088 cells and left 3,941 nets to route, in
17 min on 2 threads and 3.1 GB. Its result was not routed, so its timing after
routing is not known.

Clearing the abutting runs
--------------------------

Study eco-inc-7 takes the wires off the nets of every unchanged cell that shares a run of
abutting cells with a changed one, so that no wire ends on an access point that the new pin
access may move. A run is a set of cells in one row whose edges touch. Tap cells were left
out and end a run, which adds 28 nets fewer than counting them in (7,218). The rule was
applied to signoff-12's ``eco1_placed.odb`` in a study script (15 s on 2 threads) rather
than by running the ECO again.

.. list-table::
   :header-rows: 1

   * - eco-inc-7
     - Count
   * - changed cells (new, resized or moved against ``routed.odb``)
     - 2,098
   * - abutting runs that hold a changed cell
     - 1,892
   * - unchanged cells in those runs
     - 3,316
   * - nets whose wires were taken off in addition
     - 7,190
   * - signal nets without wires, before and after
     - 4,042 and 11,232 of 103,470

The 7 unchanged cells whose access points moved in eco-inc-6 (``_117448_``, ``_117449_``,
``_127237_``, ``hold12649``, ``hold13544``, ``clkbuf_leaf_13__069978__split1`` and
``u_pipe.u_select.s_view[6]$_DFF_P_``) are all in the cleared set.

``flow/eco_route.tcl`` then ran on the result with ``ECO_REROUTE_ALL=0``, no named
instances and 6 threads, under ``/usr/bin/time -v``. It was stopped at 19.4 GB resident
(19,912,744 kB), at the memory limit of the study, about 10 minutes into the first pass.

.. list-table::
   :header-rows: 1

   * - Step
     - eco-inc-7, 6 threads
     - signoff-12 eco1 (every net), 14 threads
   * - pin access
     - 11:50, 58,851 groups
     - 4:33, 58,851 groups
   * - track assignment
     - 0:50
     - 0:41
   * - first pass to 10%
     - 7:07, 0 violations, 15.8 GB
     - 1:58, 0 violations, 13.3 GB
   * - whole first pass
     - not reached
     - 42:36, 44,805 violations, peak 35.8 GB
   * - later passes (violations)
     - not run
     - 8,405, 6,883, 276, 21, 6, 6, 0
   * - wall time and peak memory
     - 24:58 until stopped, 19.4 GB
     - 11,707 s, 40.8 GB

No DRT-1231 appeared through pin access, track assignment and the part of the first pass
that ran. The earlier runs met it in the first pass or later, so this does not show that
the clearing removes it. The first pass again took about as many thread-minutes to 10% as
the full reroute (43 against 28), and held more memory at 10% on fewer threads, probably
because the nets that keep their wires stay in the router's memory beside the new routes.
The clearing is not part of ``flow/eco.tcl``, since its route did not finish, and
``ECO_REROUTE_NETS`` stays 0. Timing after routing was not compared with
``eco1_routed.odb``.

Open
----

* DRT-1231 was not reproduced, and its cause is not found. The pins whose access point
  moved under the new cells (eco-inc-6) are a clue, not a proof. Clearing their abutting
  runs (eco-inc-7) is untested beyond 10 minutes of the first pass. The touched-nets route
  on this block needs more than 14 GB on 4 threads and more than 19 GB on 6.
* No fix for the touched-nets route, and no comparison with ``eco1_routed.odb``
  (timing, slew, ``drt::check_drc``).
* ``ECO_ROUNDS`` stays 1. A second round is not affordable while every round routes
  the whole block again. Slew repair with a margin on repeater nets whose routed length
  exceeds the estimate (``net6542``) was not tried.
* Hold repair calls are not undone when they lose, since undoing them means removing
  buffers.
* The undo step has no test on a bad input. It was seen to act on signoff-12's input
  (eco-inc-3), and putting 22 cells back restored the extraction's -85.3 ps exactly
  (eco-inc-4).
