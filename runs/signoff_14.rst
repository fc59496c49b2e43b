Release 1.1 build (signoff-14) and the build without the tap balance (signoff-14a)
==================================================================================

signoff-14 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout in
an empty build folder (``/var/cache/torugart-psb/release-1.1/build``, linked as
``build``), with every change of runs/taps_and_ports.rst: the dispatch taking
``port_ready`` last (G10), port delay by late arrival (F7), the taps balanced on the
global routes (F6), the last slew repair of the global route stage, R cells for the
Vt ECO's hold swaps, the Vt ECO's size check on its setup calls, and no routed ECO
for a setup miss alone.

How the build ran
-----------------

The checkout was made at ddec13b at 03:57 and make started in the empty folder.
The global route stage of ddec13b would have stopped on the fault that study tb-1
found, so the checkout moved to 472f340 while the tree stage ran, before global
route started. That global route stopped 1,744 s in, on EST-0104 (``inconsistent
parasitics state``) at the first repair after the tap balance; the checkout moved to
f5bb5fc, whose global route stopped in the same place after 1,743 s. The tap
balance then moved into a session of its own (07a4df8, ``flow/tap_balance.tcl`` and
``flow/global_route.sh``), and make went on in the same folder from 05:34. Each
restart took the stages before global route from the folder by their input
hashes, which none of these commits changes: synthesis to the tree stage ran once,
from the empty folder, on the files that 07a4df8 also has. 07a4df8 is the commit
that built the database from global route on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - synth
     - 349
     - 771
   * - floorplan
     - 43
     - 742
   * - global_place
     - 131
     - 904
   * - place
     - 147
     - 974
   * - stitch
     - 105
     - 1,133
   * - cts
     - 887
     - 1,977
   * - global_route (tap balance 1,741 s, then global route and repairs 5,534 s)
     - 7,275
     - 3,779
   * - detail_route (14 threads)
     - 3,818
     - 19,484
   * - eco_vt
     - 888
     - 3,235
   * - eco (no round, ``ECO_ROUNDS`` 0 from 8529cba)
     - 0
     -
   * - final
     - 301
     - 2,709
   * - gds
     - 34
     - 964
   * - all stages, synthesis to GDS
     - 13,978
     -

The two stopped global routes and their restarts took about 4,000 s of the session
(04:27 to 05:34).
After the Vt ECO (08:57) the timing ECO began a round for the hold miss that the Vt
ECO left; the round's full reroute (4,231 s in signoff-13) would have ended the
build past the 5 hours, so make was stopped during its extraction, and commit
8529cba set ``ECO_ROUNDS`` to 0 by default. make went on in the same folder: every
stage up to the Vt ECO kept its inputs, and eco, final and GDS ran on 8529cba,
the release commit. From the empty folder to the GDS the session's clock read
5.15 hours (03:57 to 09:06), 3.88 hours of it in the stages of the database.
From 05:34 to 07:35 a second build ran beside this one (signoff-14a, below), and
the tap balance's first global route shared the machine with it.

Global route
------------

The tap balance's own global route read the taps' mean arrivals at SS from 373.9 to
460.9 ps. Its first pass fed 39 taps through 59 trunk buffers (target 429.5 ps), its
second 23 taps through 25 (target 432.4 ps), after which the named taps ran from
389.1 to 460.9 ps. The procedure of 07a4df8 takes each named tap alone: the
siblings that the tree stage split off a tap, which share its input net, keep their
arrival, and in signoff-13's tree 8,273 of 12,958 registers sit below such
siblings. The balance in this build is therefore partial. A later commit balances
each tap with its siblings; it is not in this build.

The stage's own global route then read -282.6 ps (TNS -28,983.6 ps) before repair,
against -289.1 ps on the unbalanced tree. Its repairs:

* slew and capacitance: 1,618 and 35 misses, 3,301 buffers in 1,432 nets;
* setup to a 20 ps margin: 513 endpoints, ended at -5.9 ps on 22 endpoints;
* hold to 5 ps: 547 functional endpoints (91 hold buffers), then 38 scan links (40);
* the last slew repair: 72 misses (92 buffers), then 16 (18 buffers) in its second call;
* at the end: setup -7.5 ps (TNS -46.2 ps), no overflow, no slew or capacitance miss
  on the estimate.

signoff-14a: the same build without the tap balance
---------------------------------------------------

Because the tap balance had stopped the stage twice, a second build ran from 05:34
as a fallback: a local commit on 07a4df8 whose global route stage loads the tree
database directly (no tap balance), in a folder whose stages up to the tree were
copied from signoff-14's. It is a study, not a candidate for the release, since its
stages were copied and its commit is not on main.

Its global route read -289.1 ps before repair; slew repair found 1,591 misses (3,267
buffers), setup repair 894 endpoints and ended at +20.0 ps, hold repair 70
functional endpoints (7 hold buffers) and 14 scan links (17), and the last slew
repair 83 and then 23 misses. The stage ended at +13.5 ps of setup (TNS 0) in
5,319 s. Its detailed routing was suspended at 07:39, 32 minutes in, so that
signoff-14's had the machine.

On the global routes, the partial tap balance cost setup: -7.5 ps against +13.5 ps,
and 547 hold endpoints against 70.

Detailed routing
----------------

