Slew misses after detailed routing (slew-1)
===========================================

The global route stage repairs slew and capacitance on the global-route estimate with a
margin (``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``), so that the detailed routes stay
under the libraries' 320 ps limit without the routed ECO. Without the ECO, signoff-9
had 69 pins over the limit at SS (501.4 ps worst), 41 at TT and 37 at FF. Study slew-1
read signoff-12's databases (commit 127182f, flow as 2fed2f3), each in a session of its
own at SS only with the flow SDC (test controls free), on 3 threads:

* ``routed.odb`` with ``eco1.spef``, its extraction;
* ``global_route.odb`` with ``estimate_parasitics -global_routing``, once with the
  platform's ``setRC.tcl`` alone (the RC that signoff-12 ran with) and once with
  ``flow/layer_rc.tcl`` after it, as ``apply_settings`` now does (fitted RC, study rc-1).

Both are the same netlist, so every routed pin has an estimate. The study scripts are
not committed.

Routed misses
-------------

On the extraction, 70 pins on 17 nets read over 320 ps, while the timer counts 69 misses
against the libraries' limits (the odd pin was not traced). 439 pins on 101 nets read
over 280 ps and 2,885 pins on 356 nets over 250 ps. Over 320 ps, 38 pins are driven by
``fanout*`` buffers (5 nets), 17 by ``wire*`` buffers (5 nets) and 15 by synthesis cells
(7 nets, of them 2 scan flops on their QN pins). None is driven by a ``load_slew*``,
``rebuffer*`` or hold buffer. Over 280 ps, 63 of the 101 nets have synthesis drivers.

The lengths below are the routed segments per layer of each net, and the vias are the
via shapes of its wire. The net with a bus-bit name was not found by name in the
database, so its wire was not read.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver (cell)
     - Loads
     - Pins over 320 ps
     - Length M2-M3 / M4-M5 / M6-M7 (um)
     - Vias
     - Worst pin, routed (ps)
     - Estimate, platform RC (ps)
     - Estimate, fitted RC (ps)
     - Routed / fitted
   * - ``_005731_``
     - ``u_pipe.u_select.d_desc[25]`` (SDFHx1_L)
     - 2
     - 3
     - 78 / 78 / 30
     - 105
     - 501.4
     - 466.0
     - 499.0
     - 1.00
   * - ``net6542``
     - ``wire6542`` (BUFx16f_L)
     - 8
     - 6
     - 63 / 156 / 72
     - 173
     - 460.1
     - 405.8
     - 441.0
     - 1.04
   * - ``_003058_``
     - ``u_plane[1].u_tracker.acked[150]`` (SDFHx1_L)
     - 5
     - 6
     - 30 / 108 / 7
     - 63
     - 434.6
     - 401.8
     - 414.5
     - 1.05
   * - ``net2455``
     - ``fanout2455`` (BUFx2_L)
     - 24
     - 23
     - 116 / 27 / 1
     - 180
     - 421.6
     - 380.5
     - 396.1
     - 1.06
   * - ``net6570``
     - ``wire6570`` (BUFx16f_L)
     - 7
     - 6
     - 35 / 134 / 62
     - 182
     - 394.2
     - 325.4
     - 354.9
     - 1.11
   * - ``net25998``
     - ``wire25998`` (BUFx12f_L)
     - 4
     - 2
     - 54 / 104 / 84
     - 140
     - 354.4
     - 304.2
     - 340.9
     - 1.04
   * - ``net6478``
     - ``fanout6478`` (BUFx3_SL)
     - 14
     - 3
     - 29 / 88 / 169
     - 145
     - 346.7
     - 316.3
     - 361.3
     - 0.96
   * - ``net5682``
     - ``wire5682`` (BUFx12_L)
     - 1
     - 1
     - 29 / 111 / 89
     - 154
     - 343.1
     - 292.6
     - 326.4
     - 1.05
   * - ``u_pipe.g_bank[6].u_bank.read_view[8]``
     - ``_088226_`` (NOR2x1_L)
     - 1
     - 2
     - not read
     - not read
     - 340.4
     - 250.0
     - 272.4
     - 1.25
   * - ``net4417``
     - ``fanout4417`` (BUFx2_L)
     - 12
     - 3
     - 66 / 98 / 1
     - 122
     - 336.7
     - 313.8
     - 326.2
     - 1.03
   * - ``_028841_``
     - ``_083645_`` (OA211x2_L)
     - 1
     - 1
     - 4 / 65 / 112
     - 120
     - 328.9
     - 245.5
     - 284.0
     - 1.16
   * - ``net8239``
     - ``wire8239`` (BUFx16f_L)
     - 10
     - 2
     - 6 / 135 / 124
     - 175
     - 327.0
     - 231.5
     - 278.2
     - 1.18
   * - ``_028782_``
     - ``_083585_`` (OA211x2_L)
     - 1
     - 1
     - 16 / 85 / 66
     - 110
     - 323.7
     - 250.3
     - 281.1
     - 1.15
   * - ``_034148_``
     - ``_090590_`` (AO21x1_L)
     - 3
     - 1
     - 3 / 26 / 79
     - 74
     - 323.5
     - 254.3
     - 284.8
     - 1.14
   * - ``net2461``
     - ``fanout2461`` (BUFx2_L)
     - 24
     - 8
     - 101 / 28 / 1
     - 175
     - 322.3
     - 312.9
     - 323.4
     - 1.00
   * - ``net4450``
     - ``fanout4450`` (BUFx2_L)
     - 12
     - 1
     - 43 / 114 / 22
     - 120
     - 320.9
     - 280.7
     - 298.7
     - 1.07
   * - ``_029711_``
     - ``_084530_`` (OA211x2_L)
     - 1
     - 1
     - 9 / 86 / 80
     - 96
     - 320.2
     - 248.9
     - 277.4
     - 1.15

