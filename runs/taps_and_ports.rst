Tree taps, port registers and the Vt ECO after signoff-13 (tb-0, tb-1, lat-1, vt-6)
===================================================================================

signoff-13 ended open on setup (-34.7 ps at SS), port skew (79 port registers more
than 55.5 ps from the mean arrival at SS) and slew. This record reads its sign-off
reports and databases for the cause of the first two, and gives the studies behind
the changes of release 1.1's build (design review, cases F6, F7 and G10). The study
scripts are not committed.

Where the tree's time goes
--------------------------

Sign-off's clock report of signoff-13 (``timing/func/SS``, from the final SPEF) gives
each ``core_clk`` register clock pin's arrival at SS: 12,958 pins, mean 392.7 ps, 734
pins more than 55.5 ps after the mean and 255 more than 55.5 ps before it. A study
script walked each register's clock net up through the tree's buffers and gate copies
of the final netlist to its H-tree tap; it traced 4,685 of the 12,958 pins, since it
took the named taps alone and missed their split siblings, which hold the other
8,273 (they are not in the figures below). By the first level of the H-tree:

.. list-table::
   :header-rows: 1

   * - Level-1 node of the H-tree (place, um)
     - Registers traced
     - Mean arrival at SS (ps)
     - Min / max (ps)
   * - ``clkbuf_trunk_core_clk_h_0`` (68.1, 38.9), lower left
     - 912
     - 419.7
     - 385.6 / 443.6
   * - ``clkbuf_trunk_core_clk_h_1`` (68.1, 111.5), upper left
     - 1,152
     - 440.6
     - 397.2 / 488.5
   * - ``clkbuf_trunk_core_clk_h_2`` (199.6, 39.2), lower right
     - 1,243
     - 366.0
     - 344.0 / 404.4
   * - ``clkbuf_trunk_core_clk_h_3`` (194.9, 111.8), upper right
     - 1,378
     - 350.7
     - 327.0 / 392.4

The 64 taps' mean arrivals run from 328.7 to 474.1 ps, while the registers of one tap
lie within 12.8 ps of each other at the median (51.1 ps at most). The left half of the
tree is 70 to 90 ps later than the right half, although its nodes lie nearer the
H-tree's centre (124.0, 75.3): 56 um to the left nodes against 76 um to the right.
The routes show why. In the final DEF, the net from ``clkbuf_trunk_core_clk_h_0_wire1``
(92.7, 75.3) to ``h_0_wire2`` (61.5, 72.9), a hop of 31 um, is 108.6 um long (76.8 um
of it on M5); the net of ``h_1`` is 200.5 um long, up to M7. The tree stage times
these wires at M5's RC along their Manhattan length, so it sees the branches alike.

The worst setup path at sign-off, ``u_pipe.u_select.u_joint`` to ``ring_free[53]``
(-34.7 ps), is launched below ``h_0`` at 465.4 ps and captured below ``h_2`` at
327.7 ps: the tree costs it 137.7 ps.

Port registers
--------------

Of the 79 port registers over the limit at SS, 26 are the dispatch's ``port_data``
(plane outputs), 14 ``u_thru_west.q``, and the rest the dispatch's ``pending``,
``head``, ``tail`` and ``fill`` and the intake's registers, all below the late left
half. The worst, ``u_plane[3].u_dispatch.pending[0]`` at 81.3 ps after the mean,
hangs behind port delay buffers: the tree stage judged a register behind an input on
its early arrival, a tenth below the late one, and so gave input registers two or
three buffers (748 registers behind 192 buffers in signoff-13). It did so because the
``plane*_ready`` inputs reach the dispatch's counters through 12 cells: at sign-off
``plane4_ready`` to ``u_plane[4].u_dispatch.pending[2]`` misses setup by 20.1 ps
(380 ps from the port to the D pin), with three more such endpoints under zero, and
global route's hold repair stopped at -33.3 ps on ``plane3_ready`` into
``pending[1]``, the same registers clocked late.

Study lat-1: the dispatch takes port_ready last
-----------------------------------------------

``rtl/psb_dispatch.v`` now computes the state after the port register (valid, head,
tail, fill, stale, pending, free) for both values of ``take`` and selects with
``take`` last; the two results are kept wires, so synthesis cannot fold
``port_ready`` back into the counters' adders. The module's outputs are unchanged
cycle for cycle:

* Yosys (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``) proves the
  new module equal to the previous one (449 equivalence cells proven), and fails on
  a copy with the decrement left out (4 unproven);
