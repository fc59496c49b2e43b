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