The nets over 320 ps are 109 to 291 um long. Those of the ``wire*`` buffers and the
synthesis cells have most of their length on M4 to M7, where the detailed routes carry
2.6 to 2.9 times the cuts of the global routes (study rc-1). The fan-out buffers that
miss are ``BUFx2`` and ``BUFx3`` cells with 12 to 24 loads, and ``net2455`` and
``net2461`` run mostly on M2 and M3.

Estimate against routes
-----------------------

The ratio of routed slew to estimated slew over the 2,885 pins above 250 ps:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Platform RC (pins)
     - Fitted RC (pins)
   * - under 1.00
     - 82
     - 424
   * - 1.00 to 1.10
     - 1,737
     - 2,117
   * - 1.10 to 1.20
     - 870
     - 331
   * - 1.20 to 1.25
     - 98
     - 13
   * - 1.25 to 1.30
     - 66
     - 0
   * - 1.30 and over
     - 32
     - 0
   * - median / 95th percentile / worst
     - 1.079 / 1.214 / 1.437
     - 1.038 / 1.127 / 1.250

With the platform RC the ratio grows with the share of upper layers and is highest on
single-load nets of synthesis cells (median 1.18 for 1 to 4 loads, worst 1.44) and on
``wire*`` nets (worst 1.42). The fitted RC removes most of it, and no pin reads over
1.25.

Cause
-----

The misses were already on the stage's own estimate. On the platform RC,
``global_route.odb`` reads 40 pins over 320 ps, and 62 of the 70 routed misses read over
256 ps, the target of the 20% margin. The fitted RC reads 72 pins over 320 ps, and all
70 routed misses over 256 ps. Yet the stage's ``repair_design`` reported no net left.
It runs before setup repair, hold repair and three incremental routes with detailed
placement, and nothing repairs slew after them. Its own view of the nets it buffers also
differs from a fresh estimate of their new routes. Run on ``global_route.odb`` with the
fitted RC, ``repair_design -slew_margin 20`` reported none left, and the estimate read
right after it found 3 pins over 256 ps (276.7 ps worst, 8% over the target).

