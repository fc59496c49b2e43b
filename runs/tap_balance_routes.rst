Tap balance on the global route stage's own routes (tk-1)
=========================================================

The global route stage balances the H-tree's 64 ``core_clk`` taps (and the four
``ahb_clk`` taps) by feeding each early tap, with the siblings that the tree stage
split off it, through a chain of trunk buffers. Up to fb6def6 the balance ran in a
session of its own on a first global route and wrote ``tap_balanced.odb``, and the
stage's global route and repairs ran in a second session that routed that database
afresh. Study gx-1 (runs/estimate_gap.rst) found that the trunk nets then took other
routes with the same pins, so the taps' means moved by -11.5 to +61.7 ps in
signoff-14 before any repair saw them.

Study tk-1 runs the stage of b6cd9fb, in which the balance stays in the stage's
session. The design is loaded from the tree database, routed once, timed on those
routes with the SDC read after the route (57d3894), and the taps are balanced in
two passes with the resizer's ``insert_buffer`` inside
``global_route -start_incremental`` and ``-end_incremental``. The SDC is read again
on the balanced tree, and the repairs follow unchanged. ``insert_buffer`` keeps the
estimate's bookkeeping of the new buffers and nets, which the odb calls of the old
procedure did not (the EST-0104 stops of signoff-14's build). It uses the
legalizer to place each buffer, and before any detailed placement in the session
the first call stopped on a division by zero (SIGFPE in
``dpl::Opendp::pointOffMacro``, on signoff-15's ``tap_balanced.odb``). Each pass therefore
runs ``detailed_placement`` before its first ``insert_buffer``. The command appends
a counter to the names it is given, so a chain reads
``clkbuf_trunk_core_clk_h_2_0_0_delaybuf12859`` and not ``_delaybuf0``.

How the run was made
--------------------

The stage ran on the tree database of signoff-15, the build of fb6def6 on this machine
(``cts.odb`` and ``synth/`` copied with the hashes of synthesis to the tree stage).
The tap procedures moved from ``flow/clock_balance.tcl``, an input of the tree
stage, to ``flow/tap_balance.tcl``, so the tree stage's hash no longer matched. The
stage's command was therefore run by hand with the Makefile's environment, on 4
threads (``NUM_CORES=4``), and no ``global_route.hash`` was written. It ran from
12:28 to 14:19 beside the end of signoff-15's global route stage and then its detailed
routing on 14 threads, on a machine loaded past its 15 cores. signoff-15's stage ran from
11:12 to 13:13 on 8 threads. The times below are therefore not like for like. Figures of signoff-15 come from its logs and
reports, and the taps of signoff-15 and signoff-14 were read by tk-1's own sessions on
their ``tap_balanced.odb`` and ``global_route.odb``, estimated as the stage
estimates them (global routes, SDC read after the route).

Stage log of tk-1:

.. code-block:: text

   tap_routes: wns -425.7 ps, tns -55978.7 ps, 2091 s into the stage
   taps: 64 taps of core_clk, mean arrivals 380.0 to 470.6 ps (spread 90.6 ps, sd 22.7 ps)
   clock: 64 taps of core_clk, mean arrivals 380.0 to 470.6 ps, target 452.6 ps; 48 taps behind 87 buffers
   clock: 64 taps of core_clk, mean arrivals 378.1 to 470.6 ps, target 456.2 ps; 44 taps behind 60 buffers
   tap_balance: wns -371.9 ps, tns -55487.3 ps, 2486 s into the stage
   taps: 64 taps of core_clk, mean arrivals 438.6 to 470.6 ps (spread 32.0 ps, sd 6.4 ps)
   global_route: wns -21.8 ps, tns -479.1 ps, 6614 s into the stage
   taps: 64 taps of core_clk, mean arrivals 438.6 to 470.6 ps (spread 32.0 ps, sd 6.4 ps)
   global_route: no overflow
   global_route: 0 slew and 0 capacitance misses
   global_route: done in 6654 s, peak 3855 MB

No EST-0104, no other error and no crash occurred in the stage.

The taps
--------

A tap's figure is the mean late arrival at SS of the registers below it and its
split siblings. Between the balance and the end of the stage each tap of tk-1 moved
by -2.8 to +0.2 ps (sd 0.3 ps), so the repairs' incremental routes kept the
balance. In signoff-15 the same figure moved by -8.5 to +43.3 ps (sd 14.6 ps) from its
balance session's routes to its stage's.

.. list-table::
   :header-rows: 1

   * - Routes
     - Earliest tap (ps)
     - Latest tap (ps)
     - Spread (ps)
     - sd (ps)
   * - tk-1, first global route
     - 380.0
     - 470.6
     - 90.6
     - 22.7
   * - tk-1, after the balance
     - 438.6
     - 470.6
     - 32.0
     - 6.4
   * - tk-1, end of the stage
     - 438.6
     - 470.6
     - 32.0
     - 6.4
   * - signoff-15, balance session (``tap_balanced.odb``)
     - 411.2
     - 448.1
     - 36.9
     - 6.8
   * - signoff-15, end of the stage
     - 412.8
     - 482.3
     - 69.6
     - 16.2
   * - signoff-14, end of the stage
     - 396.4
     - 470.9
     - 74.5
     - 16.5

gx-1 read 470.5 ps for signoff-14's latest tap on the same database.

The ten taps of tk-1 farthest from the taps' average at the end of the stage
(453.6 ps) follow, with their means on each set of routes. The registers are
counted on tk-1's tree, which signoff-15 shares.

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - tk-1 first route
     - tk-1 balance
     - tk-1 end
     - signoff-15 balance
     - signoff-15 end
     - signoff-14 end
   * - ``h_0_2_3``
     - 342
     - 470.6
     - 470.6
     - 470.6
     - 433.8
     - 452.1
     - 437.3
   * - ``h_1_1_2``
     - 100
     - 396.9
     - 468.8
     - 468.8
     - 435.9
     - 475.2
     - 423.1
   * - ``h_1_2_3``
     - 157
     - 441.2
     - 438.6
     - 438.6
     - 419.8
     - 463.1
     - 467.7
   * - ``h_0_2_2``
     - 343
     - 466.8
     - 466.8
     - 466.8
     - 433.9
     - 464.1
     - 457.2
   * - ``h_1_2_0``
     - 173
     - 394.8
     - 441.3
     - 441.3
     - 423.1
     - 443.9
     - 417.3
   * - ``h_1_3_0``
     - 154
     - 392.9
     - 446.1
     - 443.3
     - 426.3
     - 451.7
     - 400.1
   * - ``h_0_3_1``
     - 34
     - 415.1
     - 444.3
     - 444.3
     - 423.2
     - 426.6
     - 438.4
   * - ``h_1_0_0``
     - 114
     - 383.2
     - 444.9
     - 444.9
     - 427.6
     - 466.3
     - 440.3
   * - ``h_3_1_3``
     - 466
     - 462.0
     - 462.0
     - 462.0
     - 434.0
     - 426.3
     - 459.7
   * - ``h_1_0_1``
     - 125
     - 384.5
     - 445.6
     - 445.6
     - 426.9
     - 465.6
     - 441.2

tk-1's first global route differed from signoff-15's (taps 380.0 to 470.6 ps against
379.3 to 448.1 ps, on the same tree). The cause was not isolated. The two sessions
differ in thread count and in reading the SDC after the route, while the trunk and
leaf nets' guides use the same layers in both databases. The balance cannot make a
late tap early, so tk-1's latest tap ``h_0_2_3`` stayed 14.4 ps past the second
pass's target, and the balance raised the average tap from 427.1 to 453.6 ps.

Stage against signoff-15 and signoff-14
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15 (fb6def6, two sessions, 8 threads)
     - tk-1 (b6cd9fb, one session, 4 threads)
     - signoff-14 (07a4df8, two sessions)
   * - pin access and full global routes
     - 2 (pin access 7 min 32 s and 6 min 34 s)
     - 1 (pin access 13 min 56 s)
     - 2
   * - stage time (s)
     - 7,262 (balance session 1,823, then 1,575 to the second route and 3,797 of repairs)
     - 6,654 (2,091 to the route, 395 of balance, 4,128 of repairs)
     - 7,275 (1,741 and 5,534)
   * - peak memory (MB)
     - 3,764
     - 3,855
     - 3,779
   * - balance buffers, first and second pass (``core_clk``)
     - 70 and 39
     - 87 and 60
     - 59 and 25 (named taps alone)
   * - slew repair
     - 1,577 slew and 34 capacitance misses, 3,238 buffers
     - 1,622 and 32, 3,286 buffers
     - 1,618 and 35, 3,301 buffers
   * - setup repair (20 ps margin, worst 5%)
     - 483 endpoints, ended at +20.1 ps
     - 552 endpoints, ended at -20.7 ps on 29
     - 513 endpoints, ended at -5.9 ps on 22
   * - hold repair, functional endpoints and buffers, then scan links
     - 536 and 270, then 16 and 16
     - 243 and 73, then 25 and 25
     - 547 and 91, then 38 and 40
   * - last slew repair
     - 68 misses, 96 buffers
     - 127 misses, 181 buffers
     - 72 and 16 misses, 92 and 18 buffers
   * - setup at the end, stage's report (SS)
     - +15.1 ps, TNS 0
     - -21.8 ps, TNS -479.1 ps
     - -7.5 ps, TNS -46.2 ps
   * - setup at the end, SDC read on the global routes (tk-1 sessions)
     - +12.55 ps (port path ``plane1_ready``)
     - -21.78 ps
     - -19.95 ps (port path ``plane5_ready``)
   * - worst hold at the end (FF)
     - -12.9 ps
     - -18.1 ps
     - -24.9 ps
   * - EST-0104 or crash
     - none
     - none
     - two stops on EST-0104 before the two-session procedure

The stage's time went down by 608 s against signoff-15, on half the threads and a busier
machine. The pin access and global route that the second session repeated
(1,575 s in signoff-15) are gone, and the repairs took 331 s more beside signoff-15's detailed
routing. tk-1 needed 98 hold buffers against signoff-15's 286, and its setup ended
36.9 ps worse than signoff-15's.

Worst setup path
----------------

Each worst register path was timed at SS, as derated and with every derate at 1.0,
in the same session. The skew is the launch's late arrival less the capture's
early arrival and the reconvergence credit. The common point is the root's H-tree
buffer (``clkbuf_trunk_core_clk_h/Y``) in all three.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - tk-1
     - signoff-15
     - signoff-14, global routes
   * - path (``u_pipe.u_select``)
     - ``ls_plane[0]`` to ``lx_alone_choice[19]``
     - ``w_taken[1]`` to ``lx_alone_choice[19]``
     - ``w_taken[2]`` to ``lx_joint_choice[17]``
   * - launch tap
     - ``h_0_2_3_split0_split0_split0`` (no delay buffer)
     - ``h_0_0_2_split0_split0`` (2 delay buffers)
     - ``h_0_2_2_split1``
   * - capture tap
     - ``h_2_0_0_split0_split0`` (2 delay buffers)
     - ``h_2_0_0_split0_split0`` (none)
     - ``h_2_0_0_split0_split0``
   * - slack
     - -21.8
     - +15.1
     - -7.5
   * - launch late, capture early
     - 476.5, 396.0
     - 436.4, 384.7
     - 450.8, 379.8
   * - reconvergence credit
     - 12.3
     - 12.3
     - 12.3
   * - skew as timed
     - 68.2
     - 39.4
     - 58.7
   * - nominal skew (less its credit of 3.0 to 3.1)
     - 33.9
     - 7.7
     - 26.5
   * - derate below the common point, launch and capture
     - 34.4 (18.0 and 16.3)
     - 31.7 (16.1 and 15.7)
     - 32.2 (16.8 and 15.4)

The 5% derates below the common point are 31.7 to 34.4 ps of every one of these
paths, because each side carries 310 to 360 ps of tree below the root's buffer.
Half of tk-1's 68.2 ps is therefore derate, and the 26.5 ps that the balance added
to the average tap carries about 2.6 ps of it. The other half is nominal skew. The
launch register sits under the latest tap, which no balance moves, and without
derate it arrives 36.9 ps after the capture register, although the two taps' means
are 15.0 ps apart (470.6 and 455.6 ps). Setup repair works on the worst 5% of the
violating endpoints (27 of 552) and stopped at -20.7 ps on this loop.

Not done
--------

* No detailed route was run, so whether the routed extraction keeps the balance is
  not checked. gx-1 found the extraction within 3.8 ps (sd) of the stage's routes
  per tap on signoff-14.
* The setup loss against signoff-15 was not repaired. A larger ``TNS_END_PERCENT``, a later
  balance target or a reroute of ``h_0_2_3``'s input net were not tried.
* The cause of the different first global route was not isolated.
* Hold at the end of the stage misses at FF on SRAM inputs (-18.1 ps on a tracker
  ring's write data), as it does in signoff-15 (-12.9 ps) and signoff-14 (-24.9 ps). It
  was not examined.
* The stage was run by hand, not by make. Sign-off was not run.
