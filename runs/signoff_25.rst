Release 1.4: build of a686c00 from an empty folder (signoff-25) and its sign-off at ae7f505 (signoff-26)
=========================================================================================================

signoff-25 is ``make signoff SIGNOFF_FLAGS="--record --release --out build/signoff/release"``
of commit a686c00 on a clean checkout (``/work/re``) into an empty build folder
(``/var/cache/torugart-psb/re/build``, linked as ``build``). a686c00 has 25e8e33's RTL,
bench and constraints, and changes the flow at the causes of signoff-24's misses
(runs/signoff_24.rst). No stage was copied, and the checkout did not move during the
build. One CI run (674 s) shared the machine during synthesis and placement.

Causes and changes
------------------

* **Paths from test_mode.** The flow SDC timed paths from ``test_mode``, which
  sign-off holds by case analysis in both modes. In signoff-24 they were the worst
  setup paths at global route and in the Vt ECO, and the Vt ECO undid its setup
  swaps because the worst slack could not move. ``flow/flow.sdc`` now gives
  ``test_mode`` a false path; the clock gates' test enables still pass the clock.
  Run on signoff-24's routed database and extraction with this SDC (study vt-7, with
  a clock slew step at 44 ps instead of the committed 66 ps), the Vt ECO took setup
  from -34.7 to +5.4 ps, against -26.4 ps with the old SDC and -11.0 ps at sign-off.
  Hold stayed at -9.9 ps there.
* **Hold after the last setup repair at global route.** The stage repaired setup
  again after hold repair, which sized up and swapped cells of the ``plane3_ready``
  port paths that hold repair had slowed. signoff-24 ended the stage at -38.8 ps of
  hold, read -24.8 ps routed and -9.3 ps at sign-off. A hold repair now follows that
  setup repair whenever hold is under its margin.
* **Clock pin slew.** Sign-off's miss (67.2 ps at TT) was a gate leaf of 13 registers
  over 29.9 um (half perimeter), 77.9 ps at SS once routed, while buffer leaves of the
  same span stayed under 67 ps at SS; 133 of 650 gate leaves spanned more than 20 um.
  ``CLOCK_GATE_LEAF_SPAN`` is now 20 um, the tree stage's slow-leaf split also splits a
  gate's own leaf, and the Vt ECO swaps a leaf driver to SL where a clock pin reads over
  66 ps at SS (60 ps at TT by signoff-24's ratio of 0.863). In study vt-7 the SL swap
  alone took that leaf from 77.9 to 73.0 ps at SS, which is not enough, so the span is
  the main fix.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-25 (s)
     - signoff-24 (s)
   * - synth, floorplan, global_place, place, stitch
     - 298, 46, 158, 112, 78
     - 344, 47, 160, 101, 61
   * - cts
     - 709
     - 856
   * - global_route
     - 6,319
     - 7,183
   * - detail_route (14 threads)
     - 3,549
     - 3,515
   * - eco_vt
     - 1,210
     - 988
   * - eco (no round), final, gds
     - 0, 291, 23
     - 1, 257, 21
   * - all stages, synthesis to GDS
     - 12,793
     - 13,514

Synthesis gave signoff-24's netlist again (78,421 cells, 14.3% SLVT). The tree stage
built 1,570 leaves of ``core_clk`` with 757 gate copies (signoff-24: 1,417 and 604).

.. code-block:: text

   global_route: wns -5.2 ps, tns -9.6 ps, 4856 s into the stage
   global_route: no overflow
   global_route: 0 slew and 0 capacitance misses

The stage's last setup repair was followed by a hold repair of 22 endpoints (12 buffers),
and hold ended at +3.5 ps on the estimates (signoff-24: -38.8 ps). No path from
``test_mode`` is among the worst.

.. code-block:: text

   eco_vt: before, setup -23.8 ps, hold -11.0 ps, 0 slew misses
   eco_vt: 9 clock pins over 66 ps at SS (worst 70.3 ps), 5 leaf drivers swapped to SL, 0 pins over after (worst 0.0 ps)
   eco_vt: setup call 1, setup -23.8 to -3.7 ps (5.0 ps on its estimates), hold -11.0 to -11.0 ps, 21 cells
   eco_vt: setup swaps on the extraction, setup -3.7 to 5.0 ps, hold -11.0 to -11.0 ps, 3 cells
   eco_vt: hold swaps, hold -11.0 to 3.0 ps, setup 5.0 to 5.0 ps, 29 cells
   eco_vt: after, setup 5.0 ps, hold 3.0 ps, 0 slew misses, 68 cells in another Vt

Sign-off
--------

The sign-off step of ``make signoff`` stopped at once, and make ended 12,800 s after it started:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run signoff/torugart_psb.toml -j 8 --record --out build/signoff/record`` then
ran on the same checkout and folder (2,214 s, ending 4.19 h after make started):

.. code-block:: text

   SIGNOFF PASS torugart_psb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, which ae7f505 commits together with an empty
``signoff/pending``; ae7f505 changes no input of any stage. The checkout was moved to
ae7f505, and ``make signoff SIGNOFF_FLAGS="--release --out build/signoff/release"``
(signoff-26) found every stage's inputs unchanged, ran the release sign-off and the
own checks, which pass (scan shift of all 13,302 flops on 16 chains, reset X-check, SLVT 7.1%,
floorplan check), in 3,118 s:

.. code-block:: text

   SIGNOFF PASS torugart_psb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-26 (release 1.4)
     - signoff-24 (25e8e33)
     - signoff-23 (release 1.3)
   * - setup SS / TT / FF
     - +5.0 / +163.1 / +232.9 ps
     - -11.0 ps at SS
     - +4.9 / +147.9 / +213.6 ps
   * - hold FF / TT / SS
     - +3.1 / +6.0 / +3.5 ps
     - -9.3 ps at FF
     - +1.7 / +13.7 / +16.2 ps
   * - clock pin slew at TT
     - 51.3 ps
     - 67.2 ps on 5 pins
     - 49.1 ps
   * - port registers from the mean (limit 55.55 ps)
     - 55.4 ps at FF, 46.5 at TT, 35.2 at SS
     - 47.1 ps at SS
     - 50.9 ps at SS
   * - worst slew, SS and FF
     - 296.8 and 277.8 ps
     - 302.6 ps at SS
     - 281.7 and 264.2 ps
   * - IR drop VDD, VSS; power
     - 1.41%, 1.70%; 182.3 mW
     - 1.41%, 1.37%; 181.3 mW
     - 1.50%, 1.29%; 180.2 mW
   * - utilization; wire length
     - 61.1%; 1.188e6 um
     - 61.0%; 1.186e6 um
     - 60.9%; 1.211e6 um

The port registers of ``core_clk`` pass at FF by 0.16 ps, and hold at FF by 3.1 ps.
Both margins are listed in the README's Known misses.

Not checked
-----------

No run of ae7f505 from an empty folder was made, so whether a second build of these
files gives the same layout rests on signoff-21 and signoff-22, which were the same to
the byte up to the routed database. The build time target is not shown by one command.
