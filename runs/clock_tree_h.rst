Clock tree from an H-tree with gates at their leaves (h_tree)
=============================================================

At sign-off of signoff-10 the mean register clock arrival of ``core_clk`` was
374 ps at SS, 40 port registers were more than 55.5 ps from it, and 9 clock pins
reached 98.2 ps of slew at TT. These runs read where the tree's delay goes and
replace the stock builder by a tree of the flow's own.

Cause
-----

The tree of signoff-12 was read on its ``cts.odb`` (placement estimates) and on
``final/torugart_psb.odb`` with ``final/torugart_psb.spef`` (study script, not
committed). The clock port sits at the middle of the south edge (135.2, 0.1 um) of
the 271 x 151 um die. The west and east station slabs are 130 um to each side of it
and the 24 macros sit in two rows at y = 52 and 91 um, 52 to 215 um from the port.

.. list-table::
   :header-rows: 1

   * - Part of the tree (signoff-12)
     - Finding
   * - Levels from the port to a register
     - 11 to 18 cells: 5,427 clock pins behind one clock gate and 7,600 without
   * - Gate tree
     - 97 ICGx1 gates hang 7 to 13 buffers below the root. Their registers (26 to
       224 each) spread up to 223 um, so each gate drives a tree of its own
   * - Register tree
     - waits behind ``delaybuf_28`` to ``_31`` and ``clkbuf_regs_0``, 103 ps at SS,
       which the builder adds to match the gate branches
   * - Insertion at SS (final, late)
     - 14 BUFx12f stages of 17 to 36 ps and 0.3 to 9.5 ps of wire each, 381.6 ps
       at ``ld_conn[0]``
   * - By unit at SS (final, late, min/mean/max ps)
     - u_plane 336/406/493, u_pipe 325/385/465, u_intake 353/418/500,
       u_thru_west 397/428/471, u_thru_east 396/418/451, others 360/395/464
   * - ``ld_conn[0]`` to ``lg_record[15]``
     - the leaves (x = 187 and 92 um) part at ``clkbuf_0_core_clk_regs`` (156 ps).
       Late, both arrive within 2.2 ps (381.6 and 383.8 ps). The gap is the
       0.95/1.05 derate over a path of 380 ps, of which CRPR gives back only the
       shared 156 ps
   * - Port registers beyond 55.5 ps at SS (final)
     - 40 (u_thru_west 28, u_plane 12)

The insertion is set by the clock gates. A gate whose registers are spread over the
die needs a deep tree behind it, and the builder then delays every other register
to the same depth.

Change
------

``flow/clock_trunk.tcl`` builds each clock's tree without the stock builder:

* A BUFx24 root at the port drives a trunk to the middle of the sinks' box and an
  H-tree of three levels of four branches (64 taps for ``core_clk``, 4 for
  ``ahb_clk``). Repeaters keep every trunk wire at most 40 um. A tap with more than
  12 loads gets a second BUFx24.
* Each tap drives leaves of at most 16 sinks within 25 um (30 um for gated ones). A
  free-running leaf has a BUFx12f, and a gated leaf has a copy of its gate (ICGx5)
  with the same enable and test enable, at the leaf's centre. The gates become 716
  more copies.
* ``repair_clock_nets`` is dropped, since it took the trunk's repeaters out and
  buffered the branches unevenly, and ``repair_design`` runs once after the tree for
  the enable nets that now reach several copies.

The port-register moves, leaf splits and port delays of ``clock_balance.tcl`` are
unchanged.

Results
-------

Both columns are the tree stage on the stitched database of signoff-12. Arrivals
are late (derated) on placement estimates, from the same study script on
``cts.odb``.

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - signoff-12
     - h_tree
   * - Mean register arrival SS / TT / FF (ps)
     - 393.1 / 295.5 / 240.1
     - 343.0 / 260.4 / 214.3
   * - Register arrival spread at SS (ps)
     - 316.2 to 492.0
     - 310.9 to 393.8
   * - Port registers at SS (ps, 2,008)
     - 373.8 to 441.7
     - 321.7 to 393.8
   * - Port registers beyond 55.5 ps, SS / TT / FF
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Worst clock pin slew SS / TT (ps)
     - 68.3 / 47.5
     - 66.4 / 46.5
   * - Setup skew, core_clk / ahb_clk (ps)
     - 273.0 / 219.2
     - 143.7 / 91.6
   * - Setup WNS / TNS at SS (ps)
     - -22.4 / -318.9
     - -22.6 / -179.6
   * - Hold WNS (ps)
     - 3.59
     - 3.84
   * - Hold buffers, functional pass / scan pass
     - 21 / 5,128
     - 5,286 / 844
   * - of these on the through-bus port paths
     - 4,801
     - 4,458
   * - Utilization
     - 61%
     - 60%
   * - Stage time
     - 900 s
     - 972 s at 4 threads

On the global routes, before their repair (``routed_estimate`` of the global-route
stage), setup was -191.6 ps with a TNS of -16,176 ps in h_tree, against -205.1 ps
and -17,823 ps in signoff-12. The worst path in both is
``u_pipe.u_select.w_dispatched`` to ``u_health.drain_start[1]``, a data path.

The worst setup path after the tree stage is now ``plane0_ready`` into ``u_plane[0].u_dispatch.pending[1]``
(-22.6 ps). The selection's ``ls_plane[0]`` to ``lx_joint_choice[16]`` went from
-22.4 to -12.4 ps.

Open
----

The global-route stage of h_tree had not finished when this record was written, so
only its figures before repair are given. Nothing was routed in detail or
extracted, and the sign-off measures (port registers per corner with propagated clocks, slew at TT)
were not run. The port registers that are delayed for their early arrival now set
the largest distance from the mean (u_thru_west up to 50.8 ps at SS). In
h_tree, 1,672 hold buffers are off the through-bus, against 348 in signoff-12. The
ICG copies were not checked by the gate-level simulation or formal runs.
