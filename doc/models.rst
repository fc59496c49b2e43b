Protocol models
===============

Two Murphi models check the rules of the specification that decide ownership,
data and order: the plane protocol (``formal/plane.m``) and the bank pipeline
(``formal/pipe.m``). Both are checked with Rumur. ``formal/run.sh`` builds and runs
them, and ``make model`` calls it. A Python reference model of the block is planned
in ``model/`` and is not yet written.

Running the models
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Models checked
     - Expected result
   * - ``formal/run.sh``
     - the specification as written
     - pass (currently fails, see the counterexamples)
   * - ``formal/run.sh --proposed``
     - with the fixes proposed below
     - pass (the plane model still fails on the port register case)
   * - ``formal/run.sh --fault``
     - with the fixes and one seeded fault in each model
     - every model fails

The script takes an optional build folder (default
``/var/cache/torugart-psb/models``). Every model is compiled with ``cc -O2 -mcx16``
and runs on 4 threads under a limit of 300 s. A time-out counts as a failure. The
seeded faults are the removal of the late eligibility term at X (pipeline) and a
cumulative ACK that marks every slot from the head up to its tag (plane protocol).

Bank pipeline model
-------------------

One rule firing is one core cycle. The model holds the stages I, R, D, G, S, X and W
of the selection and the D to W stages of the feedback lane, the bank contents, the
writes registered at the last two edges and the write now in W. Every read is
written back five edges later. G merges the writes of edges E, E+1 and E+2, S the
write of edge E+3 and X the write of edge E+4. A read of a record written at the same
edge returns either value. Eligibility at X uses the S value with the late term for
the previous selection, for both credit and space, and the written credit starts
from the fully merged value.

The model has two planes and two descriptors of one connection that are recycled
after dispatch. The connection's record lies in macro 0, row 0. A second record in
macro 0, row 1, receives score events only, so an event for it can issue only into
the lane and forces the skipped intake cycle. Credit is 1 unit a plane, and ring and
skid space are merged into one slot a plane. The feedback queue has 2 entries, the
skip wait is scaled from 16 to 2 cycles, at most one event arrives every two cycles,
and one record write command (credit set to 0) may occur in a run. The
eligibility-cost order is replaced by a free choice among eligible planes, so every
tie-break is covered.

A ghost copy of each record is updated atomically when an operation passes X. The
model checks that:

* the merged value at X equals the ghost record, for the debit, a shared event and a
  lane event;
* no debit overdraws the credit and no plane is reserved beyond its space;
* no descriptor is dispatched while an older descriptor of its connection is
  undispatched;
* no feedback entry waits longer than 5 cycles (skip wait plus 3);
* every parked descriptor that is not woken still has a wake on its way (credit owed
  on some plane, an ACK in flight, or a slot to free), or a blocker still valid.

The last property stands in for deadlock freedom. Rumur's own liveness check did
not finish within the limit.

Plane protocol model
--------------------

The model has two planes, two packets on two connections that are sent again once
delivered or reported lost, a ring of 2 slots with a lap bit (tags 0 to 3), a skid
buffer of 2 entries and a network of 2 messages in any order. Initial credit is 1
unit a record. Messages are plane words on the wire, ACKs (base tag, a map bit for the
next slot, credit), LOSS reports and PLANE_DOWN. Only plane 0 fails or receives
commands, and plane 1 takes the reissues. The far end obeys the one-lap rule: a plane
cannot issue a tag that a message in the network still names.

The model checks that:

* a slot is marked acknowledged only for a packet that was delivered or reported
  lost;
* every packet not yet delivered is held by exactly one unacknowledged ring slot;
* the ring count equals the slots between head and tail;
* while a plane is up and has not failed, its credit plus the credit owed by words
  in its skid buffer and the network equals the initial credit;
* credit for a packet sent before a restore is never returned after it.

Counterexamples
---------------

Each sequence below is a bench test. Cycle numbers count from the edge that accepts
the descriptor.

