signoff-17 and signoff-18: the waiver's RTL stops at global route
=================================================================

Both runs are ``make signoff`` on a clean checkout into an empty build folder, with
the RTL of the debit waiver and of the record command held over an AHB reset.
signoff-17 (fbfeee5) also set the fanout limit of global placement (``MAX_FANOUT``,
24) ahead of the tree stage's and global route's repairs, meant for the slew miss
of signoff-16 (``test_mode`` on 67 clock gate SE pins of one net). signoff-18
(994ba87) has release 1.2's flow. The global route stage stopped both on its own
check for slew misses left on its estimate, so neither has a routed database, a
sign-off or own checks.

.. code-block:: text

   signoff-17
   routed_estimate: wns -365.6 ps, tns -161157.6 ps, 1196 s into the stage
   global_route: wns -90.5 ps, tns -4320.3 ps, 4516 s into the stage
   global_route: 9 slew and 0 capacitance misses
   signoff-18
   routed_estimate: wns -378.8 ps, tns -109643.1 ps, 659 s into the stage
   global_route: wns -110.4 ps, tns -6708.7 ps, 3639 s into the stage
   global_route: 28 slew and 0 capacitance misses
   Error: global_route.tcl, 81 global_route: 28 slew and 0 capacitance misses remain

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2's RTL (study gp-1: 1b9451a built to placement; global route: signoff-16)
     - signoff-17 (limit)
     - signoff-18 (no limit)
   * - cells after synthesis, SLVT share
     - 78,027, 14.2%
     - 78,476, 15.6%
     - 78,476, 15.6%
   * - setup after global placement, on placement estimates
     - -489.3 ps (``u_select.u_record[23]``)
     - -574.6 ps
     - -574.6 ps (``u_select.tail[61]``)
   * - setup once the tree is built (``cts_built``)
     - not on record
     - -319.5 ps
     - -162.1 ps
   * - tap mean arrivals after the tap balance
     - 438.6 to 470.6 ps (study tk-1, signoff-15's tree)
     - 407.5 to 506.3 ps
     - 416.3 to 478.7 ps
   * - global route: after setup repair; at the end
     - +15.1 ps at the end
     - -45.5 ps; -90.5 ps, 9 slew misses
     - -44.4 ps; -110.4 ps, 28 slew misses
   * - time from make's start to the stop
     - 
     - 6,287 s
     - 5,625 s

The stitched databases of signoff-17 and signoff-18 are identical, so their tree
stages differ only by the fanout limit. The limit buffered 39 nets for 19 fanout
misses ahead of the leaf balancing, and its latest tap came out 27.6 ps later, but
its global route stage ended 20 ps better and with fewer slew misses than the run
without it. The limit is therefore not what stopped signoff-17. It stays out of
main, whose flow is release 1.2's, since neither run shows it to help the slew miss
that it was meant for.

What stops both is the new netlist. With release 1.2's flow, release 1.2's RTL
reached +15.1 ps at the end of the global route stage in signoff-15 and signoff-16,
and the RTL of the two fixes reaches -110.4 ps. The two fixes add about 30 registers
in the intake and the crossing and change no path of the selection, yet synthesis
gives 449 more cells and 1,165 more SLVT cells, and the netlist is 85 ps worse
after global placement. Its worst endpoints there are the selection's ring counts
and record registers (``u_select.tail[61]``, ``ring_free[61]``, ``u_record[24]``),
as in release 1.2's netlist, and none lies in the changed logic. At the routed
estimate the worst path runs from ``u_select.d_desc[46]``, to which synthesis
merges every bank's read half select, through two fanout trees to
``g_bank[7].u_bank.gather[0]`` (-378.8 ps). Setup at global route had 15 ps to
spare on one placement outcome, and a small netlist change takes it away. Why the
synthesized netlist changed as much as it did was not traced.

Study gp-1 built 1b9451a from synthesis to placement in a folder of its own, with the
same flow, to compare the two netlists at global placement.

Stage times of signoff-18: synthesis 220 s, floorplan 27 s, global placement 94 s,
placement 85 s, stitch 53 s, tree 451 s, global route 4,695 s to its stop.
