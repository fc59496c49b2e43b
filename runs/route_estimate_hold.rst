Global route stage with the SDC on global routes and a second hold repair (gh-1)
===============================================================================

Study gh-1 ran the global route stage of branch route-estimate-hold, which is
e8e51a4 with the two flow changes that studies gx-1 and hd-1 wrote and did not
route. Commit 57d3894 reads the SDC after the stage's first global-route estimate,
so that the port budgets start at a reference register picked on the global
routes (runs/estimate_gap.rst). Commit 4fd8a5f repairs hold again after the
stage's last slew repair, which had made hold buffers into BUFx2
(runs/hold_ff.rst). The two changes touch different parts of
``flow/global_route.tcl`` and merged without a conflict there.

The stage ran on signoff-15's tree database. ``synth/``, ``floorplan.odb``,
``global_place.odb``, ``placed.odb``, ``stitched.odb``, ``cts.odb`` and the hash
files of synthesis to the tree stage were copied from signoff-15's build folder,
and ``make global_route NUM_CORES=6`` reported every stage up to ``cts`` as
``inputs unchanged`` and ran the global route stage alone. It ran from 19:22 to
21:13 under ``nice -n 19``, beside signoff-16's build on 8 threads. The tap balance
session wrote a ``tap_balanced.odb`` identical to signoff-15's (same MD5), so both
stages started their second session from the same database.

Stage end
---------

Figures of gh-1 come from its stage log and reports. Hold at SS, the taps and the
hold buffer counts of both runs were read by gh-1's own sessions on each
``global_route.odb``, estimated in the order of its stage. These sessions give back
both stages' reported figures exactly (-6.11 and +5.07 ps, +15.12 and -12.91 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15 (e8e51a4's flow)
     - gh-1 (route-estimate-hold)
   * - first global route, before repair (SS)
     - -262.4 ps, TNS -41,699.5 ps
     - -261.8 ps, TNS -40,141.7 ps
   * - slew and capacitance repair
     - 1,577 and 34 misses, 3,238 buffers in 1,397 nets
     - 1,601 and 34 misses, 3,243 buffers in 1,421 nets
   * - setup repair
     - 483 endpoints, 92 buffers, ended at +20.12 ps
     - 591 endpoints, 107 buffers, ended at +20.08 ps
   * - hold repair, functional then scan
     - 536 endpoints, 270 buffers; 16 endpoints, 16 buffers
     - 253 endpoints, 20 buffers; 32 endpoints, 32 buffers
   * - port-path buffers joined to their station
     - 285
     - 31
   * - last slew repair
     - 68 misses, 96 buffers in 63 nets
     - 65 misses, 89 buffers in 58 nets
   * - second hold repair (4fd8a5f)
     - not in the flow
     - 9 endpoints, 5 buffers, ended at +5.09 ps
   * - conditional slew repair
     - not needed
     - 12 misses, 15 buffers in 12 nets
   * - setup at SS, end of the stage
     - +15.1 ps (``u_pipe.u_select.lx_alone_choice[19]``), TNS 0
     - -6.1 ps (``u_plane[4].u_tracker.following_acked``), TNS -6.1 ps
   * - endpoints below 0 at SS
     - 0
     - 1
   * - hold at FF, end of the stage
     - -12.91 ps (``u_plane[0].u_tracker.ring.u_macro/ce_in``)
     - +5.07 ps (``u_pipe.g_bank[4].u_bank.gather[12]/SI``)
   * - hold at SS, end of the stage
     - +7.68 ps
     - +6.15 ps
   * - taps of ``core_clk``, mean late arrival at SS
     - 412.8 to 482.3 ps (spread 69.6 ps, sd 16.2 ps)
     - 401.1 to 475.0 ps (spread 73.9 ps, sd 17.5 ps)
   * - hold buffers (``hold*``) at the end
     - 3,550 HB4xp67, 9 BUFx2, 2 BUFx4
     - 3,288 HB4xp67, 13 BUFx2
   * - overflow, slew and capacitance misses
     - none
     - none
   * - design area
     - 23,674 um2 (61%)
     - 23,651 um2 (61%)
   * - time, tap balance included; peak memory
     - 7,262 s (tap balance 1,823 s), 3,764 MB
     - 6,676 s (tap balance 1,705 s), 3,771 MB

.. code-block:: text

   routed_estimate: wns -261.8 ps, tns -40141.7 ps, 1675 s into the stage
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   global_route: wns -6.1 ps, tns -6.1 ps, 4913 s into the stage
   global_route: no overflow
   global_route: 0 slew and 0 capacitance misses
   global_route: done in 6676 s, peak 3771 MB

Hold
----

