Park queue held for good, and a record command cut by an AHB reset
===================================================================

Two faults of the RTL of 1b9451a, mended in b861ca5 (intake) and 239d90c
(crossing), with bench tests in 01ea12e. Every bench figure below comes from bench
runs of those commits on Verilator.

Park queue
----------

An entry of the park queue was freed only when its descriptor was dispatched, and
``free_exists`` gated both a new descriptor's entry into the intake register and
the staging of a reissued word. Descriptors that wait for credit that never
returns could therefore hold all 16 entries. With ``INIT_CREDIT`` 16, a descriptor
of debit 32 whose connection has nothing in flight parks, 15 more of its connection
park behind it, the skid register fills and ``desc_ready`` stays 0. When a plane
fails under 16 descriptors parked for its credit, none of its words can be staged
for reissue, and the plane stays in draining.

The intake now counts the cycles in which a descriptor or a reissued word waits and
no entry is free, until a parked descriptor is dispatched or none is parked. At
1,024 every parked entry is woken and the first to re-enter goes through with a
debit of 0 (specification, Intake and park queue, Debit waiver). The wait is above
the 300 cycles of the bench's park test, in which 40 descriptors without credit
must stay parked until an ACK returns it.

.. list-table::
   :header-rows: 1

   * - Bench test
     - RTL of 1b9451a
     - This RTL
   * - ``park_waiver``: debit 32 against credit 16 on every plane, 20 more of the connection, then 2,000 of others; no feedback
     - no descriptor of another connection placed in 3,000 cycles; the debit-32 descriptor never placed
     - passes: the debit-32 descriptor is waived, 1,929 of 2,000 others placed in 3,000 cycles
   * - ``drain_parked``: 16 descriptors parked for the credit of plane 3, which then fails with 7 words unacknowledged
     - plane 3 still draining after 1,284 cycles; no other connection placed in 2,000 cycles
     - passes: plane 3 down after 1,003 cycles, its words reissued, 1,000 of 1,000 others placed
   * - ``park_no_credit``: credit 0 written to the eight records of a connection, 18 of its descriptors, then 1,200 of others; no feedback
     - no waiver and none of the 1,200 placed in 8,000 cycles
     - passes: 6 waivers, 1,040 to 1,654 cycles apart, and 1,200 of 1,200 others placed; the other 12 descriptors of the connection stay parked until ACKs return credit

The bench accepts a waived placement only in the waiver tests, only 1,024 cycles
after the previous one, in cycles in which at most 8 descriptors were accepted, and
with 17 descriptors or words unplaced at some point in between. That check failed
on an RTL wait of 1,000 cycles, on a count that ignores free entries, and on a
bench edit that fakes an early waiver, all scratch copies.

Not mended: without feedback, a connection whose credit never returns keeps the
entries that rounds have not freed. In a trial beside ``park_no_credit``, traffic
that resumed after 12 entries were kept so was placed at 496 in its first 1,000
cycles, and rounds came 1,900 to 4,100 cycles apart. A waived descriptor that parks
again at X (no ring or skid space) uses up its round. The round's wake also sets the
woken bit of entries still in the pipeline, which then re-enter once more when they
park.

Record command over an AHB reset
--------------------------------

``cmd_active``, ``cmd_issue``, ``cmd_finish`` and ``cmd_ack`` were cleared by the
AHB reset's copy in the core domain, while a command that the feedback unit had
taken stayed in its queue, which only the core reset clears. A command for a
restoring plane waits there until the restore ends, so a read issued after an AHB
reset took that stale command's ``cmd_done`` for its own and returned the restoring
plane's record. The core side now keeps ``cmd_queued`` under the core reset alone,
from the rising edge of ``cmd_valid`` to ``cmd_done``, and a new command waits until
it clears.

.. list-table::
   :header-rows: 1

   * - Bench test ``command_ahb_reset``
     - RTL of 1b9451a
     - This RTL
   * - reads of another record after an AHB reset held 16 ns, 20 to 40 cycles after a read of a restoring plane, 12 rounds
     - fails on seeds 1 to 8 with 1 to 3 wrong reads of 60, such as "round 3: read 1 of record (7, 306) after the ahb reset returned 01000000, expected 7f9af43b"
     - passes on seeds 1 to 8, no wrong read

Rounds that write a record of the restoring plane and then debit it did not fail on
either RTL, so the bench has not shown a command run twice. A new command can now
wait with AHB wait states until the restore ends (about 144 cycles).
