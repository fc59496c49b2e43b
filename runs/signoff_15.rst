Build of fb6def6 from an empty folder (signoff-15)
==================================================

signoff-15 is ``make signoff`` of commit fb6def6 on a clean checkout into an empty
build folder (``/var/cache/torugart-psb/r12/build``, linked as ``build``). It is the
first build with each tap balanced together with its split siblings (F6) and the
first that ran from the empty folder to the GDS on one commit without a stop.

How the build ran
-----------------

make started at 10:46:45 and wrote the GDS at 14:43:15. Its sign-off step stopped at
once, because ``signoff run`` refuses ``--record`` and ``--release`` in one run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
of your own``), so the own checks ran from the same script right after, and
``signoff run --record -j 12`` from 14:53:58. The sign-off ended at 15:36:54, 4.84
hours after make started: the 5-hour budget for the build, its sign-off and the own
checks is met. Three studies (tk-1, cs-1, hd-1) shared the machine on 3 or 4 threads
each during global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - signoff-14 (s)
   * - synth
     - 343
     - 796
     - 349
   * - floorplan
     - 46
     - 742
     - 43
   * - global_place
     - 139
     - 900
     - 131
   * - place
     - 99
     - 975
     - 147
   * - stitch
     - 89
     - 1,134
     - 105
   * - cts
     - 828
     - 1,976
     - 887
   * - global_route (tap balance 1,823 s, then global route and repairs)
     - 7,262
     - 3,764
     - 7,275
   * - detail_route (14 threads)
     - 4,497
     - 19,315
     - 3,818
   * - eco_vt
     - 575
     - 3,133
     - 888
   * - eco (no round)
     - 0
     -
     - 0
   * - final
     - 277
     - 2,701
     - 301
   * - gds
     - 24
     - 963
     - 34
   * - all stages, synthesis to GDS
     - 14,179
     -
     - 13,978
   * - own checks (scan shift, reset X-check, reports, floorplan check)
     - 892
     -
     -
   * - sign-off, ``--record -j 12``
     - 2,576
     -
     - 2,438

Global route
------------

The tap balance read the 64 ``core_clk`` taps' mean arrivals on its own global
route from 379.3 to 448.1 ps at SS (target 433.9 ps) and fed 44 taps through 70 trunk
buffers, then 35 taps through 39 more (target 435.4 ps). The stage's own global route
then read -262.4 ps before repair (-282.6 ps in signoff-14). Its repairs:

* slew and capacitance: 1,577 and 34 misses, 3,238 buffers in 1,397 nets;
* setup to a 20 ps margin: 483 endpoints, ended at +20.1 ps (signoff-14: -5.9 ps);
* hold to 5 ps: 536 functional endpoints (270 hold buffers), then 16 scan links (16);
* the last slew repair: 68 misses, 96 buffers, none left for a second call;
* at the end: setup +15.1 ps (TNS 0), no overflow, no slew or capacitance miss.

Study gx-1 (runs/estimate_gap.rst) and study tk-1 (runs/tap_balance_routes.rst)
found that the stage's second session routes the balanced database afresh, so the
trunk nets take new routes: in this build the taps' spread was 36.9 ps on the balance
session's routes and 69.6 ps at the end of the stage. The balance therefore helps
less than its own report says.

Detailed routing and the Vt ECO
-------------------------------

Detailed routing took 4,497 s at 19.3 GB, with 42,295 markers after the first pass,
then 7,672, 6,488, 195, 6, 5, 1, 1 and 0. The markers were not sorted by region in
this run.

.. code-block:: text

   eco_vt: before, setup -3.2 ps, hold -14.4 ps, 0 slew misses
   eco_vt: setup call 1, setup -3.2 to 8.5 ps (13.5 ps on its estimates), hold -14.4 to -14.4 ps, 2 cells
   eco_vt: 5 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -14.4 to -7.1 ps, setup 8.5 to 8.5 ps, 28 cells
   eco_vt: after, setup 8.5 ps, hold -7.1 ps, 0 slew misses, 30 cells in another Vt

The routed extraction read setup 18.3 ps worse than the global route's last estimate
(-3.2 against +15.1 ps), against 19.9 ps in signoff-14; the aim is 10 ps.

Sign-off
--------

