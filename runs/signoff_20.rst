Build of 13f2721 from an empty folder (signoff-20)
==================================================

signoff-20 is ``make signoff`` of commit 13f2721 on a clean checkout into an empty
build folder (``/var/cache/torugart-psb/r17/build``, linked as ``build``). Against
signoff-19 (3afcf7f) it adds the Vt ECO's port step (028df21: the clock drivers of
port registers that arrive over 45 ps after the mean clock arrival are swapped to SL),
``runs/signoff.csv`` from signoff-19's record run, and an empty ``signoff/pending``.
No stage was copied, and the checkout did not move during the build.

How the build ran
-----------------

make started at 18:28:59 and wrote the GDS at 21:15:14 (9,977 s of stages). Its
sign-off step ran ``signoff run --release -j 8 --out build/signoff/release``. A
second checkout of the same commit, linked to the same folder, ran
``make own-checks`` beside the sign-off at nice 10 (665 s), which passed: every
chain shifts in the final netlist (13,302 flops), the reset X-check passes, the SLVT
share is 7.8% of the final database's cells (14.6% of the netlist's), and the
floorplan check passes. A local CI run and study pe-1
shared the machine during the tree stage, which took 705 s against signoff-19's 420 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - signoff-19 (s)
   * - synth, floorplan, global_place, place, stitch
     - 180, 23, 72, 63, 40
     - 173, 24, 65, 53, 38
   * - cts
     - 705
     - 420
   * - global_route
     - 5,835
     - 5,021
   * - detail_route (14 threads)
     - 1,997
     - 1,627
   * - eco_vt
     - 834
     - 656
   * - eco (no round), final, gds
     - 0, 213, 15
     - 1, 210, 19
   * - all stages, synthesis to GDS
     - 9,977
     - 8,309

Repeatability
-------------

The synthesized netlist, the floorplan, both placements and the stitched database
are byte for byte those of signoff-19. The tree databases differ in some bytes, while
the stage's log gives the same slack at each report (-211.5 ps once built, -26.3 ps
at its end). The global route stage read the same routed estimate (-361.7 ps), but
its setup repair took another course (971 violating endpoints against 956), and the
stage ended at +16.9 ps against +8.8 ps. The cause of the difference was not traced.

Vt ECO
------

.. code-block:: text

   eco_vt: before, setup -14.6 ps, hold -6.0 ps, 0 slew misses
   eco_vt: port registers of core_clk, latest 61.2 to 49.3 ps after the mean, 7 over 45 ps
   eco_vt: 6 clock drivers of port registers swapped to SL
   eco_vt: setup call 3, setup -8.2 to -8.2 ps (6.6 ps on its estimates), hold -6.0 to -6.0 ps, 0 cells
   eco_vt: 22 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -6.0 to -0.7 ps, setup -8.2 to -8.2 ps, 27 cells
   eco_vt: after, setup -8.2 ps, hold -0.7 ps, 0 slew misses, 50 cells in another Vt

The routed extraction read setup 31.5 ps worse than the global route's last estimate
(-14.6 against +16.9 ps), against 19.6 ps in signoff-19, and the Vt swaps for setup
stopped at -8.2 ps.

Sign-off
--------

``signoff run --release`` gave **SIGNOFF FAIL**: 28 checks pass, five are not
applicable (frozen, antenna, rebuilt, levels, faults), and slack fails at SS and FF
alone. The record check passed against signoff-19's figures, and electrical has no
slew or capacitance miss at any corner.

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.008208 ns (at least 0), u_pipe.u_select.ls_plane[0]$_DFF_P_/QN to u_pipe.u_select.lx_joint_choice[19]$_SDFF_PP1_/D; 19 of 30266 endpoints miss, by 0.06482 ns in all
         fail hold/func/FF: -0.000702 ns (at least 0), u_pipe.u_select.ls_change[12]$_DFF_P_/QN to u_pipe.u_select.lx_joint_choice[28]$_SDFF_PP1_/D; 1 of 30262 endpoints miss, by 0.000702 ns in all
         fail hold/shift/FF: -0.000702 ns (at least 0), u_pipe.u_select.ls_change[12]$_DFF_P_/QN to u_pipe.u_select.lx_joint_choice[28]$_SDFF_PP1_/D; 1 of 30262 endpoints miss, by 0.000702 ns in all

The clocks check passes: every port register is within 49.2 ps of the mean clock
arrival at SS (42.7 ps at TT, 38.9 ps at FF), the furthest an early one,
``u_plane[1].u_dispatch.pending[0]``, which the port step does not move; register clock
pin slew 49.2 ps at TT.

So signoff-20 is not signed off. Its setup and hold misses are on the routed
extraction before the port step runs (-14.6 and -6.0 ps), and the step's swaps touch
clock drivers of port registers, not the selection's paths that miss. The two builds
run the same files up to the tree stage, and whether the layout meets timing is
decided by a course of the global route stage's repair that the flow does not hold
fixed, with a margin of a few ps either way (signoff-19: +4.7 ps).
