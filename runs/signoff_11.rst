Vt swaps after the routed ECO (signoff-11, signoff-12)
======================================================

Both runs are ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on clean checkouts
after release 1.0. They add the stage ``eco_vt`` between the routed ECO and final.
Each build folder was a copy of the one before it, so make took synthesis to the ECO
from signoff-10 by their input hashes, and ran ``eco_vt``, final, GDS, the whole
sign-off and the own checks. Neither run is a release, and the README's table stays
on signoff-10. ``runs/signoff.csv`` keeps signoff-10's figures, which release 1.0's
record check compares.

The ASAP7 cells of each Vt flavour share every pin shape and obstruction, so a swap
changes no wire (runs/signoff_10.rst, studies vt-1 to vt-3). The stage refuses any
other change: ``make test-eco-vt`` gives it a resized buffer and a moved pin
(``tests/cases/eco_vt_*.tcl``), and it refused both.

signoff-11: one call of Vt swaps (commit 6f08975)
-------------------------------------------------

``eco_vt`` ran in 444 s. It made 33 Vt swaps for setup and read -28.7 ps afterwards.
The final stage read -47.7 ps, which the sign-off confirmed. The gap comes from the
resizer: while it works on the routed block, it gives the nets of each swapped cell
placement estimates in place of their extracted parasitics. Its hold step found no
slower flavour: the flow's libraries are L and SL, and the 20 hold paths under 3 ps
carry no SL cell.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-10 (release 1.0)
     - signoff-11
   * - setup at SS
     - -67.0 ps on 61 endpoints (1.117 ns)
     - -47.7 ps on 39 endpoints (0.478 ns), the same worst path,
       ``ld_conn[0]`` to ``lg_record[15]``
   * - hold at FF
     - -0.134 ps on 1 endpoint
     - the same
   * - electrical
     - 27 pins at SS, 23 at TT, 25 at FF
     - the same
   * - clocks
     - 40 port registers (62.7 ps), 9 clock pins (98.2 ps)
     - the same
   * - power, drop, utilization
     - 179.8 mW, 1.41% and 1.29%, 62.5%
     - the same

Verdict: **SIGNOFF OPEN**. 25 checks passed, and slack, clocks and electrical stay
open. The own checks passed.

signoff-12: calls judged on the extraction (commit 127182f)
-----------------------------------------------------------

After each call, the stage now reads the extraction again. This is exact here,
since no wire changed. It calls again while a call gains 1 ps, up to three calls.
On signoff-10's ECO database (study vt-4, and the stage of signoff-12, 826 s):

* call 1: -67.0 to -47.7 ps, 33 cells;
* call 2: to -38.1 ps, 15 cells;
* call 3: to -35.8 ps, 9 cells.

That is 57 cells in another Vt in all. Hold stays at -0.2 ps on the stage's timing,
and 27 slew misses remain.

At sign-off (2,250 s), signoff-12 reads setup -35.8 ps on 35 endpoints at SS
(0.347 ns in all). The worst path is still ``ld_conn[0]`` to ``lg_record[15]``, and
the final stage read the same -35.8 ps. Hold (-0.134 ps on one scan link at FF),
slew (27, 23 and 25 pins) and clocks (40 port registers, 9 clock pins) are as in
signoff-10. Power, drop, DRC, routing and LVS pass as before. Verdict:
**SIGNOFF OPEN**. 25 checks passed, and slack, clocks and electrical stay open.
``make own-checks`` passed (scan-sim, xcheck, reports, floorplan check), and ``make test-eco-vt`` on its database refused both bad inputs.

The remaining setup misses need more than a Vt swap. The worst path already runs
through SL cells and long wires, and its capture clock is 52 ps early (runs/signoff_10.rst).
