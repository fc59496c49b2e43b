Scan chains ordered by clock leaf (scan-1)
==========================================

The stitch stage orders each chain by location before the clock tree exists. In
run signoff-12, 7,642 of the 13,244 register-to-register scan links joined
registers on different leaf buffers, and every hold buffer that the tree stage put
on a scan input sat on one of those links. Links on one leaf needed none.

Study scan-1 is the tree stage of commit 824fd75 on signoff-12's stitched
database, on 4 threads beside other runs. After the leaf and port-register steps,
``flow/scan_order.tcl`` orders each domain's flops again and cuts them into the same
chains with the same lengths (862 to 866 core flops, 317 AHB flops). The leaves are
walked by their centres in the stitch stage's pattern (equal-count strips, north on
the west half, back south on the east half), and the flops of a leaf follow one
another nearest first. The old link buffers are removed, and ``repair_design``
buffers the new long links (84 buffers in 32 nets). A synchronizer's two stages
stay together, and a lockup latch is placed where neighbours have different root
clocks. No chain holds two domains, so none is placed.

Links were measured by ``make scan-links`` at FF on the tree's placement estimates.
The arrival difference is the capture register's early clock arrival less the
launch register's.

.. list-table::
   :header-rows: 1

   * - At the tree stage
     - signoff-12
     - scan-1
   * - Links on one leaf buffer
     - 5,602
     - 11,620
   * - Links across leaf buffers
     - 7,642
     - 1,624
   * - Links captured over 10 ps after launch
     - 1,118
     - 273
   * - Hold buffers, functional pass and scan pass
     - 21 and 5,128
     - 18 and 1,203
   * - Hold buffers on scan inputs
     - 5,089
     - 1,172
   * - Scan link length, QN to SI (um)
     - 27,786
     - 43,115
   * - Setup WNS and TNS at SS (ps)
     - -22.4 and -318.9
     - -26.1 and -378.1
   * - Hold WNS at FF (ps)
     - 3.6
     - 4.0
   * - Cell area (um2)
     - 23,923 (61%)
     - 23,640 (61%)

The worst setup path is the same in both (``u_pipe.u_select.ls_plane[0]`` to
``lx_joint_choice[16]``). Its launch register now drives a 3.3 um scan link
instead of 2.4 um, which adds 0.55 fF and 3.2 ps at its output. Links on one leaf
average 2.9 um (1.9 um in signoff-12) and links across leaves 6.0 um (2.3 um), since
the walk goes leaf by leaf rather than band by band.

Scan shift simulation passes on a netlist written from scan-1's tree database
(no routing, no ECO) with the new chain report, and in trial try1, on signoff-12's
tree database reordered by the same procedure. ``make test-scan-order`` leaves one scan input
open and sees the reorder refuse it. On scan-1's tree database, signoff's
structure (7 of 7 items) and crossings (10 of 10) checks pass, and so does the
early run (lock, sdc, constrained, exceptions and taps), as structure does on
signoff-12's tree database.

Global route was started on scan-1's tree database and stopped during pin access
after 24 minutes, since on 4 threads it could not end in the time given. Hold at
global route, detailed routing, the ECO and sign-off were not run with the new
order, so how much of its hold gain survives routing is not yet known.

Hold margin of the scan pass
----------------------------

signoff-12's scan-input hold slack at the tree stage (placement estimates) was
compared with that on its extraction of the detailed routes before the ECO
(``eco1.spef``), link by link at FF. The global route stage adds no hold buffer, so
every link has the same cells in both. The loss is the tree slack less the routed
slack.

.. list-table::
   :header-rows: 1

   * - Links
     - Count
     - Median (ps)
     - 90% (ps)
     - 95% (ps)
     - 99% (ps)
     - Largest (ps)
     - Negative when routed
   * - On one leaf, tree slack under 15 ps
     - 27
     - 0.2
     - 0.6
     - 2.7
     - 2.9
     - 2.9
     - 0
   * - Across leaves, tree slack under 15 ps
     - 5,054
     - 0.2
     - 8.7
     - 14.0
     - 34.5
     - 71.5
     - 488
   * - Every link
     - 13,244
     - 0.0
     - 4.6
     - 10.8
     - 30.1
     - 88.7
     - 523

The 523 routed misses (worst -65.7 ps) are all on links across leaves. On the 718
links that lost over 10 ps, the capture less launch arrival grew by 11.8 ps on
average, so most of the loss is routed clock skew between leaves, not the data
wire. The present 4 ps margin is enough for links on one leaf. Links across
leaves need about 15 ps, the functional margin, to cover 95% of them. The
remaining tail is left to the ECO on extracted parasitics.
