Power grid, clock leaves and scan ports after signoff-4 (cts-3)
================================================================

Run signoff-4's sign-off found faults in three parts of the flow that no later stage
can mend: the power grid (one short, DRC markers, IR drop), the clock tree's leaves
(clock slew and port-register skew) and the scan ports (no buffer, no delay in the
function mode). The fixes below are in the flow from commits dde1181 and 841d3bf.
None of them has been routed yet; the next ``make signoff`` is the first run with
all of them.

Power grid
----------

The mesh's M8 straps were 1.2 um wide, so each covered about four rails of both
nets, and every rail's M2-to-M9 via stack passes through M8. The stacks of the
other net landed inside those straps: 3,110 overlaps on the whole die, which the
routing and LVS checks of signoff-4 saw as one VDD-to-VSS short. Stacks that landed
near a strap's edge gave M8.S.1. Each mesh array of M8-to-M9 cuts lay over the
two-cut stacks of the rails below at another alignment, which gave V8.S.1-2, and a
mesh strap cut short by a macro ended inside an M9 strap with cuts hanging off it
(V8.AUX.1).

The M8 straps are now 0.4 um wide and centred on a rail of their own net, at a
pitch of 12 rows (6.48 um). The M8-to-M9 arrays are 10 by 3 cuts, which takes in the
rail stack's two cuts under each strap. Over the macros, 0.4 um M8 straps centred on
the macros' own M4 supply pins are added and made pins, since before them each bank
drew its 9.7 mA along one M9 strap from the rows above and below it.

Figures, on the floorplan and on a placed copy of the same netlist, before (the old
grid rebuilt by the old script, which gives the shapes of signoff-4) and after:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - VDD and VSS shapes overlapping, whole die
     - 3,110 on M8
     - 0
   * - Kit deck, M7 to M9 rule sections, whole die: M8.S.1, V8.S.1-2, V8.AUX.1
     - 896, 26,568, 60
     - 0, 0, 0
   * - Full kit deck on 18 windows of 10 um at the markers, macros and corners,
       judged rules
     - M8.S.1 36, V8.AUX.1 10, V8.S.1-2 1,100
     - none
   * - Same windows, rules that stock blocks also break (not judged)
     - M8.W.2 1,088, M8.S.8 186, M8.S.6 52
     - M8.W.2 1,454, M8.S.8 312, M8.S.6 112
   * - ``check_power_grid`` on VDD and VSS
     - connected
     - connected
   * - ``analyze_power_grid`` on a placed copy, fed at the M8 pins, with the
       sign-off's resistances and power
     - VDD 12.47%, VSS 4.93%
     - VDD 1.41%, VSS 1.29%

The before-figures of the drop match signoff-4's own (VDD 12.54%, VSS 4.94%). Without
the pins over the macros the drop is VDD 2.83% and VSS 4.74%, so the VSS target rests
on the chip's grid feeding those straps as it feeds the block's other M8 pins
(doc/integration.rst). The markers of rules that stock blocks also break go up, and
include 10 of M8.S.3 at the tracker edges near y = 94.4 um. The new M4-to-M8 stacks
over the macros take routing that has not been measured, and the drop was computed
on a placed database without the cells that the tree and repairs add (0.165 of
0.175 W).

Clock leaves and scan ports (cts-3)
-----------------------------------

In signoff-4 the register tree's leaves took up to 30 sinks over 50 um. Routed, 536
clock pins had up to 163 ps of slew at TT against 60 ps, 90 port registers stood up
to 70.9 ps from the mean arrival at SS against 55.6 ps, and the scan links lost the
4 ps hold margin that the tree stage gave them (hold -45.8 ps on 844 links at FF).
The leaves now take at most 16 sinks within 25 um. Slew is repaired at global route
with a 20% margin, since fanout buffers sized there without margin ended 238 ps over
the limit once routed.

Stitching joins the chains to the 32 scan ports after the ports have been buffered,
so each scan port now gets a BUFx4 of its own, and ``constraints/func.sdc`` gives
the scan ports the smallest functional budget (450 ps) against both clocks.

Run cts-3 is the flow from placement to the clock tree with these changes on the
old grid, on 8 threads:

.. list-table::
   :header-rows: 1

   * - After the tree
     - signoff-4
     - cts-3
   * - Setup WNS at SS (ps)
     - -45.3
     - -38.1
   * - Setup TNS at SS (ps)
     - -31,715
     - -8,007
   * - Hold buffers, functional (15 ps margin)
     - 4,520
     - 10
   * - Hold buffers, scan links (4 ps margin)
     - 6,367
     - 6,062
   * - Port-path buffers joined to the stations
     - 4,832
     - 3,512

The tree now balances the registers closely enough that functional hold needs
almost no buffers. The same stages on the new grid (commit 841d3bf with dde1181)
gave exactly these figures, since the grid's straps lie above the placement
layers.

Its global-route stage ran twice beside the routing of signoff-5 and was stopped
both times to leave that run the memory, the second time as setup repair began.
By then, with the 20% margin, slew repair had found 869 slew and 16 capacitance
violations and put in 1,878 buffers (signoff-4: 252 and 522), and setup repair
started from -234.3 ps on 3,325 endpoints (signoff-4: -265.4 ps on 4,087). The
routed clock slew, skew and scan-link hold of these settings are not yet known.
