Routing only the ECO's nets, and setup calls judged on the extraction (eco-inc-1 to eco-inc-7, eco-net-1)
=========================================================================================================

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

A small ECO on signoff-15 (eco-net-1)
-------------------------------------

Study eco-net-1 ran one ECO round on signoff-15's ``eco_vt.odb`` in a build folder of its
own, with signoff-15's stage databases and hashes copied in, so that ``make eco`` ran that
stage alone. The settings were ``ECO_ROUNDS=1``, ``ECO_HOLD_MARGIN=8`` and
``ECO_REROUTE_NETS=1000``, on 6 threads (``NUM_CORES=6 ROUTE_THREADS=6``). Each routing
session ran under ``/usr/bin/time -v`` and the machine's route lock, while run signoff-16
built on the same machine.

The stage compares hold with 0 ps before it repairs anything, so on signoff-15's +3.0 ps it
would have passed the database on whatever the margin. For this study ``flow/eco.tcl``
compared setup and hold with ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` instead.

.. list-table::
   :header-rows: 1

   * - Repair step (eco-net-1)
     - Result
   * - extraction of ``eco_vt.odb``
     - 2 min, 90,934 nets
   * - start, on the extraction
     - setup +8.5 ps, hold +3.0 ps, no slew or capacitance miss
   * - Vt swap and sizing calls
     - no cell changed
   * - hold repair, one call
     - 118 endpoints, 108 ``HB4xp67`` buffers, hold +3.0 to +8.0 ps on the resizer's estimate
   * - legalization
     - the 108 new cells only (largest move 12.6 um), every other cell locked
   * - to route
     - 108 changed cells, 216 of 91,044 nets

The extraction and the repair took 12 minutes together.

Routing attempts
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Attempt (eco-net-1)
     - Wires taken off
     - Pin access
     - First pass
     - Result
     - Wall time, peak memory
   * - 1
     - the 216 touched nets
     - 10:25
     - 0 violations at 20%, 129 at 30%
     - DRT-1231 at ``u_pipe.u_select.ring_free[8]$_SDFF_PP1_/SE``, between 30% and 40%
     - 20:00, 18.2 GB
   * - 2
     - and the 5 nets of ``ring_free[8]``
     - 10:00
     - 237 violations at 70%
     - DRT-1231 at ``u_plane[0].u_dispatch.entries[40]$_DFFE_PP_/SE``, between 70% and 80%
     - 27:12, 18.4 GB
   * - 3
     - and the 5 nets of ``entries[40]``
     - 10:10
     - 15:04, 407 violations
     - routed, 0 violations after passes of 12:41, 0:17 and 0:04 (22, 18, 0)
     - 40:44, 18.8 GB

The stage's third attempt was stopped in pin access to free the threads for the study
below, and run again later by hand with the same input and the same named instances. Each
attempt computes pin access for the whole block afresh, and each first pass sweeps the whole
die at about 17 GB. Attempt 3 starts at 2,832 s, inside ``ECO_ROUTE_BUDGET`` (3,000 s), so
the stage as it stands routes this ECO in about 88 minutes after 12 minutes of repair.

.. list-table::
   :header-rows: 1

   * - eco-net-1, extraction and flow SDC
     - ``eco_vt.odb`` (signoff-15)
     - after attempt 3
   * - setup, SS
     - +8.51 ps
     - +8.51 ps
   * - hold, SS
     - +18.70 ps
     - +18.70 ps
   * - hold, FF
     - +3.02 ps
     - +7.93 ps
   * - hold, TT
     - +12.65 ps
     - +12.65 ps
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0
   * - router's violations
     -
     - 0

Both databases were extracted with ``flow/eco_extract.tcl`` and timed in one script at SS,
FF and TT, with the test controls free as in the flow. Signoff-15's release sign-off, which
holds them by case analysis, read +2.7 ps at FF and +14.0 ps at TT on the same
``eco_vt.odb``. The round did what it was asked, since the worst FF endpoint
(``u_pipe.u_select.x_credit_left[47]$_DFF_P_/D``) is within 0.1 ps of the 8 ps margin and no
other figure moved.

The two pins
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Changed by the ECO
     - Cells abutting it
     - Nearest new cell
     - Preferred access point, as routed and after the ECO
   * - ``ring_free[8]`` SE
     - ``SDFHx1``, MX, at (139.428, 4.590) um
     - no
     - none
     - ``hold16650``, 9.2 um
     - M1 (0.225, 0.153) um, both
   * - ``entries[40]`` SE
     - ``SDFHx1``, R0, at (31.698, 142.020) um
     - no
     - ``_075717_`` (``AO21x1``), unchanged
     - ``hold16676``, 7.2 um
     - M1 (1.215, 0.045) um, both

Neither pin sits in a row run that gained a cell. ``pin_access`` on ``eco1_placed.odb``
(9:41 on 6 threads, 1.8 GB) left every preferred access point of an unchanged cell where the
route had put it. None of the 330,301 signal pins of unchanged cells moved, 449 of them in the
102 runs that hold a new cell. The moved access points of eco-inc-6 are therefore not the
cause here, and clearing the nets of pins whose access point moved would have cleared
nothing.

What the two pins share is the way their wires reach them. The SE, SI and D pins of
``SDFHx1`` have an M2 shape (SE spans 0.211 to 1.229 um by 0.036 to 0.054 um), and the kept
wire reaches each of the two on M2 alone, with a V2 just outside the pin's M2 shape, a short
M2 jog onto it and no via inside the pin. At ``ring_free[8]`` the jog ends at (139.653,
4.815) um, while the preferred access point is on M1 at (139.653, 4.743) um.

::

   NEW M3 ( 139581 4815 ) ( * 5676 )
   NEW M2 ( 139581 4815 ) ( 139650 * 0 )
   NEW M2 ( 139650 4815 ) ( 139653 * 0 )

The routed block holds 9,845 pins that a wire reaches on M2 with no via on the pin's own
layers, on 8,303 nets: 5,465 SI, 2,391 D and 1,972 SE pins of ``SDFHx1``, 15 CLK pins of
``ICGx5`` and 2 others. The pins named by DRT-1231 in signoff-5, -6 and -8 were D, SE and SI
pins of scan flops too. Since only two of these pins stopped the router, the M2 reach is at
most part of the cause.

Clearing every net reached on M2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A study change to ``flow/eco_route.tcl`` took off, before the global route, the wire of
every net that reaches a pin shape on ``MIN_ROUTING_LAYER`` with no via over the pin
(51 s in the session). It counts a via of any layer, so it found 9,818 pins on 8,300 nets,
and missed ``ring_free[8]`` SE itself, over which the same net has an M3 to M4 via. That net
was cleared all the same for another of its SE pins, and so was the net of ``entries[40]``
SE. On the same ``eco1_placed.odb`` the change took off 8,300 nets besides the 216, and the
route finished in one attempt without DRT-1231.

.. list-table::
   :header-rows: 1

   * - Pass (eco-net-1, 8,516 nets without wires)
     - Time
     - Violations after it
   * - pin access
     - 8:49
     -
   * - 0
     - 17:45
     - 23,554
   * - 1
     - 17:31
     - 1,224
   * - 2
     - 5:42
     - 670
   * - 3
     - 2:37
     - 19
   * - 4 to 6
     - 1:34
     - 3, 3, 0
   * - whole session
     - 57:58, peak 19.5 GB
     - 0

The extra nets cost more than the ECO gained. On the extraction setup at SS fell from +8.51
to -9.51 ps and hold at FF from +3.02 to +2.25 ps (TT +11.58 ps, SS +17.71 ps, no slew or
capacitance miss). The setup miss is on the write masks of
``u_pipe.g_bank[3].u_bank.g_macro[1]`` (``wmask_in[63]`` from +20.15 to -9.51 ps), whose path
runs through ``net6754``, a cleared net that came back at 61.3 fF against 55.4 fF. The FF
hold at ``u_plane[2].u_tracker.mark_base[5]`` D went from +11.12 to +2.25 ps, because the
launching flop's QN net, also cleared, came back at 8.98 fF against 12.87 fF. The clearing
is therefore not in the flow. It stays, with the margin test of ``flow/eco.tcl``, on branch
``eco-nets-study``.

A detailed route of ``eco_vt.odb`` with no ECO at all, which would show whether the ECO
plays any part, was stopped at 20% of its first pass (no violation, no DRT-1231 so far)
when the memory left on the machine fell to 3.1 GB under signoff-16's sign-off. Attempt 1 had
stopped between 30% and 40%.

Open
^^^^

* The cause of DRT-1231 is not found. Access points did not move, and the two pins share
  the M2 reach with 9,843 pins that routed. The router's test for an access point under a
  kept wire was not read, and the reroute without an ECO did not get as far as the first
  stop.
* The stage routes a 108-buffer ECO only through its retries, in about 88 minutes on 6
  threads and 18.8 GB, and a single attempt already takes 20 to 41 minutes because pin access
  and the first pass cover the whole block. ``ECO_REROUTE_NETS`` and ``ECO_ROUNDS`` stay 0.
* ``flow/eco.tcl`` still starts a round only on a miss below 0 ps, so ``ECO_HOLD_MARGIN``
  alone cannot ask for a round on a block that meets hold.
* The retries find one pin each, so a retry costs a whole pin access and first pass. Naming
  the pins before routing, or routing again in the same session, was not tried.
