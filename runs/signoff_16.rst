Build of e8e51a4 from an empty folder (signoff-16)
==================================================

signoff-16 is ``make signoff`` of commit e8e51a4 on a clean checkout into an empty
build folder (``/var/cache/torugart-psb/r13/build``, linked as ``build``). The flow
and RTL of e8e51a4 are those of release 1.2 (ea6bfd6), so this is the build of the
release's files from nothing that release 1.2 lacked. No stage was copied, and the
checkout did not move during the build.

How the build ran
-----------------

make started at 19:17:54 and wrote the GDS at 23:07:58. Its sign-off step ran
``signoff run --release -j 8 --out build/signoff/release`` and ended at 23:46:50,
4.48 hours after make started, with SIGNOFF FAIL. make therefore stopped before the
own checks, which ran at once from the same checkout (``make own-checks``, 23:47:11
to 00:00:19) and passed. A second checkout of the same commit, linked to the same folder, ran
``signoff run --record -j 6`` beside the release run from 23:08:27 at nice 10, so
that ``runs/signoff.csv`` comes from this build. ``make handoff-views``,
``make handoff-check`` and ``make pin-order`` ran beside them at nice 10. Three
studies (eco-net-1, gh-1, sl-2) shared the machine at nice 19 on up to 6 threads
each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - signoff-15 (s)
   * - synth
     - 307
     - 743
     - 343
   * - floorplan
     - 37
     - 742
     - 46
   * - global_place
     - 145
     - 902
     - 139
   * - place
     - 80
     - 975
     - 99
   * - stitch
     - 93
     - 1,133
     - 89
   * - cts
     - 675
     - 1,979
     - 828
   * - global_route (tap balance 1,772 s, then global route and repairs)
     - 6,715
     - 3,762
     - 7,262
   * - detail_route (14 threads)
     - 4,983
     - 19,532
     - 4,497
   * - eco_vt
     - 524
     - 3,136
     - 575
   * - eco (no round)
     - 0
     -
     - 0
   * - final
     - 216
     - 2,703
     - 277
   * - gds
     - 24
     - 963
     - 24
   * - all stages, synthesis to GDS
     - 13,799
     -
     - 14,179
   * - sign-off, ``--release -j 8``
     - 2,332
     -
     - 2,576 (``--record -j 12``)
   * - own checks (scan shift, reset X-check, reports, floorplan check)
     - 788
     -
     - 892

The stages, the release sign-off and the own checks took 16,945 s (4.71 hours) from
the empty folder, within the 5-hour budget, with the record run and the hand-off
targets beside them.

Repeatability
-------------

The synthesized netlist, the floorplan, both placements and the stitched database
are byte for byte those of signoff-15. The tree database differs in 3,519 bytes,
while every instance, master, location, orientation and net connection is the
same and the stage's log gives the same slack (-13.4 ps, TNS -75.9 ps). The global
route stage then gave signoff-15's figures to the tenth of a ps: the same taps and
trunk buffers, 3,238 slew buffers, 270 and 16 hold buffers, 96 in the last slew
repair, and +15.1 ps at its end with no overflow. Detailed routing took another
course (markers 42,333, 7,954, 6,482, 194, 8, 3, 2, 2, 0 against signoff-15's 42,295,
7,672, 6,488, 195, 6, 5, 1, 1, 0), so every figure after it differs a little. The
source of the 3,519 bytes was not found.

Vt ECO
------

.. code-block:: text

   eco_vt: before, setup -4.7 ps, hold -13.6 ps, 0 slew misses
   eco_vt: setup call 1, setup -4.7 to 5.9 ps (5.9 ps on its estimates), hold -13.6 to -13.6 ps, 1 cells
   eco_vt: 1 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -13.6 to 2.2 ps, setup 5.9 to 5.9 ps, 32 cells
   eco_vt: after, setup 5.9 ps, hold 2.2 ps, 0 slew misses, 33 cells in another Vt

