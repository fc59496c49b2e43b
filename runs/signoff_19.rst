Build of 3afcf7f from an empty folder (signoff-19)
==================================================

signoff-19 is ``make signoff`` of commit 3afcf7f on a clean checkout into an empty
build folder (``/var/cache/torugart-psb/r16/build``, linked as ``build``). It is the
first routed layout of the RTL with the debit waiver at the intake and the record
command held over an AHB reset. Against signoff-18 (994ba87) it changes three things:

* ``rtl/psb_bank.v``: ``d_read_half`` and ``d_read_macro`` sit in the bank's kept
  process beside the lane selects (7511535). In signoff-18's netlist synthesis had
  merged the eight banks' read half selects into ``u_select.d_desc[46]``, whose path
  through two fanout trees to ``g_bank[7].u_bank.gather[0]`` was the worst on the
  routed estimate (-378.8 ps).
* ``flow/global_route.tcl``: setup is repaired once more after the hold and slew
  repairs (without buffer removal, so that the hold buffers stay), and slew repair
  runs up to three more rounds before the stage's check (7511535). In signoff-18 the
  stage went from -44.4 ps after its setup repair to -110.4 ps at its end and stopped
  on 28 slew misses.
* The fanout limit of global placement (24) holds again at the tree stage's and
  global route's repairs (3afcf7f), as in signoff-17.

No stage was copied, and the checkout did not move during the build.

How the build ran
-----------------

make started at 14:55:45 and wrote the GDS at 17:14:15 (8,309 s of stages). Its
sign-off step ran ``signoff run --release -j 8 --out build/signoff/release`` and
ended at 17:45:00, 2.82 hours after make started, with SIGNOFF FAIL, so make stopped
before the own checks, which did not run on this build. A second checkout of the same
commit, linked to the same folder, ran ``signoff run --record -j 4`` beside it at
nice 10, and ``make handoff-views``, ``handoff-check``, ``test-handoff-check``,
``pin-order`` and ``test-slvt-share`` ran there at nice 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - signoff-16 (s)
   * - synth
     - 173
     - 777
     - 
   * - floorplan, global_place, place, stitch
     - 24, 65, 53, 38
     - 744 to 1,126
     - 
   * - cts
     - 420
     - 2,068
     - 675
   * - global_route (tap balance 1,060 s, then global route and repairs)
     - 5,021
     - 3,914
     - 6,715
   * - detail_route (14 threads)
     - 1,627
     - 19,755
     - 4,983
   * - eco_vt
     - 656
     - 4,653
     - 524
   * - eco (no round), final, gds
     - 1, 210, 19
     - up to 3,366
     - 0, 216, 24
   * - all stages, synthesis to GDS
     - 8,309
     -
     - 13,799
   * - sign-off, ``--release -j 8``
     - 1,845
     -
     - 2,332

Global route
------------

.. code-block:: text

   tap_balance: wns -345.3 ps, tns -91909.1 ps, 1060 s into the stage
   routed_estimate: wns -361.7 ps, tns -141179.9 ps, 804 s into the stage
   (setup repair)    final WNS -21.997 ps, 57 endpoints left of 956
   (hold repair)     final WNS 5.012 ps
   (setup, again)    final WNS 14.988 ps
   repair_slew2..4:  31, 13 and 6 slew misses found and repaired
   global_route: wns 8.8 ps, tns 0.0 ps, 3930 s into the stage
   global_route: no overflow
   global_route: 0 slew and 0 capacitance misses

The worst path on the routed estimate is no longer the merged read half select but
``u_intake.offer[2]`` to ``u_intake.staged_desc[44]`` (-361.7 ps), the staging
multiplexer of reissued words, before any repair. The second setup repair took the
stage from about -22 ps to +15.0 ps on its margin of 20 ps, and the slew rounds after
it left +8.8 ps. Hold on the global routes read -4.4 ps at the stage's end.

Vt ECO
------

.. code-block:: text

   eco_vt: before, setup -10.8 ps, hold -7.3 ps, 0 slew misses
   eco_vt: setup call 3, setup 1.5 to 4.7 ps (7.3 ps on its estimates), hold -7.3 to -7.3 ps, 1 cells
   eco_vt: hold swaps, hold -7.3 to 2.3 ps, setup 4.7 to 4.7 ps, 41 cells
   eco_vt: after, setup 4.7 ps, hold 2.3 ps, 0 slew misses, 48 cells in another Vt

The routed extraction read setup 19.6 ps worse than the global route's last
estimate (-10.8 against +8.8 ps), as in signoff-16 (19.8 ps).

Sign-off
--------

