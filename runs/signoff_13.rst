The changes toward release 1.1 in one build (signoff-13)
========================================================

signoff-13 is ``make gds`` and then ``make signoff`` of commit bc292c9 on a clean
checkout into an empty build folder, 8 threads and 14 for detailed routing. Synthesis to scan stitching ran in
that folder under e1f8f04, and the tree stage once under 67d8d73 (run cts-13a,
runs/hold_buffers.rst); bc292c9 left the inputs of synthesis to stitching
unchanged, so make kept them, and ran the tree stage again. The build holds every
change of the README's "Toward release 1.1" but three that came after it: the last
slew repair of the global route stage with its stop on electrical misses (study
slew-1), the R cells for the Vt ECO's hold swaps (study vt-5), and the reordered Vt
and timing ECO stages, which it has with the stage order of bc292c9.

Stages
------

Times and peak memory are those of ``build/logs/stages.log``. Slack is from the
flow's own reports, with both corners loaded: setup at SS, hold as the worst of SS
and FF, on placement estimates at the tree and on global-route estimates (fitted
layer RC) at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak (MB)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synth
     - 334
     - 761
     - not timed
     - not timed
     - 77,537 cells, 13,275 flops, 14.6% SLVT (the bank select copies of G9)
   * - floorplan, global_place, place, stitch
     - 41, 135, 114, 94
     - 644, 752, 961, 1,025
     - as placement
     - not timed
     - 16 chains by location
   * - cts
     - 808
     - 1,870
     - -28.2 / -311.2
     - +14.2
     - own tree: 64 taps, 1,550 leaves, 757 gate copies (10 on ahb_clk); 11,569 of
       13,259 scan links on one leaf; 3,740 HB4xp67 hold buffers; 92,770
       instances, 59%
   * - global_route
     - 5,868
     - 3,655
     - -34.8 / -345.3
     - -33.8
     - -356.4 ps before repair; 3,106 buffers on 1,355 nets for slew; setup
       repair to -9.4 ps; hold repair from -91.8 to -33.3 ps (+0.7% area); 5,328
       hold buffers, 97,526 instances, 61%; no overflow
   * - detail_route
     - 3,441
     - 20,170
     - not timed
     - not timed
     - 14 threads; 43,143 markers after the first pass (16 min), 8,221, 6,614,
       178, 9, 2, 2 and 0 after the next; 1,192,849 um of wire, 1,327,395 vias
   * - eco_vt
     - failed, then 621
     - 3,045
     - -37.7 (extraction)
     - -7.1 (extraction)
     - 67 slew misses on the extraction; stopped in the hold step on a path from a
       port (see below)
   * - eco
     - 4,231
     - 19,277
     - -19.2 (ECO's extraction)
     - +5.0 (ECO's extraction)
     - 155 cells changed, 304 nets touched, every signal net routed again
   * - final, gds
     - 257, 33
     - 2,525, 965
     - -34.7 / -96.6
     - not read
     - 

What the stages show
--------------------

The tree stage left 3,740 hold buffers against 15,457 in signoff-12, and setup at
-28.2 ps against -22.4 ps. The global route stage took 5,868 s against 3,035 s
in signoff-9. Its first slew repair ran 36 minutes on one thread, since the fitted
layer RC found 1,405 slew misses where signoff-12's estimate found 973, and its
hold repair took about 30 minutes for 1,600 endpoints. The stage's time is as long
as the whole budget of the flow allows for global and detailed routing together,
so the repairs must move earlier or run on fewer nets.

The hold repair on the global routes stopped at -33.3 ps on
``u_plane[3].u_dispatch.pending[1]``, a register behind ``plane3_ready``, whose
setup path leaves no room for delay. Read alone at FF on the same database, the
path misses by 3.8 ps: the port budget's reference register
(``u_pipe.u_select.g_debit[6]``) is clocked at 247 ps and ``pending[1]`` at
363 ps, behind a port delay buffer. On the global routes the H-tree's branch
wires read 30 to 75 ps each at FF (``clkbuf_trunk_core_clk_h_1_2_wire1`` 74.5 ps
into 7.5 fF), so the two halves of the tree arrive apart, where the tree stage's
estimate had them close. Setup after the hold repair fell back from -9.4 ps to
-34.8 ps.

``scripts/reports/clock_tree.sh`` on each global route's database (each corner in
a session of its own, global-route estimates with the platform's RC) compares the
own tree with signoff-12's stock tree:

.. list-table::
   :header-rows: 1

   * - core_clk registers, global routes
     - signoff-12, stock tree
     - signoff-13, own tree
   * - SS: min, mean, max (ps)
     - 338.2, 423.4, 532.2
     - 351.3, 417.2, 511.6
   * - FF: min, mean, max (ps)
     - 209.4, 263.2, 351.2
     - 224.5, 276.1, 361.6
   * - setup skew, ``report_clock_skew`` (ps)
     - 289.2
     - 220.8

The own tree is narrower, but on the global routes it is not earlier, while the tree
stage had estimated its mean at about 343 ps (study h_tree). The trunk's taps each
drive four branches of up to 40 um as one net, whose wire delay the tree stage's
estimate (clock wires at M5's RC) understates. In signoff-10 the stock tree's mean
read 374.3 ps at sign-off, against 423.4 ps on these estimates, so both trees read
later on the global routes than on the extraction.

Detailed routing
----------------

Detailed routing took 3,441 s and peaked at 20.2 GB, against 12,056 s and 40.0 GB
in signoff-9 on 105,005 instances; its first pass took 16 minutes against 45. The
routed block has 97,526 instances. ``make route-markers`` sorts the markers that
each pass left (the router writes no report of its first pass):

.. list-table::
   :header-rows: 1

   * - After pass
     - Station slabs
     - Beside a macro
     - Over a macro
     - Hold-buffer clusters
     - Other logic
     - All
   * - 1
     - 25
     - 531
     - 50
     - 1,112
     - 6,503
     - 8,221
   * - 2
     - 1
     - 276
     - 18
     - 849
     - 5,470
     - 6,614
   * - 3
     - 1
     - 4
     - 0
     - 31
     - 142
     - 178

After pass 1, 77% of the markers lie on M2 and M3 (3,968 and 2,371 of 8,221), 79%
in the logic away from the macros and the stations, and 14% in clusters of hold
buffers (4 or more within 3 um), which cover far less of the die.
The stations, whose port-path hold buffers had overflowed global routing in
signoff-1, hold almost none.

Global route against the routed extraction
------------------------------------------

The Vt ECO's extraction of the routed block read setup at -37.7 ps, against
-34.8 ps at the end of the global route stage on the same netlist: the fitted layer
RC brought the two within 3 ps, where signoff-9 had them 68 ps apart (-38.9 and
-107.3 ps). Hold read -7.1 ps and the extraction had 67 slew misses, which the
global route stage's last slew repair (study slew-1) was not yet in this build to
catch.

The Vt ECO stage of bc292c9 stopped in its hold step (``invalid command name
"NULL"``) on a hold path that starts at a port, the fault that study vt-5 found
and that 489e2f3 fixes. Its setup call had taken setup to -25.8 ps but hold to
-27.8 ps, so it undid its 48 swaps. The build went on from the Vt ECO with the
stage's file as fixed in 489e2f3 and the rest of bc292c9 unchanged.

The Vt and timing ECOs
----------------------

With the hold step fixed, the Vt ECO ran in 621 s (3.0 GB). Its setup call again
gave setup -25.8 ps and hold -27.8 ps and was undone, and its hold step moved 14 SL
cells to L, which left hold at -7.1 ps; the R cells that study vt-5 used are not in
this build. The timing ECO then repaired on the extraction:

.. code-block:: text

   eco1: setup -37.7 ps, hold -7.1 ps, 67 slew and 0 capacitance misses
   eco1: Vt swap call, setup -37.7 to -25.8 ps (-24.1 ps on its estimates), tns -786.5 to -223.7 ps, 47 cells
   eco1: sizing call, setup -25.8 to -19.2 ps (-19.2 ps on its estimates), tns -223.7 to -57.9 ps, 14 cells
   eco1: hold repair call 1, -27.8 to 5.0 ps
   eco1: after repair, setup -19.2 ps, hold 5.0 ps, 26 slew and 0 capacitance misses
   eco1: 155 new, resized or moved cells, 304 of 92418 nets to route again

Both setup calls gained on the extraction and were kept. The repair touched only 304
nets, but since routing only them is still open, the stage routes every signal net
again, which costs about as much as the first detailed route.

The routing of every signal net took the stage to 4,231 s in all (peak 19.3 GB),
with 42,873 markers after its first pass and none after the eighth. The final stage
(257 s) read setup at -34.7 ps (TNS -96.6 ps) on the new routes, so they took
15.5 ps of the ECO's -19.2 ps, as signoff-10's took 31.6 ps. GDS took 33 s.

.. figure:: signoff13_layout.png

   The final DEF of signoff-13 drawn by ``scripts/layout_picture.py`` with its M7
   wires in grey: tracker row (orange), bank row (red), through-bus stations (green).

Sign-off
--------

``make signoff SIGNOFF_FLAGS="-j 12"`` then ran the whole sign-off on the final
database in 2,598 s. Its verdict is **SIGNOFF FAIL**: 25 checks pass, slack,
clocks and electrical are open on the rows of ``signoff/pending`` (which name
signoff-10's figures), and the record check fails, since this run did not record
its figures and ``runs/signoff.csv`` holds signoff-10's (setup -0.0670 ns recorded
against -0.0347 ns, and four more figures). Make stopped after the failed command,
and ``make own-checks`` was started by hand after it.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-10 (release 1.0)
     - signoff-13
   * - setup at SS
     - -67.0 ps on 61 endpoints
     - -34.7 ps on 12 of 30,316 endpoints (0.141 ns in all), ``u_joint`` to
       ``u_pipe.u_select.ring_free[53]``; met at TT (+104.7 ps) and FF
   * - hold
     - -0.134 ps at FF on one scan link
     - met at every corner: +21.8 ps at SS, +11.8 ps at TT, +1.5 ps at FF
   * - slew over 320 ps
     - 27 pins at SS, 23 at TT, 25 at FF
     - 23 pins at each corner, worst 439.6 ps at SS on ``u_thru_east.q[418]/D``
   * - port registers beyond 55.5 ps of the mean arrival
     - 40 at SS (62.7 ps), none at TT and FF
     - 79 at SS (81.3 ps), 16 at TT, 15 at FF, worst
       ``u_plane[3].u_dispatch.pending[0]``, behind a port delay buffer
   * - register clock pin slew at TT
     - 9 pins up to 98.2 ps
     - met, 48.7 ps at worst
   * - gatesim, equiv, rtl, lvs, drc, routing
     - pass
     - pass (24 of 24 gate-level runs, with the gate copies of the own tree)
   * - power, drop, utilization
     - 179.8 mW, 1.41%, 62.5%
     - 181.4 mW, 1.58%, 61.1%

The own checks' clock report on the final database and its SPEF reads the
``core_clk`` registers at 350.5 to 526.4 ps at SS (mean 422.4 ps), against a mean of
374.3 ps for the stock tree in signoff-10: the own tree is narrower at its leaves
but about 48 ps later, which the 5% derate charges to setup. The flow's setup at the
final stage (-34.7 ps) equals sign-off's. Hold is met at
every corner for the first time, with the chains ordered by leaf and hold repaired
on the global routes and by the ECO; its 1.5 ps at FF is little margin. The own
tree brought every register clock pin under 60 ps of slew at TT, but the port
registers that the tree stage hangs behind delay buffers now arrive too late: the
worst is 81.3 ps after the mean at SS. The slew misses are those that the last slew
repair of the global route stage (study slew-1), which this build lacks, is meant
to catch.

From an empty folder to the GDS the build took 15,977 s (4.4 hours, the failed
first Vt ECO attempt left out), and the sign-off 2,598 s more, 5.2 hours in all
before the own checks.

Not run
-------

``make own-checks`` then passed: the scan shift simulation through all 16 chains of
the final netlist (the order by leaf, 13,275 flops), the four-state reset check,
the reports (utilization 53.00% at the start and 61.13% in the final database;
SLVT 14.6% of the synthesized netlist's cells and 7.9% of the final database's,
against 25%) and the floorplan check on the stitched database. The hand-off views
of this build were not made, and ``make pin-order`` was not run on it.