The other 8 routed misses (6 nets) are the estimate's error. Their nets have 85 to 98%
of their length on M4 to M7, and the routed slew is 1.27 to 1.42 times the platform
RC's estimate. The fitted RC of
``flow/layer_rc.tcl`` already covers them. Fan-out, wire length and driver choice do not
need a bound of their own, since the estimate shows every one of these nets over the
target, and a repair on the final routes reaches them.

Fix
---

``flow/global_route.tcl`` calls ``repair_design`` again after hold repair, on the final
global routes, joins its port-path buffers to their station and routes them
incrementally. The stage then stops with an error (``check_electrical`` in
``flow/repair.tcl``) if a pin is still over the slew or capacitance limit on its
estimate, after the database is written. ``ROUTE_SLEW_MARGIN`` goes from 20 to 25%:
the target must lie under 320 ps divided by the worst ratio (1.25 on the fitted RC), and
a repair can leave a net up to 8% over its target. At 25% the 70 pins read 264.2 ps at
worst after the repair, which at their own ratios gives at most 311 ps. A pin with both
the worst ratio and the worst residue would reach 324 ps, so the margin is not a bound.
The capacitance margin stays at 20%, since no pin was over its capacitance limit on
either database.

Both settings were run on ``global_route.odb`` with the fitted RC at SS, in one call of
``repair_design`` followed by an estimate, without the incremental route and
without the stage's setup repair after it, except where noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12's ``global_route.odb``
     - Repair at 20%
     - Repair at 25%
   * - Buffers inserted (nets)
     -
     - 384 (208), +0.3% area
     - 852 (455), +0.6% area
   * - Pins over 320 ps
     - 72
     - 0
     - 0
   * - Pins over 256 ps
     - 1,400
     - 3
     - 3
   * - Worst of the 70 routed misses (ps)
     - 499.0
     - 276.7
     - 264.2
   * - Same, times each pin's routed ratio: worst (ps), pins over 320 ps
     - 501.4, 70 (routed)
     - 325.5, 2
     - 310.8, 0
   * - Worst setup slack, flow SDC (ps)
     - -51.5
     - -86.6
     - -82.4
   * - Worst setup slack, ``test_mode`` and ``scan_en`` at 0 (ps)
     - -50.0
     - -51.2
     - -50.7
   * - TNS, ``test_mode`` and ``scan_en`` at 0 (ps)
     - -1,471.4
     - -1,412.6
     - -1,291.6
   * - ``check_electrical``
     - failed
     - passed
     - passed

The 3 pins left over 256 ps at 25% include ``net8239`` (``wire8239``, on the
``test_mode`` tree), which reads 327.0 ps routed and 264.2 ps after the repair. With the
flow SDC the worst setup path after the repair runs from ``test_mode`` through that tree
to ``u_cdc.cfg_drain_th[7]``, which the functional constraints hold at 0. A setup
repair after the 20% repair (``repair_timing`` as the stage calls it) took the flow
SDC's figure to -46.4 ps and left no pin over 320 ps.

The check failed on ``global_route.odb`` as written by signoff-12 (72 slew misses) and
passed after each repair.

Not run
-------

The stage itself, detailed routing and sign-off were not run with the change, so the
routed slew after it is not measured and the 69 misses at SS are only argued to go. TT
and FF were not loaded. Hold was not checked at FF after the new buffers, and the setup
cost of the final repair is measured only without the stage's incremental route. A first repair of 20% inserted 370
buffers, in a session that had set and raised a design slew limit before it, and read
9 pins over 256 ps afterwards (276.7 ps worst). Two sessions without that inserted 384.
A setting of 25% also raises the target of the stage's first repair, and that was not
run. The added stage time (about a minute
of repair on 3 threads and one incremental route) was not measured on the stage's
threads.