``signoff run --release`` gave **SIGNOFF FAIL**: 25 checks pass and five are not
applicable (frozen, antenna, rebuilt, levels, faults). Four fail:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row torugart_psb:electrical: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row torugart_psb:slack: remove the row
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.058079 ns (at most 0.05555), u_pipe.u_feedback.event_credit[5]$_DFFE_PP_/CLK at 0.4818, mean 0.4237; 7 of 2032 port registers over
   FAIL  record       30 of 32 items passed
         fail excepted_endpoints: 8756, recorded as 8736 (within 0.02)
         fail wire_length_um: 1.2119e+06, recorded as 1.1776e+06 (within 2.36e+04)

Slack and electrical fail only on the two rows of ``signoff/pending`` written for
signoff-18 and signoff-16, since every item under them passes. The record check
compared with release 1.2's figures. The one miss of the layout is the port skew at
SS: 7 of 2,032 port registers arrive up to 58.1 ps after the mean clock arrival,
against 55.55 ps (5% of the period); at TT and FF every one is within the limit
(47.5 and 41.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-16 (release 1.2's RTL)
     - signoff-19
   * - cells after synthesis, SLVT share
     - 78,027, 14.2%
     - 78,719, 14.6%
   * - setup at SS
     - +5.9 ps
     - +4.7 ps, ``u_select.ls_plane[0]`` to ``u_select.lx_alone_choice[23]``; TT +144.6 ps,
       FF +211.2 ps
   * - hold at FF
     - +2.6 ps
     - +2.3 ps, ``fb_data[63]`` to ``u_feedback.mark_map[0]``; TT +13.4 ps, SS +17.8 ps
   * - slew, worst pin
     - 321.7 ps at FF, 3 pins over 320 ps
     - 296.4 ps at SS, 260.9 ps at FF; no pin over at any corner
   * - port registers from the mean arrival
     - at most 39.7 ps at SS
     - 58.1 ps at SS (7 over 55.55 ps), 47.5 ps at TT, 41.3 ps at FF
   * - register clock pin slew at TT
     - 52.1 ps
     - 49.3 ps
   * - power, drop, utilization
     - 179.5 mW, 1.42%, 60.7%
     - 180.2 mW, 1.53%, 60.9%
   * - wire length
     - 
     - 1,211,946 um
   * - function, gatesim, equiv, rtl, lvs, drc, routing, mutants, coverage
     - pass
     - pass (mutants 28 of 30 and 19 of 20, coverage 100% and 99.3%)

The slew miss of signoff-16, on the net that carried ``test_mode`` to 67 clock gate
SE pins, does not come back: the worst slew at FF is 260.9 ps, on ``fanout7270/A``. The
``test_mode`` nets of this build were not traced.

Record and hand-off
-------------------

``signoff run --record -j 4`` from the second checkout ended with the same verdict
apart from the record check (which it writes and does not compare) and wrote
``runs/signoff.csv`` from this build. From the same checkout, ``make handoff-views``
wrote the views, ``make handoff-check`` passed at SS and FF (1,886 data ports, no
error), ``make test-handoff-check`` rejected its shifted model, ``make pin-order``
left ``doc/thru_pin_order.csv`` unchanged, and ``make test-slvt-share`` refused its
all-SLVT copy of the final database. The own checks (``make own-checks``: scan shift,
reset X-check, reports with the SLVT share of the final database, floorplan check)
did not run on this build.

Port skew (study pe-1)
----------------------

The flow balances the trunk taps at global route (``flow/tap_balance.tcl``) after the
tree stage has placed the port registers within 20 ps of the mean, and nothing after
that looks at the port registers again. 028df21 adds a step to the Vt ECO: a port
register whose clock pin arrives more than ``VT_ECO_PORT_TOLERANCE`` (45 ps) after
the mean of all registers at SS gets its clock driver swapped to SL, and where that
is not enough the driver's own driver, up to three levels up the tree. Study pe-1
ran the Vt ECO, final and GDS stages of 028df21 on a copy of this build folder (4
threads), then sign-off's clocks, slack and electrical checks:

.. code-block:: text

   eco_vt: port registers of core_clk, latest 60.7 to 48.6 ps after the mean, 7 over 45 ps
   eco_vt: 5 clock drivers of port registers swapped to SL
   eco_vt: after, setup 4.7 ps, hold 2.3 ps, 0 slew misses, 52 cells in another Vt

Sign-off's clocks check passed on that database: no port register is over at any
corner, and the furthest from the mean at SS is now an early one,
``u_plane[1].u_dispatch.pending[0]``, 52.3 ps before it (55.55 ps allowed; TT 44.8 ps,
FF 40.4 ps), which the step does not move. Setup (+4.7 ps at SS) and slew were
unchanged, and hold read +2.3 ps at FF. Slack and electrical failed there only on the
two pending rows of that checkout, as in signoff-19. The other checks were not run.

The flow's own reading of the latest port register (60.7 ps) is 2.6 ps over
sign-off's (58.1 ps).
