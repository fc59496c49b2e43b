Global-route overflow at the west station (signoff-1)
=====================================================

The first ``make signoff`` run (commit 056ed21, RTL with the G1 fix) placed the new
netlist at -29.5 ps, stitched it at -75.1 ps and left the clock tree at -23.1 ps
setup with hold met. The two-pass hold repair inserted 5,466 buffers for the
functional paths and 4,659 for the scan links, against 16,055 in one pass (cts-1).

Global routing then ran for over half an hour in its overflow iterations. The same
database, routed with one extra iteration only, gave:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              526308        290804           55.25%             5 /  0 / 692
   M4              819268        428069           52.25%             6 /  0 / 1913
   M5              901605        221605           24.58%             0 /  3 /  5
   M6              841195        489599           58.20%             5 /  0 / 1966
   M7              805462         22699            2.82%             0 /  2 /  2
   Total          4701696       1828873           38.90%            16 /  7 / 4580

Of the 4,580 overflows, 3,883 lay within 20 um of the west edge, between 70 and
100 um up, over the first macro column, where M6 is the only horizontal layer. The
markers named ``thru_in`` and ``thru_mid`` nets and repair buffers:

::

   srcs: net:thru_in[310] net:thru_in[309] net:net432 net:net439 net:thru_mid\[309\] ...
   comment: capacity:6 usage:12 overflow:6
   bbox = (9.1200, 80.3700) - (9.6900, 80.9400)

The input budget of ``thru_in`` allows a change at the mean clock arrival, and the
west station's flops are clocked about 90 ps after it at the fast corner, so hold
repair put 1,648 buffers on the station's input paths. The slab is an exclusive
region, so those buffers were legalized outside it, up to 24 um east, and every
``thru_in`` path left the slab and came back over the macro column's edge. The run
was stopped.

Repair buffers on the ``thru_in`` and ``thru_out`` paths now join their station group
(3,763 on this database), the slabs are widened from 4.5 to 6.318 um to hold them,
hold repair may use the HB*xp67 delay cells, which give more delay per area than
BUFx2, and the layer adjustments are eased to 0.45 on M2, 0.35 on M3 and 0.2 above.
The run was restarted from the floorplan as signoff-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
   * - Cells after synthesis, SLVT share
     - 71,462, 15.2%
   * - Placed, stitched, tree setup WNS (ps)
     - -29.5, -75.1, -23.1
   * - Hold buffers (functional, scan)
     - 5,466, 4,659
   * - Global-route overflow (one extra iteration)
     - 4,580

signoff-2 and signoff-3
-----------------------

signoff-2 ran with those changes. With the HB*xp67 cells free, hold repair fixed
each ``thru_in`` path with three HB4xp67 cells, about 150 ps each at the slow corner
against about 55 ps at the fast one, and the path then missed setup:

::

   hold12578/Y (HB4xp67_ASAP7_75t_L)   157.50 1066.59
   hold10752/Y (HB4xp67_ASAP7_75t_L)   181.17 1261.19
   hold10753/Y (HB4xp67_ASAP7_75t_L)   117.57 1445.75
                                        -79.37   slack (VIOLATED)

The station walk also stopped at the first delay cell, so none of them joined the
slab. The delay cells are barred again (BUFx2 scales alike at both corners), the
walk passes them, and signoff-3 restarted at the clock tree. Its tree stage joined
4,800 port-path buffers to the stations, and global routing of that database with
one extra iteration overflowed 1,219 times (against 4,580), none of them near the
west edge; the rest lie over the macro rows, on M6 (774) and M4 (375).