Detailed routing took 3,818 s at a peak of 19.5 GB (3,441 s and 20.2 GB in
signoff-13), and its markers fell from 42,882 after the first pass to 7,851, 6,439,
270, 18, 1, 1 and 0. ``make route-markers`` on the reports after the second pass
(7,851): 6,417 in logic (82%), 927 in hold-buffer clusters (12%), 411 beside
macros, 58 over macros and 38 in the station slabs; by layer 3,656 on M2 and 2,291
on M3.

Vt ECO
------

.. code-block:: text

   eco_vt: before, setup -27.4 ps, hold -22.3 ps, 0 slew misses
   eco_vt: setup call 1 resized 4 cells, which are put back
   eco_vt: setup call 1, setup -27.4 to -20.8 ps (-11.6 ps on its estimates), hold -22.3 to -22.3 ps, 16 cells
   eco_vt: setup call 2 resized 4 cells, which are put back
   eco_vt: setup call 2, setup -20.8 to -20.8 ps (-11.6 ps on its estimates), hold -22.3 to -22.3 ps, 4 cells
   eco_vt: 16 endpoints stay under the 3 ps hold margin
   eco_vt: hold swaps, hold -22.3 to -8.6 ps, setup -20.8 to -20.8 ps, 149 cells
   eco_vt: after, setup -20.8 ps, hold -8.6 ps, 0 slew misses, 169 cells in another Vt

The routed extraction read setup 19.9 ps worse than the global route's last
estimate (-27.4 against -7.5 ps; 2.9 ps apart in signoff-13), and no slew miss (67
in signoff-13, whose global route lacked the last slew repair). Both setup calls
kept their Vt swaps and put back the resizes that the swap move made, the fault
that study vt-6 found. The hold step moved cells to R and took hold from -22.3 to
-8.6 ps. The final stage read -31.3 ps of setup on its own extraction with both
corners loaded.

Sign-off
--------

``signoff run`` with ``--record -j 12`` took 2,438 s and gave SIGNOFF FAIL: 25
checks pass, electrical fails only on its pending row (nothing fails under it), and
slack and clocks are open. The pending row for electrical then went (9bcbc88).
``signoff run --release -j 12`` on the same database from a checkout of 9bcbc88, with
its own output folder, gave SIGNOFF FAIL in 2,316 s: 27 checks pass, electrical and
the record check against ``runs/signoff.csv`` among them, and slack and clocks fail
with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13
     - signoff-14
   * - setup at SS
     - -34.7 ps on 12 endpoints
     - -20.8 ps on 14 endpoints (95.9 ps in all), ``u_pipe.u_select.ls_plane[0]``
       to ``lx_joint_choice[17]``; TT +145.5 ps, FF +213.0 ps
   * - hold
     - met at every corner (+1.5 ps at FF)
     - -9.2 ps at FF on 14 endpoints, ``u_cdc.cfg_init_credit[11]`` to bank 5's
       SRAM ``wdata_in[59]``; SS +14.6 ps, TT +12.8 ps
   * - slew and capacitance
     - 23 slew pins at each corner (439.6 ps)
     - met at every corner (290.5 ps at SS)
   * - port registers beyond 55.55 ps of the mean arrival
     - 79 at SS, 16 at TT, 15 at FF
     - 4 at SS (56.1 ps, ``u_plane[2].u_dispatch.pending[1]`` early), none at TT
       (50.5 ps) and FF (47.0 ps)
   * - register clock pin slew at TT
     - 48.7 ps
     - 51.7 ps
   * - mean ``core_clk`` arrival at SS
     - 392.7 ps
     - 390.5 ps
   * - gatesim, equiv, rtl, lvs, drc, routing
     - pass
     - pass (R cells in the GDS)
   * - power, drop, utilization
     - 181.4 mW, 1.58%, 61.1%
     - 179.5 mW, 1.41%, 60.6%

The worst setup path is launched at 439.1 ps below
``clkbuf_trunk_core_clk_h_0_2_3_split0_split0_split0`` and captured at 371.8 ps
below ``clkbuf_trunk_core_clk_h_2_0_0_split0_split0``: both are split siblings of
taps, which the balance of this build did not reach. The study script of
runs/taps_and_ports.rst, which also follows named taps only, traced 5,157 of the
12,958 ``core_clk`` registers at sign-off: the four level-1 branches' means are
387.7, 397.2, 396.2 and 409.9 ps at SS (419.7, 440.6, 366.0 and 350.7 ps in
signoff-13); over all 12,958, one register is more than 55.5 ps after the mean and
7 before it (734 and 257 in signoff-13).

Hand-off and pin order
----------------------

``make handoff`` wrote the views. ``make handoff-check`` fails at SS with 6 errors
on 3 ports (``fb_data[63]`` late slack 507.3 ps flat against 491.6 ps in the model,
``fb_valid`` 497.8 against 480.6 ps, ``plane4_ready`` 458.2 against 441.8 ps, and
the same ports' early slacks) and passes at FF (1,886 ports, no error).
``make test-handoff-check`` rejected its shifted model at ``thru_in[7]``, but with
the 6 errors beside it, so its expected count did not match and it reports
"rejected for another reason". ``make pin-order`` wrote ``doc/thru_pin_order.csv``
unchanged, and ``make test-pin-order`` rejected the moved pin.