The routed extraction read setup 19.8 ps worse than the global route's last
estimate (-4.7 against +15.1 ps); signoff-15 read 18.3 ps, and the aim is 10 ps.

Sign-off
--------

``signoff run --release`` gave **SIGNOFF FAIL**: 28 checks pass, five are not
applicable (frozen, antenna, rebuilt, levels, faults), and electrical fails on slew
at FF alone.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 3 pins over; worst wire9553/A 0.3217 ns (at most 0.32), _135009__leaf11/SE 0.3216 ns (at most 0.32)
         fail slew/shift/FF: 3 pins over; worst wire9553/A 0.3217 ns (at most 0.32), _135009__leaf11/SE 0.3216 ns (at most 0.32)
   SIGNOFF FAIL torugart_psb (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15 (release 1.2)
     - signoff-16
   * - setup at SS
     - +8.5 ps
     - +5.9 ps, ``u_intake.entry[2].blocked`` to ``u_intake.i_desc[14]``; TT +159.3 ps,
       FF +224.1 ps
   * - hold at FF
     - +2.7 ps
     - +2.6 ps, ``u_plane[1].u_tracker.floor_q[0]`` to
       ``u_pipe.u_feedback.near_floor[9]``; TT +13.1 ps, SS +19.0 ps
   * - slew, worst pin
     - 306.6 ps at FF, met
     - 321.7 ps at FF on ``wire9553/A``, 3 pins over 320 ps; SS 297.2 ps, TT 304.7 ps
   * - port registers from the mean arrival
     - at most 39.2 ps
     - at most 39.7 ps at SS (limit 55.55 ps)
   * - register clock pin slew at TT
     - 51.1 ps
     - 52.1 ps
   * - power, drop, utilization
     - 179.5 mW, 1.42%, 60.7%
     - 179.5 mW, 1.42%, 60.7%
   * - function, gatesim, equiv, rtl, lvs, drc, routing, mutants, coverage, record
     - pass
     - pass (mutants 28 of 30 and 19 of 20, coverage 100% and 99.3%)

The failing net (``net9330``) runs from ``wire9330/Y``, a ``BUFx24_ASAP7_75t_SL``, to 67
scan enable pins of leaf clock gates (``ICGx5``) and 4 repeaters, ``wire9553`` among them.
It carries ``test_mode``, which ``flow/scan.tcl`` ties to the gates' SE pins, through
four buffers from the port. Study sl-2 read the net on this database and on
signoff-15's:

.. list-table::
   :header-rows: 1

   * - Slew at ``wire9553/A`` (sl-2)
     - SS (ps)
     - FF (ps)
   * - global route stage's estimate, ``global_route.odb``
     - 207.2
     - 222.5
   * - flow's extraction, read once in a two-corner session (as ``eco_vt`` reads it)
     - 297.2
     - 290.4
   * - flow's extraction, read for each corner
     - 297.2
     - 321.7
   * - sign-off (TT 304.7 ps)
     - 297.2
     - 321.7
   * - signoff-15, extraction read for each corner
     - 283.4
     - 306.6

Two causes add up. The flow's extraction and sign-off's are the same for this net
(25.5 fF, 3,833 ohm from the driver to ``wire9553/A``), but ``read_spef`` without
``-corner`` in a session with two corners left the fast corner with 18.7 fF of wire,
so ``eco_vt`` and the final stage read FF slew and FF hold on lighter nets than
sign-off and counted no slew miss. With ``-corner`` for each corner the session gives
sign-off's figures exactly. FF reads higher than SS on this net because the pins' FF
capacitance is about 19% higher and the far-end slew is set by the wire's resistance.
Second, the routed slew is 1.45 times the global route's estimate at FF, over the 1.25
that ``ROUTE_SLEW_MARGIN`` allows for; the guides use the same layers, and the
net's 328 cuts carry about half its resistance. At 222.5 ps the net lay under the
repair's 240 ps target, so it was never rebuffered. The routes of signoff-15 and
signoff-16 differ by about 15 ps on this net, which had no margin left at FF. Of the
16 nets with more than 24 loads at global route, 13 carry scan or test controls, and
their routed-to-estimate ratios run from 0.87 to 1.59. The flow's fanout limit of 24
is set only in global placement.

The extraction read for each corner (sc-1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 793d6db makes ``eco_vt``, ``eco`` and ``final`` read the extraction with
``-corner`` for each corner. Study sc-1 ran those stages of 793d6db on signoff-16's
routed database in a folder of its own, and sign-off's slack and electrical checks on
the result (``--only slack,electrical``):

.. code-block:: text

   eco_vt: before, setup -4.7 ps, hold -12.9 ps, 3 slew misses
   eco_vt: setup call 1, setup -4.7 to 5.9 ps (5.9 ps on its estimates), hold -12.9 to -12.9 ps, 1 cells
   eco_vt: 0 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -12.9 to 3.0 ps, setup 5.9 to 5.9 ps, 8 cells
   eco_vt: after, setup 5.9 ps, hold 3.0 ps, 3 slew misses, 9 cells in another Vt

The stage now counts sign-off's three slew misses, and it reached its hold margin with
8 swaps where it had made 32. Sign-off read setup +5.9 ps at SS and hold +2.56 ps at
FF (+2.59 ps after the 32 swaps), and the same 3 slew misses at FF. The change finds
the miss but does not mend it.

A Vt step for slew (sv-1)
^^^^^^^^^^^^^^^^^^^^^^^^^

Study sv-1 added a step to the Vt ECO that moves the driver of every data pin over
90% of 320 ps on the extraction to the next faster Vt, and ran the stage again on
signoff-16's routed database in a folder of its own (branch study/slew-vt, not on
main). It found 15 pins over 288 ps, swapped 2 drivers and left 11, with setup and
hold unchanged (+5.9 and +2.2 ps). ``wire9553/A`` stayed at 297.2 ps, since its driver
is already the strongest buffer in SL. A Vt swap cannot mend this net. The step's
check that the report's pins match the count of misses was not seen to fail on a
bad input.

Record
------

``signoff run --record -j 6`` from the second checkout ended at 00:12:51 with the same
verdict (27 checks pass, electrical fails on the same 3 pins at FF) and wrote
``runs/signoff.csv`` from this build: setup +5.9 ps and hold +2.6 ps in place of
signoff-15's first sign-off (+8.5 and -2.9 ps), power 179.5 mW.

Hand-off and own checks
-----------------------

From the same checkout, ``make handoff-views`` wrote the views of signoff-16's final
database, ``make handoff-check`` passed at SS and FF (1,886 data ports, no error,
worst 12.3 ps late at ``plane<p>_valid`` at FF), ``make test-handoff-check`` rejected
its shifted model, and ``make pin-order`` left ``doc/thru_pin_order.csv`` unchanged.
``make own-checks`` passed: every scan chain shifts, the reset X-check passes, the
floorplan check has no failure, and the SLVT share is 7.2% of the final database's
cells (5.2% of their area) and 14.2% of the netlist's, against 25%.

Not done
--------

* The slew miss at FF is not mended, and a release from these files is SIGNOFF FAIL.
  No flow change at its cause has been built: a fanout limit at the global route
  stage's repairs (16 nets, 13 of them test controls), or a tighter slew target on the
  test-control nets (their estimate at most 199 ps for a 10% margin at the 1.45 ratio
  of this net), or a repair judged at FF. A larger ``ROUTE_SLEW_MARGIN`` of 35% would
  put 10,771 pins over its target on the estimate (sl-2), against 49 now.
* The cause of the tree database's 3,519 differing bytes was not found, nor whether
  they or the detailed router itself set the different routes.
* The global route stage and the hand-off views were not judged with the extraction
  read for each corner, and sc-1 ran only slack and electrical of sign-off.
* No layout picture was taken of this database, which differs from signoff-15's only
  in its detailed routes and Vt swaps.
