signoff-17: fanout limit at the tree stage, stopped at global route
===================================================================

``make signoff`` of fbfeee5 on a clean checkout into an empty build folder. The
commit has the RTL with the debit waiver and the record command held over an AHB
reset, and sets the fanout limit of global placement (``MAX_FANOUT``, 24) ahead of
the tree stage's and global route's repairs, meant for the slew miss of signoff-16
(``test_mode`` on 67 clock gate SE pins of one net). The global route stage stopped
the flow on its own electrical check, so no routed database, sign-off or own check
exists for this run.

.. code-block:: text

   cts_built: wns -319.5 ps, tns -171758.2 ps, 299 s into the stage
   cts: wns -5.9 ps, tns -28.7 ps, 488 s into the stage
   clock: 64 taps of core_clk, mean arrivals 407.5 to 506.3 ps, target 462.3 ps; 54 taps behind 85 buffers
   routed_estimate: wns -365.6 ps, tns -161157.6 ps, 1196 s into the stage
   global_route: wns -90.5 ps, tns -4320.3 ps, 4516 s into the stage
   global_route: 9 slew and 0 capacitance misses
   Error: global_route.tcl, 81 global_route: 9 slew and 0 capacitance misses remain

Run signoff-18 (994ba87) builds the same RTL without the two limits, so the stitched
databases of the two runs are identical and their tree stages differ only by the
limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-17 (limit)
     - signoff-18 (no limit)
   * - tree stage's repair after the tree
     - 19 fanout, 30 slew and 5 capacitance misses; 104 buffers in 39 nets
     - 30 slew and 5 capacitance misses; 72 buffers in 32 nets
   * - setup once the tree is built (``cts_built``)
     - -319.5 ps, TNS -171,758 ps
     - -162.1 ps, TNS -20,776 ps
   * - setup at the end of the tree stage
     - -5.9 ps
     - -13.0 ps
   * - tap mean arrivals on the tap balance's routes, before and after it
     - 349.6 to 506.3 ps; 407.5 to 506.3 ps
     - 359.4 to 488.7 ps; 416.3 to 478.7 ps

The limit's buffers go in ahead of the leaf balancing and the legalization of the
tree buffers, and the latest tap came out 27.6 ps later than in signoff-18 after
the balance, which can only delay early taps. The global route stage's setup
repair then ended at -45.5 ps on ``u_pipe.u_select.lx_alone_choice[28]``, and its
hold and slew repairs took it to -90.5 ps. Which
tree cells the limit's buffers displaced was not traced. The limits are taken out
again in 994ba87, and the slew miss of signoff-16 has no fix at its cause on main.

Stage times: synthesis 201 s, floorplan 24 s, global placement 78 s, placement
75 s, stitch 59 s, tree 508 s, global route 4,516 s to its stop.
