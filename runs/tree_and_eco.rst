Port registers on the tree, and an ECO that routes only what it touched (cts-4, eco-1)
=====================================================================================

Run signoff-4 left 90 port registers more than 5% of the period (55.5 ps) from the
mean clock arrival at SS, and 536 register clock pins over the 60 ps clock slew limit
at TT. Run signoff-5 showed that the timing ECO lost more setup in its routing than
it gained in repair, because it routed 37,411 of 95,143 nets again.

Clock tree (cts-4)
------------------

Run cts-4 is the clock-tree stage of commit 1e83bd5 on the stitched database of
cts-3 (frozen RTL, same placement), on 6 threads beside other runs. Two steps follow
the tree builder (flow/clock_balance.tcl):

* A leaf whose slowest clock pin is over 50 ps at SS gets a second buffer on the
  same net, which takes the far half of its sinks. The slow leaves were those that
  took the bank macros' clock pins, which the flow hangs on the nearest leaf: leaves
  54 and 56 reached 143 ps with 21 sinks.
* Every register behind a data input or ahead of a data output that arrives more than
  20 ps from the mean is moved to the leaf within 40 um whose sinks arrive nearest the
  mean, up to 16 sinks a leaf. The routed slew of signoff-4 at TT was 0.77 of that at
  SS (median of the pins over 50 ps), so 50 ps at SS leaves room below the 60 ps
  limit at TT.

Clock pins are counted on the tree's placement estimates at SS (``set_wire_rc -clock``
on M5), which gave a mean arrival of 339.7 ps, near signoff-4's routed 330.3 ps.

.. list-table::
   :header-rows: 1

   * - After the tree
     - cts-3
     - cts-4
   * - Register clock pins over 70 ps at SS
     - 243
     - 0
   * - Port registers more than 20 ps from the mean
     - 783
     - 223
   * - Leaves split
     - none
     - 73
   * - Setup WNS and TNS at SS (ps)
     - -38.1 and -8,007
     - -38.2 and -8,156
   * - Hold buffers, functional (15 ps margin)
     - 10
     - 3,485
   * - Hold buffers, scan links (4 ps margin)
     - 6,062
     - 6,108
   * - Port-path buffers joined to the stations
     - 3,512
     - 3,352

The through-bus keeps almost all of its hold buffers. They do not come from the
stations' place on the tree: the budgets give the neighbours' registers a minimum
delay of 0 ps from the mean arrival, so each bit needs the station register's hold
time, the 8 ps of uncertainty and the 15 ps margin in wire and buffers, wherever its
clock arrives. Moving port registers to other leaves costs functional hold buffers
instead (10 to 3,485), on paths into the moved registers from their neighbours.

ECO rounds (eco-1)
------------------

Run eco-1 is the ECO of commit 1e83bd5 (flow/eco.sh, one round) on signoff-4's routed
database, with routing on 8 threads beside other runs. The repair keeps cells in place
where it can: setup is repaired by Vt swaps first, then by sizing without buffers or
clones, and only nets on new, resized or moved cells, or whose pins changed, lose
their wires.

.. list-table::
   :header-rows: 1

   * - Step
     - signoff-5
     - eco-1
   * - Slew repair
     - 575 buffers in 378 nets
     - 575 buffers in 378 nets
   * - Setup repair
     - 449 resized (244 by Vt), 116 buffers, 7 clones, 96 pin swaps
     - 697 Vt swaps, then 364 resized (278 up, 86 Vt)
   * - Hold repair
     - 380 buffers
     - 379 buffers
   * - Setup WNS after repair, placement estimates for changed nets (ps)
     - -16.9
     - -62.4
   * - Nets routed again
     - 37,411
     - 6,221

Setup repair without buffering reaches far less (-62.4 ps against -16.9 ps before
routing), so setup has to be closed before the ECO, in the RTL and at the tree.

The detailed route of the ECO still passes over the whole die: 43 minutes for its
first pass (20,318 violations), then 1,645 after the second. In the third pass it
stopped on DRT-1231 at ``u_plane[1].u_tracker.rq_word[26]`` (pin D), 75 minutes in.
That flop stands where it stood in signoff-4, with the same neighbours, so the router
lost its access point only when a late pass ripped up its net. It is the pin on which
signoff-5's first attempt stopped. The stage now clears that instance's nets and
routes once more if the first attempt took under 45 minutes, and otherwise goes on
with the routed database and says so.

A second attempt of eco-1, with that flop's nets cleared, passed the third pass
without DRT-1231 (20,372, 1,419 and 1,322 violations after the first three passes,
about 70 minutes). It was stopped in its fourth pass to leave the memory to the
detailed routing of signoff-6, so whether it ends clean, and the timing it gives, are
not known. Each pass held about 36 GB.

Outline
-------

The closure batch of RTL changes (cases G2 to G8 and M4 of the design review) gives
77,454 cells after synthesis against 71,462. The floorplan sized the core from 52%
starting utilization, so a CI run of commit 6d39b2f made a die of 277.07 x 153.90 um,
and the die-area goal failed (42,642 um2 against at most 40,833). The floorplan now
keeps the die of the RTL freeze, 4,939 sites by 542 rows (271.03 x 150.66 um), and
the starting utilization rises to 54.36%. The floorplan check tests the outline
against the frozen one and the utilization against a ceiling of 60%. On that CI
run's placed database it fails (outline, 277.07 x 153.90 um); on the new floorplan it
passes.
