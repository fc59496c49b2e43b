Builds of 5ebed01 and 1f01019 from empty folders (signoff-21, signoff-22)
==========================================================================

signoff-21 and signoff-22 are ``make signoff`` runs of two commits, each on a clean
checkout into an empty build folder (``/var/cache/torugart-psb/ra/build`` and
``/var/cache/torugart-psb/rb/build``, each linked as ``build``), started a minute
apart on one machine. No stage was copied, and neither checkout moved during its build.

* signoff-21 builds 5ebed01, whose flow is signoff-20's (13f2721) with an empty
  ``signoff/pending``.
* signoff-22 builds 1f01019, which adds two changes to the Vt ECO. A setup step
  moves the cells of each data path under the 5 ps setup margin to the next faster Vt,
  one at a time, timed on the extraction; a swap is kept only if its endpoint gains and
  the hold slack at the cell's output stays at 3 ps or more. The hold step tries a cell
  from 10 ps of setup slack at its output (50 ps before) and undoes a swap that leaves
  the output under 5 ps. In signoff-20 the resizer's Vt calls read +6.6 ps on their
  placement estimates, over the margin, and swapped nothing while the extraction read
  -8.2 ps, and the hold step left 22 endpoints under its margin.

How the builds ran
------------------

The two builds shared the machine's 15 cores up to the Vt ECO (8 threads each, 14 each
in detailed routing, 39 GB together at its peak), so their stages ran longer than
those of signoff-19 and signoff-20, which had the machine to themselves.
Their databases are byte for byte the same up to the routed one, which is where the
two commits part, and the global route stage of both ended at +16.5 ps on its
estimate.

signoff-21's Vt ECO ended at -11.4 ps of setup with its hold at +2.8 ps, the same kind
of miss as signoff-20's, so it was stopped during its final stage, to leave the machine
to signoff-22. It reached no sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-22 (s)
     - signoff-21 (s)
     - signoff-20 (s)
   * - synth, floorplan, global_place, place, stitch
     - 325, 50, 175, 129, 83
     - 333, 48, 161, 133, 94
     - 180, 23, 72, 63, 40
   * - cts
     - 869
     - 881
     - 705
   * - global_route
     - 7,342
     - 7,328
     - 5,835
   * - detail_route (14 threads; 19.7 GB each)
     - 5,718
     - 5,748
     - 1,997
   * - eco_vt
     - 1,167
     - 1,030
     - 834
   * - eco (no round), final, gds
     - 0, 299, 27
     - stopped in final
     - 0, 213, 15
   * - all stages, synthesis to GDS
     - 16,184
     - 
     - 9,977

signoff-22's make started at 22:05:44 and wrote the GDS at 02:35:35. Its sign-off
step ran ``signoff run signoff/torugart_psb.toml -j 8 --release --out
build/signoff/release`` and ended at 03:20:02 (2,667 s), 5.24 hours after make
started, and make then ran the own checks. Detailed routing, with both builds' 28
threads on 15 cores, took 3.5 times signoff-19's 1,627 s, so this build does not show
the 5-hour build time; signoff-19 (8,309 s to the GDS, 2.82 hours to the end of its
sign-off) is the last build that had the machine to itself.

Vt ECO
------

The routed extraction read setup at -13.4 ps and hold at -6.9 ps. Both builds ran the
port step and the resizer's two Vt calls alike; signoff-22's new setup step then
took the 25 endpoints under the 5 ps margin, and one swap, the launching register
``u_pipe.u_select.ls_plane[0]`` (SDFHx1 from L to SL), brought 24 of them over it.

.. code-block:: text

   eco_vt: before, setup -13.4 ps, hold -6.9 ps, 0 slew misses
   eco_vt: port registers of core_clk, latest 62.3 to 50.3 ps after the mean, 7 over 45 ps
   eco_vt: 6 clock drivers of port registers swapped to SL
   eco_vt: setup call 2, setup -11.4 to -11.4 ps (11.1 ps on its estimates), hold -6.9 to -6.9 ps, 1 cells
   eco_vt: 25 endpoints under the 5 ps setup margin, 1 stay under it
   eco_vt: setup swaps on the extraction, setup -11.4 to 4.9 ps, hold -6.9 to -6.9 ps, 1 cells
   eco_vt: 1 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -6.9 to 3.0 ps, setup 4.9 to 4.9 ps, 43 cells
   eco_vt: after, setup 4.9 ps, hold 3.0 ps, 0 slew misses, 56 cells in another Vt

signoff-21, without the new step, ended its Vt ECO at setup -11.4 ps and hold +2.8 ps
(42 hold swaps), the miss of signoff-20 on the same selection paths.

Sign-off
--------

signoff-22's release sign-off gave **SIGNOFF PASS**: 29 checks pass, five are not
applicable (frozen, antenna, rebuilt, levels, faults), and the record check passed
against signoff-19's ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 729 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  clocks       16 of 16 items passed, 2489 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS torugart_psb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-22
     - signoff-20
   * - setup, SS / TT / FF (ps)
     - +4.9 / +147.9 / +213.6
     - -8.2 at SS
   * - hold, FF / TT / SS (ps)
     - +1.7 / +13.7 / +16.2
     - -0.7 at FF
   * - port registers from the mean, SS (ps, limit 55.55)
     - 50.9
     - 49.2
   * - register clock pin slew, TT (ps, limit 60)
     - 49.1
     - 49.2
   * - worst slew, SS / TT / FF (ps, limit 320)
     - 281.7 / 266.4 / 264.2
     - met
   * - power at TT on the workload (mW)
     - 180.2
     - 
   * - IR drop, VDD / VSS
     - 1.50% / 1.29%
     - 
   * - utilization
     - 60.9%
     - 60.9%

The worst setup path at SS runs from ``u_pipe.u_select.ls_plane[0]`` to
``u_pipe.u_select.lx_alone_choice[17]``, and the worst hold path at FF from the input
``fb_data[63]`` to ``u_pipe.u_feedback.mark_map[0]``. Hold at FF reads 1.7 ps at
sign-off where the Vt ECO read 3.0 ps on the flow's SDC.

Own checks
----------

A second checkout of 1f01019, linked to the same folder, ran ``make own-checks`` at
nice 10 beside the sign-off (883 s), and it passed: all 16 chains shift in the final
netlist (13,302 flops), the reset X-check passes, the SLVT share is 8.0% of the final
database's cells (14.6% of the netlist's, 31 R cells), and the floorplan check passes.
make's own ``own-checks`` step then ran them again after the sign-off, with the same
results, and make ended at 03:37:52 with exit status 0, 5.54 hours (19,928 s) after it
started.

Hand-off and record
-------------------

In the second checkout, ``make handoff-views``, ``handoff-check``, ``test-handoff-check``
and ``pin-order`` ran on signoff-22's database (1,560 s at nice 10). The check passes
at SS and FF with 1,886 data ports compared and no error, the shifted model is
rejected (``thru_in[7]``: late slack 726.9 ps flat, 686.8 ps model), and the pin order
CSV is unchanged. ``signoff run --record -j 6`` on the same database (3,670 s) gave
SIGNOFF PASS and wrote ``runs/signoff.csv``. ``make reports REPORT_RUN=signoff-22``
wrote ``doc/bus_plan.rst``.