``signoff run --record -j 12`` gave SIGNOFF FAIL: 26 checks pass, clocks fails only
on its pending row, which nothing fails under any more, and slack is open on hold
alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14
     - signoff-15
   * - setup at SS
     - -20.8 ps on 14 endpoints
     - +8.5 ps, ``u_health.state[11]`` to ``u_plane[3].u_tracker.drain_depth[3]``;
       TT +161.5 ps, FF +224.1 ps
   * - hold
     - -9.2 ps at FF on 14 endpoints
     - -2.9 ps at FF on 3 endpoints (4.7 ps in all), the worst a scan link from
       ``u_plane[2].u_tracker.acked[194]`` QN straight to ``acked[210]`` SI; SS
       +13.3 ps, TT +5.9 ps
   * - slew and capacitance
     - met at every corner
     - met at every corner
   * - port registers beyond 55.55 ps of the mean arrival
     - 4 at SS
     - none at any corner (worst 39.2 ps at SS, 35.8 ps at TT and FF)
   * - register clock pin slew at TT
     - 51.7 ps
     - 51.1 ps
   * - mean ``core_clk`` arrival at SS
     - 390.5 ps
     - 400.0 ps
   * - gatesim, equiv, rtl, lvs, drc, routing, mutants
     - pass
     - pass
   * - power, drop, utilization
     - 179.5 mW, 1.41%, 60.6%
     - 179.5 mW, 1.42%, 60.7%
   * - SLVT share of the final cells
     - 7.2%
     - 7.2% (netlist 14.2%)

The last hold misses at FF:

.. code-block:: text

   u_plane[2].u_tracker.acked[194]$_SDFF_PP0_ to acked[210]$_SDFF_PP0_/SI      -2.9 ps
   u_plane[4].u_tracker.count[1]$_SDFFE_PP0P_ to u_pipe.g_bank[6].u_bank.gather[22]   -1.2 ps
   u_plane[0].u_tracker.drain_moved$_SDFF_PP1_ to u_plane[0].u_tracker.ring.u_macro  -0.6 ps

The worst is a scan link with no cell between the two registers, launched below tap
``h_1_0_1`` at 256.4 ps and captured below ``h_1_0_3``'s split sibling at 321.4 ps at
FF. The Vt ECO kept the registers at both ends of a path in their Vt, so it had
nothing to swap on this link.

The Vt ECO's launching register
-------------------------------

Commit ea6bfd6 lets the Vt ECO's hold step move the launching register of an
endpoint to the next slower Vt, last and only when the swaps on its data path leave
the endpoint under the margin; the setup guard at the register's output and the
undo on a setup loss apply as to every other cell. make then ran the Vt ECO, final
and GDS again in the same folder, from a checkout of ea6bfd6 whose other stages'
inputs are unchanged, so make took them from the folder:

.. code-block:: text

   eco_vt: before, setup -3.2 ps, hold -14.4 ps, 0 slew misses
   eco_vt: setup call 1, setup -3.2 to 8.5 ps (13.5 ps on its estimates), hold -14.4 to -14.4 ps, 2 cells
   eco_vt: 0 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -14.4 to 3.0 ps, setup 8.5 to 8.5 ps, 33 cells
   eco_vt: after, setup 8.5 ps, hold 3.0 ps, 0 slew misses, 35 cells in another Vt

The three stages took 718, 258 and 22 s (575, 277 and 24 s in the first pass).

Release sign-off
----------------

``signoff run --release -j 12 --out build/signoff/release`` on the new final
database, from a checkout of c8ee4cd (ea6bfd6 with ``signoff/pending`` emptied),
gave **SIGNOFF PASS** in 2,252 s: 29 checks pass, among them slack (36 of 36
items), clocks, electrical and the record check against ``runs/signoff.csv``, and
five are not applicable (frozen, antenna, rebuilt, levels, faults).

.. code-block:: text

   setup  func SS  +8.5 ps   u_health.state[11] to u_plane[3].u_tracker.drain_depth[3]
   setup  func TT  +161.5 ps, FF +224.1 ps
   hold   func FF  +2.7 ps   u_plane[1].u_dispatch.entries[14] to port_data[14]
   hold   func TT  +14.0 ps, SS +16.7 ps
   shift mode: the same hold figures, setup +7.42 ns and more

Hand-off and pin order
----------------------

From the checkout of c8ee4cd, with every stage's inputs unchanged so that make took
each stage from the folder, ``make handoff`` wrote the views of the release database,
``make handoff-check`` passed at SS and FF (1,886 data ports, no error, worst 12.3 ps
at ``plane<p>_valid`` at FF), ``make test-handoff-check`` rejected its shifted model
at ``thru_in[7]`` alone, and ``make pin-order`` left ``doc/thru_pin_order.csv``
unchanged. The same targets had also passed on the views of the first final
database. The hand-off models now take each input's transition instead of its
driving cell (study ho-1, runs/handoff_ports.rst).