Record command against a selection (pipeline). A ``RECORD_CMD`` write of credit 0
for (plane 0, connection c) waits in the feedback queue. Descriptor m of c is
accepted at edge 0, and R is empty in cycle 0, so the command issues into the lane
and is read at edge 1. Descriptor m is read at edge 2. The command's write at edge 6
is the E+4 write for m, which eligibility does not see, so m is dispatched on
plane 0 with the S value (the initial credit) and W writes 0 minus the debit. In the
RTL the credit wraps to a large value. A command that shares the selection's read
has the same effect on the next descriptor of the connection. The rule "eligibility
keeps the S value, which is never higher" holds for ACK and LOSS but not for a record
write. Proposed fix: a record command never shares a read and issues into the lane
only when I and R are both empty, and while a command is the oldest queue entry the
intake enters nothing. Every later selection then merges the command at G or S. The
cost is about two selection cycles a command.

Wake lost between S and X (pipeline). Connection c has credit only on plane 1, whose
ring or skid buffer is full. The descriptor's S stage sees no space, and in the same
cycle (or while it is in X) plane 1 frees its only slot. The descriptor parks at X,
but the wake was given before it was parked, and no further slot is freed, so it
stays parked and its connection stops. A credit return applied in the window has
the same effect. Proposed fix: a descriptor records every wake of its kind that
arrives while it is in the pipeline and is woken at once if it parks.

Credit floor too short (plane protocol, scaled to a 2-slot ring). Packet P of
connection 0 is sent on plane 0 with tag 0 and delivered, and its ACK stays in the
network. Plane 0 is drained and commanded up with P still in the ring, so the floor
is 1. After the restore, packet Q takes tag 1, the drain reissues P, P is sent on
plane 0 again with tag 2, and the floor expires after one lap. P's first ACK (tag 0)
then arrives. The one-lap rule allows it, because slot 0 has been reused only once,
and its credit is returned on top of the restored credit. At full size an ACK may
arrive up to 512 tags after its packet while the floor lasts 256. Proposed fix: keep
the floor for two laps (512 tags) and allow credit only for tags from the floor up
to the tail.

Port register across restores (plane protocol, with the two-lap floor). A word sent
before a drain stays in the port register while the MAC is not ready. The plane is
drained and restored three times while the tail wraps past the word's tag, and the
MAC then takes the word. Its ACK names a tag inside the current floor window, so its
credit is returned on top of the restored credit. Proposed fix: an up command is held
until the port register of a draining plane is empty, or the restore marks that word
so that its ACK returns no credit. This case needs the MAC to stay blocked across
two laps of tags and was found after the run budget was spent, so no fix has been
modelled.

Design decisions in the models
------------------------------

Some points are not settled by the specification and were decided as follows. An
event that shares the selection's read is applied after the debit when both name one
record. A drain offer whose slot is marked by an ACK before the intake takes it is
withdrawn, and the slot is not marked again, because the slot may by then be
retired. A plane reaches down only with no offer pending. A descriptor held only by
the order rule is woken by a credit return on its connection, so it waits for the
next ACK of its connection after the blocker is dispatched. This is not a deadlock,
but waking entries whose blocker bit clears would shorten the wait.

Omitted from the models
-----------------------

The pipeline model leaves out health states, masks, the dispatch ports, the cost
arithmetic, a second busy connection, row sharing with the other half of a row
(connections c and c XOR 257 under the parity mapping), and credit above one unit a
plane. With one unit a plane, a missing X merge is masked by the S-value
eligibility. The plane model leaves out the suspect state and loss thresholds, the
quiescing period, the feedback queue timing, failure of plane 1, rings larger than
two slots and maps wider than one extra bit. Neither model covers the AHB crossing or
reset.

Note that the interface's row-sharing outcome names the two connections c and c^1,
but under the parity mapping of the specification c and c^1 lie in different macros.
The connections that share a row are c and c XOR 257.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Result
     - States
     - Time
   * - specification
     - pipe
     - fails, debit overdraws the credit
     - 179
     - under 1 s
   * - specification
     - plane
     - fails, stale credit returned
     - 36,151
     - under 1 s
   * - proposed
     - pipe
     - passes
     - 4,692,540
     - 253 s
   * - proposed
     - plane
     - fails, stale credit returned (port register across restores)
     - 6,576,288
     - 124 s
   * - fault
     - pipe
     - fails as required, debit overdraws the credit
     - 5,112 (varies with thread order)
     - under 1 s
   * - fault
     - plane
     - fails as required, slot retired for an undelivered packet
     - 830 (varies with thread order)
     - under 1 s

The passing pipeline run takes 253 s of the 300 s limit, so any addition to that
model must come with a cut elsewhere.
