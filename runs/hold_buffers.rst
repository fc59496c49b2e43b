The kit's hold buffers in hold repair (hb-1)
============================================

signoff-12's global-route database holds 15,457 instances named ``hold*``, all
BUFx2, against 105,005 instances in all: about 15% of the block's cells are hold
buffers, at 62.5% utilization in a frozen outline. The tree stage put them in. Its
functional pass grew the area by 3.3% (the log's count of 21 buffers is the
resizer's own and does not match), mostly on the write data and address inputs of
the 24 memories and on the through-bus port paths, which need several buffers
each. The scan pass added 5,128 (1.6%).

The flow barred every cell named ``*xp*`` as too weak for slew, and with it the
kit's hold buffers HB1xp67 to HB4xp67. At FF with 5 ps of input slew, a
BUFx2_ASAP7_75t_L gives 11.0 ps into 1.44 fF, and an HB4xp67 28.6 ps into
0.36 fF (40.3 ps into 2.88 fF), for 1.4 times the BUFx2's area (0.102 against
0.073 um2).

Study hb-1 ran the tree stage of 2fed2f3 on signoff-12's stitched database, 3
threads, with one change: ``repair_hold`` lifts the bar from ``HB*xp67`` for its two
calls and puts it back after them.

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - signoff-12
     - hb-1
   * - Hold buffers (``hold*``)
     - 15,457 BUFx2
     - 6,123 HB4xp67
   * - Port-path buffers joined to the stations
     - 4,801
     - 1,592
   * - Scan pass
     - 5,128 buffers, +1.6% area
     - 2,627 buffers, +1.2% area
   * - Functional pass
     - +3.3% area, hold -1.5 ps at its end (RSZ-0064)
     - +1.6% area, hold +10.9 ps at its end
   * - Instances
     - 105,005
     - 95,671
   * - Design area, utilization
     - 23,923 um2, 61%
     - 23,421 um2, 60%
   * - Setup WNS, TNS at SS
     - -22.4 ps, -318.9 ps
     - -22.4 ps, -269.9 ps

The stage took 1,148 s on 3 threads beside other jobs. The repair chose HB4xp67
alone. The hold repair of the global-route stage and of the routed ECO lift the bar
in the same way. Nothing of hb-1 was routed.

Run cts-13a then ran the tree stage of 67d8d73 (hb-1's rule, the scan chains
ordered by leaf as in scan-1 with a scan margin of 15 ps, and the bank select
copies) on signoff-13's own stitched database, 8 threads, 873 s, with the stock
tree builder. It ended with 4,659 HB4xp67 hold buffers, 1,487 of them on the
through-bus port paths, 94,472 instances, 23,335 um2 (60%), and setup -15.8 ps
(TNS -36.3 ps) at SS. signoff-13 then ran the tree stage again with the tree of
h_tree; ``runs/signoff_13.rst`` gives its figures.