* ``signoff run --only lock,design,bench,coverage,mutants`` on the change (4
  threads) passes: bench 16 of 16, coverage, and mutants (27 caught, 2 equivalent,
  1 hung of 30; in control logic 18 caught, 1 equivalent, 1 hung of 20). A new
  survivor, number 102, holds bit 2 of ``advance`` at 0 in ``after_take``; with a
  skid depth of 4 the index runs from 0 to 2, so that bit is never 1, and the check's
  prover did not settle it.

The tree stage of the new netlist (``make cts`` from an empty folder, 8 threads, also
with the port delay change below) hangs no register behind a port delay buffer (748
behind 192 in signoff-13) and ends at -13.4 ps of setup on its estimates (-28.2 ps in
signoff-13).

Port delay buffers
------------------

The tree stage now judges port registers on their late arrival, as the port skew
limit does, and gives a register only as many buffers as keep it short of the mean
(rounded down). With the dispatch change, no register was early by more than the
20 ps tolerance in lat-1 or in the release build.

Studies tb-0 and tb-1: taps balanced on the global routes
---------------------------------------------------------

The global route stage now balances the H-tree's taps right after its first global
route (``balance_trunk_taps`` in ``flow/clock_balance.tcl``): a tap whose registers'
mean arrival on the global-route estimate is more than half a step (``PORT_DELAY_STEP``,
20 ps) before the 90th percentile of the taps' means is fed through a chain of trunk
buffers at its own place, up to 6, in two passes, each routed and timed again.

* tb-0 ran the procedure on signoff-13's tree database with placement estimates
  (2 threads): the taps' means went from 313.8 to 383.1 ps to 336.9 to 383.3 ps
  after the first pass (39 taps behind 43 buffers), and 19 more buffers in the
  second. It checks the procedure, not the routes.
* tb-1 ran the global route stage of f939a68 up to the tap balance on signoff-13's tree database (4 threads).
  On the global routes the taps' means ran from 363.3 to 515.8 ps; the first pass
  put 53 taps behind 176 buffers, and the incremental route then stopped with a
  segmentation fault in the router's callback during detailed placement. The
  buffers and nets had been made before the router entered incremental mode. The
  stage now enters it first (commit 472f340).

* The release build's global route then stopped twice on EST-0104 (``inconsistent
  parasitics state``) at its first repair after the balance, once with the SDC read
  again after the balance and once with the parasitics estimated again after that.
  The estimate keeps its own list of nets changed by instance and net creation and
  pin connection (its callbacks ``inDbInstCreate``, ``inDbNetCreate`` and
  ``inDbITermPostConnect``), which a repair command on global-route parasitics
  refuses to take outside its own incremental mode. The balance now runs in a
  session of its own that writes ``tap_balanced.odb``, and the stage's global route
  and repairs run in a second session on it (commit 07a4df8), at the cost of a
  second pin access and global route (about 27 minutes in signoff-14).
* tb-0, run again on the procedure of a later commit, judges and delays each tap
  with the siblings that the tree stage split off it (same input net). The
  procedure of 07a4df8 took the named tap alone; signoff-13's netlist has 8,273 of
  its 12,958 ``core_clk`` registers below such siblings, which the study script
  first missed as well. With placement estimates the first pass takes the taps'
  means from 313.8 to 362.3 ps to 326.2 to 359.1 ps (38 taps behind 43 buffers).

The release build's global route (runs/signoff_14.rst) is the first run of the
procedure through the whole stage, with the named taps alone.

Study vt-6: the Vt ECO on signoff-13's routed database
-------------------------------------------------------

``flow/eco_vt.tcl`` of fcc785b ran on signoff-13's ``routed.odb`` and
``eco_vt.spef`` with the R LEF read into the database after loading (3 threads),
once as the stage is (A) and once with a setup call kept whatever it does to hold
(B):

.. code-block:: text

   A: eco_vt: setup call 1 gave setup -25.8 ps and hold -27.8 ps, so 48 cells are swapped back
   A: eco_vt: 7 endpoints stay under the 3 ps hold margin
   A: eco_vt: hold swaps, hold -7.1 to -7.1 ps, setup -37.7 to -37.7 ps, 84 cells
   B: eco_vt: setup call 1, setup -37.7 to -25.8 ps (-24.1 ps on its estimates), hold -7.1 to -27.8 ps, 48 cells
   B: eco_vt: hold swaps, hold -27.8 to -20.1 ps, setup -25.8 to -25.8 ps, 100 cells
   B: eco_vt: _070612_ changed layout from INVx6_ASAP7_75t_SL to INVx8_ASAP7_75t_SL

R cells did not lift signoff-13's worst hold endpoint (-7.1 ps), whose data path has
no cell that the hold step may slow. B shows that the setup call's Vt swap move also
resized a cell, which the stage's own layout check refused; in A the call was undone
and the fault stayed hidden. The stage now puts back every size change of a setup
call before judging it (commit ddec13b).
