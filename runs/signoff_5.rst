Timing ECO on the routed database (signoff-5)
=============================================

signoff-5 is the ECO stage (``make eco``) on the routed database of signoff-4,
followed by ``make gds`` and the whole sign-off. It ran on a checkout of signoff-4's
flow with the ECO stage added (commit d72795c, then 9f76a77 for the second attempt),
so every stage up to detailed routing kept its hash and only the ECO, the final
stage and the GDS ran.

Why the resizer failed on a routed block
----------------------------------------

On a block whose nets all have wires, ``repair_timing`` builds its buffer trees from
global routes, and the global router keeps routes only for nets without wires. So
signoff-4's attempts stopped with RSZ-0074, and without
``global_route -start_incremental`` the resizer crashed in the global router. The ECO
now reports the block unrouted while it repairs, so that changed nets get placement
estimates and all others keep their extracted parasitics. Extraction runs in a
session of its own, since it reorders every net's wires and ``detailed_route`` then
stops on them (DRT-0206). The stage was first tried on the ORFS ``gcd`` design for
asap7, where it removed 79 slew and every hold violation, legalized 110 new or
resized cells without moving any other, and routed 199 of 556 nets again to 0
violations.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted, flow SDC
     - setup WNS -84.9 ps, TNS -36,077 ps
   * - slew repair (10% margin)
     - 379 nets over, 575 buffers in 378 nets, 16 cells resized
   * - setup repair (5 ps margin)
     - 1,538 endpoints; 449 cells resized (244 by Vt), 116 buffers, 7 clones, 96 pin swaps;
       WNS -16.9 ps and 31 endpoints left, on placement estimates for the changed nets
   * - hold repair (5 ps margin)
     - 1,989 endpoints, 380 buffers
   * - legalization
     - 3,495 new or resized cells; 6,864 of 95,143 nets routed again

In the first attempt detailed routing went from 24,744 violations after its first
pass to 1,814 after the second, and stopped in the third:

::

   [ERROR DRT-1231] Pin u_plane\[1\].u_tracker.rq_word\[26\]$_DFFE_PP_/D does not have access point

The flop's net had not been touched. A cell placed beside a new or moved one can
lose its pin access to the wires of its neighbours, so the second attempt also
routes again the nets of every cell in the same row within 2 um of a changed cell.

Second attempt
--------------

With the neighbours' nets, 37,411 of 95,143 nets were routed again. The router went
from 81,136 violations after its first pass to 6,122, 2,974 and on to 0, in about
80 minutes on 14 threads, and the whole stage took 5,732 s (peak 43 GB).
``make gds`` and the whole ``signoff run`` followed on the same checkout; its verdict is
SIGNOFF OPEN, with the same ten checks open as in signoff-4. ``make own-checks`` on
its final netlist and database passed (scan shift, reset check, floorplan check). The
project's runs/signoff.csv keeps signoff-4's figures, since signoff-4 is the run of
the README.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-4
     - signoff-5
   * - Setup at SS (ps), endpoints, total (ns)
     - -71.6, 1,524, 35.9
     - -123.0, 1,367, 43.2
   * - Hold at FF (ps), endpoints, total (ns)
     - -45.8, 844, 6.9
     - -32.3, 439, 2.5
   * - Hold at SS (ps), endpoints
     - -27.1, 24
     - -9.8, 9
   * - Pins over the slew limit at SS, TT, FF
     - 1,459, 37, 33
     - 221, 63, 53
   * - Scan ports with no buffer
     - 8
     - 5
   * - Clock pin slew at TT: worst (ps), pins over 60 ps
     - 163, 536
     - 166, 507
   * - Port registers more than 5% of the period from the mean, at SS, TT, FF
     - 90, 30, 46
     - 64, 14, 0
   * - Flow's extraction: setup WNS, TNS; hold WNS (ps)
     - -84.9, -36,077; -43.1
     - -123.0, -43,188; -28.8
   * - Cells and macros (um2), utilization
     - 22,806, 58%
     - 23,119, 59%

The grid's short, DRC markers and drop are those of signoff-4, since the ECO keeps
the grid (M8.S.1 226, V8.AUX.1 8, V8.S.1-2 6,678; VDD 12.5%, VSS 4.9%).

The ECO removed most slew and half the hold misses, but the worst setup path got
51 ps worse (``u_intake.offer[3]`` to ``u_intake.entry[7].desc[42]``). Its setup
repair was judged on placement estimates for the changed nets and on the old
wires of all others, and then 40% of the nets were routed again around the new
cells, so the repair's result (-16.9 ps) says little about the routed one. The
neighbour rule that got the router past DRT-1231 is the cause of most of that
rerouting. The stage stays in the flow, where the next run's clock leaves and slew
margin should leave it less to do, and its result on that run decides whether it
stays: a narrower neighbour rule (pins only, or a retry on the nets that DRT-1231
names) and setup repair with a margin for the reroute are the next changes to try.
