Tracker insert registered (place-4)
===================================

place-3 ended at -125.3 ps WNS and -72,610 ps TNS. Its worst path left the
selection's W register, crossed the die to all eight trackers and ran through the
slot decode into the acknowledged bits:

::

   Startpoint: u_pipe.u_select.w_word[59]$_DFF_P_
   Endpoint: u_plane[7].u_tracker.acked[23]$_SDFF_PP0_
       24  130.45   64.51   49.57  139.84 v fanout8107/Y (BUFx6f_ASAP7_75t_SL)
        2    2.77  256.52   80.40  598.96 ^ _065715_/Y (INVx6_ASAP7_75t_SL)
       16   14.91  124.39   65.04 1119.28 v _116511_/Y (NAND2x1_ASAP7_75t_L)
                                  -125.25   slack (VIOLATED)

Each tracker now registers the insert strobe and the plane word beside its ring and
decodes them in the next cycle (commit 2e3df56). The tracker sees an insert one
cycle later; the health unit's four-cycle empty window and the drain's walk to the
tail already allow for that, and all twelve bench runs pass. The whole flow ran
again from synthesis with the same settings on 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Standard cells after synthesis
     - 71,544
     - 71,408
   * - SLVT share after synthesis
     - 15.0%
     - 15.3%
   * - Die (um)
     - 270.86 x 150.39
     - 271.03 x 150.66
   * - Starting utilization, aspect
     - 52.03%, 1.8011
     - 51.97%, 1.7989
   * - WNS after legalization (ps)
     - -769.0
     - -574.5
   * - WNS after setup repair (ps)
     - -125.3
     - -33.7
   * - TNS after setup repair (ps)
     - -72,610
     - -4,494
   * - Placed cell area (um2), SLVT share
     - 21,346, 8.7%
     - 21,269, 10.3% (7,562 of 73,754)

The last repair line:

::

   final |      15 |    2246 |      111 |      5 |   107 |    +0.1% |  -26.504 |   -15071.5 |    -1745.8 |    231 | u_pipe.u_select.lx_joint_choice\[17\]$_SDFF_PP1_/D
   placed: wns -33.7 ps, tns -4493.8 ps

The worst endpoint is now in the selection's feedback-lane credit choice. The
slack is within the placement target of about -55 ps (5% of the period). Stage
times: synthesis 307 s, floorplan 18 s, global placement 145 s, placement with
repair 215 s. Not run: clock tree, hold, routing. ``runs/placed.png`` is this
run's placed database, drawn by ``scripts/layout_picture.py``.
