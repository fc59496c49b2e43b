Build of 25e8e33 from an empty folder (signoff-24)
==================================================

signoff-24 is ``make signoff SIGNOFF_FLAGS="--release --out build/signoff/release"`` of
commit 25e8e33 on a clean checkout (``/work/rd``) into an empty build folder
(``/var/cache/torugart-psb/rd/build``, linked as ``build``). 25e8e33 is release 1.3's
commit: 1f01019's flow and RTL with the intake's ``i_waive`` declared before its first
use. Its synthesis gives another netlist than signoff-22's (78,421 cells against
78,719; runs/signoff_23.rst), so this build lays out another netlist than the release
database. No stage was copied, and the checkout did not move during the build.

The machine was shared with signoff-23's sign-off and own checks (8 jobs, 04:52 to
05:50, up to the tree stage) and with one CI run (10 min 31 s, in global route).

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-24 (s)
     - signoff-22 (s)
   * - synth, floorplan, global_place, place, stitch
     - 344, 47, 160, 101, 61
     - 325, 50, 175, 129, 83
   * - cts
     - 856
     - 869
   * - global_route
     - 7,183
     - 7,342
   * - detail_route (14 threads)
     - 3,515
     - 5,718
   * - eco_vt
     - 988
     - 1,167
   * - eco (no round), final, gds
     - 1, 257, 21
     - 0, 299, 27
   * - all stages, synthesis to GDS
     - 13,514
     - 16,184

make started at 04:58:19 and its sign-off step ended at 09:23, 15,905 s (4.42 h)
after make started. Sign-off gave SIGNOFF FAIL, so make stopped there and did not run
the own checks. ``make own-checks REPORT_RUN=signoff-24`` then ran in the same checkout
(919 s) and passed: all 16 chains shift in the final netlist (13,302 flops), the reset
X-check passes, the SLVT share is 7.7% of the final database's cells (14.3% of the
netlist's), utilization is 60.98%, and the floorplan check passes.

Timing through the flow
-----------------------

* Global route ended at -7.3 ps on its estimate (signoff-22: +16.5 ps). Its worst paths
  run from the input ``test_mode`` through the configuration copy's reset logic to
  ``u_cdc.cfg_suspect_th`` and ``cfg_drain_th``, which the flow SDC times because it
  leaves ``test_mode`` free; sign-off's function mode holds ``test_mode`` at 0, so
  these paths are not timed there.
* The routed extraction read setup -34.7 ps (worst endpoint
  ``u_intake.entry[12].blocked``) and hold -24.8 ps.

.. code-block:: text

   eco_vt: before, setup -34.7 ps, hold -24.8 ps, 0 slew misses
   eco_vt: setup call 1, setup -34.7 to -26.4 ps (5.4 ps on its estimates), hold -24.8 to -24.8 ps, 11 cells
   eco_vt: 74 endpoints under the 5 ps setup margin, 71 stay under it
   eco_vt: setup swaps on the extraction gave setup -26.4 ps and hold -24.8 ps, so 9 cells are swapped back
   eco_vt: hold swaps, hold -24.8 to -9.9 ps, setup -26.4 to -26.4 ps, 20 cells
   eco_vt: after, setup -26.4 ps, hold -9.9 ps, 0 slew misses, 41 cells in another Vt

The Vt ECO's -26.4 ps is on the flow SDC, whose worst endpoint was again
``u_cdc.cfg_suspect_th[5]`` behind ``test_mode``.

Sign-off
--------

**SIGNOFF FAIL**: 26 checks pass, five are not applicable, and slack, clocks and
record fail.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 658 s
         fail setup/func/SS: -0.010979 ns (at least 0), u_intake.entry[15].blocked$_SDFF_PP0_/QN to u_intake.entry[12].blocked$_SDFF_PP0_/D; 1 of 30217 endpoints miss, by 0.01098 ns in all
         fail hold/func/FF: -0.009288 ns (at least 0), plane3_ready to u_plane[3].u_dispatch.pending[2]$_SDFF_PP0_/D; 4 of 30213 endpoints miss, by 0.02753 ns in all
         fail hold/shift/FF: -0.009288 ns (at least 0), plane3_ready to u_plane[3].u_dispatch.pending[2]$_SDFF_PP0_/D; 4 of 30211 endpoints miss, by 0.02753 ns in all
   FAIL  clocks       14 of 16 items passed, 2071 s
         fail slew/func/TT: 67.205 ps (at most 60), u_plane[0].u_tracker.mark_base[3]$_DFFE_PP_/CLK; 5 of 13302 pins over
         fail slew/shift/TT: 67.205 ps (at most 60), u_plane[0].u_tracker.mark_base[3]$_DFFE_PP_/CLK; 5 of 13302 pins over
   FAIL  record       30 of 32 items passed, 0 s
         fail excepted_endpoints: 8752, recorded as 8756 (within 0.02)
         fail wire_length_um: 1.1858e+06, recorded as 1.2109e+06 (within 2.42e+04)
   SIGNOFF FAIL torugart_psb (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

* The setup miss is a path inside the intake's park table: launched at 435.1 ps of
  clock arrival and captured at 336.0 ps, 99.1 ps earlier, with 890 ps of data path.
* The hold misses are on the input ``plane3_ready`` into the dispatch at FF.
* Five register clock pins are over 60 ps of slew at TT, worst
  ``u_plane[0].u_tracker.mark_base[3]`` at 67.2 ps.
* Port skew passes (47.1 ps at SS against 55.55 ps), as do electrical (worst slew
  302.6 ps at SS), IR drop (VDD 1.41%, VSS 1.37%), power (181.3 mW), DRC, LVS, the
  rtl and equiv checks, bench, coverage, mutants and gatesim.
* The record check compares with signoff-22's ``runs/signoff.csv``, a layout of another
  netlist, and fails on the wire length (1.186e6 um against 1.211e6 um) and the count
  of excepted endpoints (8,752 against 8,756).

None of these misses was worked on: the release is signoff-22's database, signed off at
25e8e33 by signoff-23. The setup and hold misses and the clock pin slew are listed in
the README's Known misses.