The second hold repair did what study hd-1 found on signoff-14. signoff-15's stage
ended at -12.91 ps at FF on its own estimate, at the ring macro's ``ce_in`` of
plane 0, after its last slew repair. gh-1's ended at +5.07 ps, with the second
repair's 5 buffers for 9 endpoints. The last slew repair still sizes hold buffers
up (13 ``hold*`` instances are BUFx2 at the end, 9 in signoff-15). In the replay
below, hold at FF went from +4.83 to -9.27 ps in that repair and back to +5.07 ps
in the second hold repair.

The first hold repair of gh-1 found 253 functional endpoints against 536 and made
20 buffers against 270. With the SDC read on the global routes, input-port paths
start at a register that arrives later, and their hold at FF reads about 12 ps
better (gx-1 found +3.1 against +15.1 ps on signoff-14). Far fewer buffers were
made on port paths, and 31 of them joined their station against 285.

Setup
-----

The stage ended 21.2 ps below signoff-15 (-6.1 against +15.1 ps). The port budget
explains little of it. Estimated in gh-1's order, signoff-15's own netlist reads
+12.55 ps (``plane1_ready`` to ``u_plane[1].u_dispatch.free``), and its worst
register path stays at +15.12 ps. In gh-1 the worst input-port path reads +12.66 ps.
The loss is on register paths. Over gh-1's worst 200 endpoints at SS, the 172
register paths read 18.5 ps worse than the same endpoints in signoff-15 (median
12.4 ps), while the register paths among signoff-15's own worst 200 read about the
same in both (mean -1.3 ps). The loss is spread over the selection loop (43 endpoints from
``ls_plane``, 8.9 ps worse on average), the ``u_conn`` paths of the selection loop
(27 endpoints, 58.3 ps worse, still +17.3 ps and more) and the trackers.

The worst path, ``u_plane[4].u_tracker.head[1]`` to ``following_acked``, read
+18.06 ps at signoff-15's stage end. In gh-1 its data path is 24.6 ps longer, and
its fanout tree differs from signoff-15's (``_110852_`` is an INVx1 in SL where
signoff-15 has an INVx2 in L, and ``fanout4925`` drives 34.8 against 24.7 fF). The
launch and capture clocks both arrive about 25 ps later, which nearly cancels.

To find the step that lost it, gh-1 ran the stage's second session again from its
``tap_balanced.odb`` on 6 threads, with the worst slacks read after each step and
its incremental route (a study copy of ``flow/global_route.tcl`` that writes its
database outside the build folder). It gave back the stage's figures at every
repair table and at the end.

.. list-table::
   :header-rows: 1

   * - After, with its incremental route
     - Setup at SS (ps)
     - ``following_acked`` (ps)
     - Hold at FF (ps)
   * - the first global route
     - -261.80 (``u_intake.staged_desc[42]``)
     - -206.01
     - -22.54
   * - slew and capacitance repair
     - -187.20
     - -184.98
     - -37.48
   * - setup repair
     - +3.56 (``u_pipe.u_select.lx_alone_choice[23]``)
     - +24.11
     - -37.48
   * - hold repair
     - -6.11 (``following_acked``)
     - -6.11
     - +4.83
   * - last slew repair
     - -6.11
     - -6.11
     - -9.27 (``u_plane[6].u_tracker.ring.u_macro/ce_in``)
   * - second hold repair
     - -6.11
     - -6.11
     - +5.07
   * - conditional slew repair (end)
     - -6.11
     - -6.11
     - +5.07

The setup repair ended at +20.08 ps on its own figures, and its incremental route
took the stage to +3.56 ps. The hold repair and its route then cost
``following_acked`` 30.2 ps, although no hold buffer lies on that path. Its largest
single change against signoff-15 is the wire from ``fanout4925`` to
``_123861_/A``, 35.8 against 19.4 ps. The replay does not show whether the hold
repair's incremental route or its one resized cell moved it. signoff-15 has no such
per-step figures, so the same split of its 5 ps loss is not known.

Not run
-------

* Detailed routing, the Vt ECO and its extraction were not run. The stage ended
  21.2 ps below signoff-15's setup on its own estimate, outside the 15 ps allowed for
  going on to detailed routing. When the stage ended, the route lock was held by
  another route, and signoff-16's detailed routing started at 21:32 (19.7 GB).
* So the gap between the stage's last estimate and the routed extraction, which was
  18.3 ps in signoff-15 (+15.1 against -3.2 ps) with an aim of 10 ps, is not known for
  this flow, and neither is hold at FF after routing and the Vt ECO.
* No sign-off check was run, and nothing of this branch is on main.
* The loss of setup on register paths was not repaired. Whether a larger setup
  repair (more than ``TNS_END_PERCENT`` of the endpoints) or a setup repair after
  the second hold repair would recover it was not tried.
* The study's scripts, endpoint lists and the replay's database stay in its build
  folder (``/var/cache/torugart-psb/h_gh/study``) and are not committed.
