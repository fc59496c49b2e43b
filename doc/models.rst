Models
======

Two Murphi models check the rules of the specification that decide ownership,
data and order: the bank pipeline (``formal/pipe.m``) and the plane protocol
(``formal/plane.m``). Both are checked with Rumur. A Python reference model
(``model/psb_model.py``) gives the outcome of every descriptor and event at
transaction level, and ``model/test_model.py`` runs the review scenarios on it.

Running the models
------------------

``formal/run.sh`` builds and runs the models, and ``make model`` calls it. The
script takes an optional build folder (default ``/var/cache/torugart-psb/models``).
Every model is compiled with ``cc -O2 -mcx16`` and runs on 4 threads under a limit
of 300 s. A time-out counts as a failure.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
     - Exit status
   * - ``formal/run.sh``
     - ``pipe`` and ``plane`` as specified, and ``plane.port`` for the port register case
     - 0 when all three pass
   * - ``formal/run.sh --strict``
     - the same runs
     - 0 when all three pass, and 1 also for a run listed as a known weakness
   * - ``formal/run.sh --fault``
     - the models with one seeded fault in each run
     - 0 when all four runs fail

A run can be listed as a known weakness, with the invariant that reports it. It
then prints ``KNOWN`` instead of ``FAIL`` when only that invariant fails, unless
``--strict`` is given. No run is listed now. The seeded faults are the removal of
the late eligibility term at X (``pipe.fault``), an order rule at X that holds a
descriptor back only behind a parked blocker and not behind one that re-entered
(``pipe.order.fault``), a cumulative ACK that marks every slot from the head up to
its tag (``plane.fault``), and a port register word whose dispatch returns its
freed entries at once (``plane.port.fault``).

Bank pipeline model
-------------------

One rule firing is one core cycle. The model holds the stages I, R, D, G, S, X and W
of the selection and the D to W stages of the feedback lane, the bank contents, the
writes registered at the last two edges and the write now in W. Every read is
written back five edges later. G merges the writes of edges E, E+1 and E+2, S the
write of edge E+3 and X the write of edge E+4. A read of a record written at the same
edge returns either value.

Eligibility at X uses the S value. When a feedback update was written at edge E+4
on the same record, the credit term starts from that write's value. Otherwise the
late term subtracts the previous selection's debit when it was on the same record,
and the space term the previous selection's reservation on the same plane. The
written credit starts from the fully merged value. A parked entry is woken by a
credit return on its connection, by the dispatch of its blocker and, when it
parked for space, by a freed slot. A wake that arrives while the descriptor is
between I and X is kept and applied when it parks. A woken entry re-enters the
intake as soon as no older entry of its connection is parked, oldest first, and
the order rule at X holds it back while its blocker is parked or re-entered behind
it.

The model has two planes and two descriptors of one connection that are recycled
after dispatch. The connection's record lies in macro 0, row 0. A second record in
macro 0, row 1, receives score events only, so an event for it can issue only into
the lane and forces the skipped intake cycle. Credit is 1 unit a plane, and ring and
skid space are merged into one slot a plane. The feedback queue has 2 entries, the
skip wait is scaled from 16 to 2 cycles, and at most one event arrives every two
cycles. One record write command (credit set to 0) and one score event on the idle
row, each on either plane, may occur in a run. The cost order is replaced by a free
choice among eligible planes, so every tie-break is covered.

The wait counter counts every cycle that an entry waits, which was the rule before
review case G4. Every descriptor of the model reads macro 0, so the macro of the
idle row is never reached, and under the present rule the count would only start
two cycles later. That is a skip wait of 4 instead of 2, and the scaled value stands
for both. The counting of runs after a reached macro is not checked.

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

With the present re-entry rule and no reduction, the run took 9,114,186 states and
358 s, over the limit. Three reductions bring it within the limit without
removing any behaviour:

* planes and descriptors are scalarsets, so Rumur keeps one of the states that
  differ only in the numbering of planes or of descriptors;
* a plane choice that has no effect (the plane of an absent event or retire, or the
  picked plane when no descriptor is dispatched) is tied to another choice, and a
  picked plane must be eligible, so a successor is fired once, or twice in a cycle
  without dispatch, event or retire;
* a descriptor that is dispatched hands the oldest mark to the other descriptor,
  and one that re-enters clears its space reason, which is not read again before
  it parks.

The second leaves the states as the first reduced them, as the equal state counts
below show. The third merges states that differ only in a value that is never
read. The idle row's score event, which was on plane 0 only, may now come on either
plane.

.. list-table::
   :header-rows: 1

   * - Reduction
     - States
     - Rules fired
     - Time
   * - none
     - 9,114,186
     - 83,003,820
     - 358 s
   * - scalarsets
     - 3,563,948
     - 82,979,096
     - 291 s
   * - and duplicate firings removed
     - 3,563,948
     - 19,403,146
     - 103 s
   * - and unread values cleared
     - 2,514,711
     - 13,893,061
     - 71 s

These runs used 4 threads on the shared machine at a load of 15 to 25, so the
times compare only roughly. With symmetry reduction off, the reduced model passes
in 9,292,944 states and 241 s, so the scalarsets hide no failure.

Plane protocol model
--------------------

The model has two planes, two packets on two connections that are sent again once
delivered or reported lost, a ring of 2 slots with a lap bit (tags 0 to 3), a skid
buffer of 2 entries and a network of 2 messages in any order. Initial credit is 1
unit a record. Messages are plane words on the wire, ACKs (base tag, a map bit for the
next slot, credit), LOSS reports and PLANE_DOWN. Plane 0 can lose words, fail and be
restored. Plane 1 is reliable, returns ACKs only and takes every reissue. The far end
obeys the arrival rule of the interface: a plane cannot issue a tag that a message in
the network still names, which at this size is a slot reused twice. The credit floor
lasts 4 tags, the scaled form of 512, and allows credit only for tags from the floor
up to the tail.

An idle plane is moved back to tag 0 when its ring, skid buffer and floor are empty
and no message names it. Tags are compared modulo 4 only, so this merges states
without removing any behaviour.

The model checks that:

* a slot is marked acknowledged only for a packet that was delivered or reported
  lost;
* every packet not yet delivered is held by exactly one unacknowledged ring slot;
* the ring count equals the slots between head and tail;
* while a plane is up and has not failed, its credit plus the credit owed by words
  in its skid buffer and the network equals the initial credit;
* credit for a packet sent before a restore is never returned after it.

A word that stands in the port register when the plane is commanded up is marked as
held. Skid entries dropped at a later drain while a held word waits are counted as
withheld and stay reserved until the held word is taken, as in the dispatch. The
port register case is any held word whose tag is issued again while it waits, or
whose ACK returns credit. It sets a ghost flag, and the invariant "port register
word across restores returns no stale credit" fails on it. ``KEEP_HELD_SPACE`` set
to false removes the withheld count, which is the design before the fix.

Decisions
---------

The specification gives the late credit term for the previous cycle's
feedback-lane write. The model applies the same term to an event that shared the
previous selection's read, because that write is also registered at edge E+4. With
the lane write alone (``LANE_TERM_ONLY``) the model fails in 71 states: a record
write that shares the read of descriptor m-1 for a plane that m-1 did not select
sets the credit to 0, and m is dispatched on that plane against the S value. The
specification should name both writes.

Other points that the specification leaves open were decided as follows. An event
that shares the selection's read is applied after the debit when both name one
record. A drain offer whose slot is marked by an ACK before the intake takes it is
withdrawn, and the slot is not marked again, because the slot may by then be
retired. A plane reaches down only with no offer pending.

Left out
--------

The pipeline model leaves out health states, masks, the dispatch ports, the cost
arithmetic, a second busy connection, row sharing with the other half of a row
(connections c and c^0x101), and credit above one unit a plane. More than one score
event on the idle row would exceed the time limit, so the wait bound is checked with
one forced skip. With one unit a plane, a missing X merge is masked by the S-value
eligibility. With two descriptors, re-entry is checked for one entry behind one
older entry, and not for a chain of entries re-entering one a cycle.

The plane model leaves out the suspect state and loss thresholds, the quiescing
period, the feedback queue timing, rings larger than two slots and maps wider than
one extra bit. The full model did not finish within the limit (17,220,000 states
explored in 300 s), so it was cut until the ``plane`` run passed in under 120 s. The
cuts below hold for every run. The ``plane.port`` run also enables the drain command
and three restores, which the port register case needs, and removes failure, loss and
the second network message so that its search ends within the limit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cut
     - Left out
   * - Plane 1 is a reliable plane
     - Loss, LOSS reports, failure, commands and drains on plane 1, so a reissue from
       plane 1 and both planes down at once are not checked.
   * - Plane 0 fails at most once, and only while up
     - A failure while the plane drains, is down or restores, and a second failure
       after a restore.
   * - At most one resend of a packet
     - A reissued packet is selected on plane 1 only. A reissue to plane 0 after its
       restore, a second reissue of the same packet and the reissue mask of plane 0
       are not checked.
   * - Fixed ACK map
     - The far end sets the map bit exactly when it forms the ACK of tag t and the ACK
       of t+1 is in the network. An ACK that leaves a received next slot out of its
       map, and a map bit added after the ACK was formed, are not checked.
   * - Two packets
     - No change, the model already had two, one on each connection.
   * - No drain command in ``plane`` (``DRAIN_COMMAND``)
     - Plane 0 drains only after its failure. A commanded drain, and a restore after
       a commanded drain, are checked only by ``plane.port``, which stops at the
       first failure of its invariant.

The first four cuts together left the run at 13,750,000 states in 200 s without an
end. Merging idle ring positions on top of them reached 7,770,000 states in 116 s,
and a skid buffer of one entry 8,990,000 in 122 s, both still unfinished. Only the
removal of the drain command brought the run to an end. These trials were run
outside ``formal/run.sh``, two at a time.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
     - States
     - Time
   * - Full model
     - time-out
     - 17,220,000 explored
     - 300 s
   * - First four cuts
     - stopped
     - 13,750,000 explored
     - 200 s
   * - and idle positions merged
     - stopped
     - 7,770,000 explored
     - 116 s
   * - and no drain command
     - passes
     - 4,874,501
     - 75 s
   * - same with a skid buffer of one entry
     - passes
     - 4,156,997
     - 64 s

The skid buffer keeps 2 entries because the run passes with them.

With the cuts in place, ``plane.port`` with only the drain command and three restores
added timed out at 300 s (17,220,000 states explored), and without failure and loss
it had not reached the case after 9,740,000 states. A reissued packet now returns to
plane 0 only after it completes on plane 1, which makes the sequence longer. With one
network message the search ends, so the port register fix is checked without failure,
loss or a second message in flight.

Neither model covers the AHB crossing or reset.

Results
-------

``formal/run.sh --strict`` and then ``formal/run.sh --fault`` were run on 4 threads,
beside a layout run of the flow, at a load of 16 to 22 on the 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``pipe``
     - passes
     - 2,514,711
     - 73 s
   * - ``plane``
     - passes
     - 4,874,501
     - 67 s
   * - ``plane.port``
     - passes
     - 4,455,908
     - 55 s
   * - ``pipe.fault``
     - fails as required, debit overdraws the credit
     - 152
     - 0 s
   * - ``pipe.order.fault``
     - fails as required, descriptor overtakes an older one of its connection
     - 17,254
     - 0 s
   * - ``plane.fault``
     - fails as required, slot retired for an undelivered packet
     - 286
     - 0 s
   * - ``plane.port.fault``
     - fails as required, on the port register invariant
     - 2,662,333
     - 31 s

Both commands exit 0. A failing run stops at the first violation, so its state count
depends on the order in which the threads meet it. Run times were taken on a shared
15-core machine and vary with its load. The ``pipe`` run has taken between 71 s and
73 s at loads of 14 to 22.

Counterexamples
---------------

The models found four faults in an earlier form of the specification. Each sequence
below is also a test of the reference model and a bench test.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Sequence
     - Status
   * - Record write against a selection
     - A record write of credit 0 issues into the lane one cycle before descriptor m
       of the same record is read. The write lands at edge E+4 for m, which the S
       value does not contain, so m was dispatched against the old credit and the
       written credit wrapped.
     - Fixed by the late feedback term at X. The pipeline model passes.
   * - Wake lost between S and X
     - The only plane with credit frees its only slot while the descriptor is
       between S and X. The descriptor then parks with no further wake to come.
     - Fixed by keeping wakes that arrive in the pipeline. The pipeline model passes.
   * - Credit floor too short
     - A packet's ACK stays in the network over a restore. After one lap of new tags
       the floor lapsed, and the ACK, still within the arrival rule, returned credit
       on top of the restored credit.
     - Fixed by a floor of 512 tags (two laps). The plane model passes.
   * - Port register across restores
     - A word sent before a drain stays in the port register while the MAC is not
       ready. The plane is drained and restored three times while the tail wraps
       past the word's tag, and the MAC then takes the word. Its ACK falls inside the
       current floor window and returns credit, and can acknowledge the newer packet
       that holds the same tag.
     - Fixed by withholding the freed skid entries of a held word until it is taken.
       ``plane.port`` passes, and ``plane.port.fault`` finds the case without the fix.
       The trace is kept in ``tests/cases/m4_port_register_trace.txt``. The
       reference model withholds the entries too.

Reference model
---------------

``model/psb_model.py`` uses the Python standard library only. A selection is decided
in the cycle its descriptor enters the intake, so the model gives the result that
the pipeline must reproduce (which plane, which tag, which credit) but not the
latency, and it has no pipeline hazards. It covers:

* intake with the 16-entry park queue, the order rule and the intake priority of
  reissued, parked and new descriptors;
* one record per connection and plane with the parity bank mapping, debit, masked
  field updates and AHB record reads and writes in feedback order;
* cost, eligibility and argmax with the suspect penalty and the LFSR tie-break;
* the trackers with ack map, lap, retire, drain, reissue and the two-lap credit
  floor;
* the health state machine with thresholds, loss window and commands;
* the skid buffers and port registers, with the entries withheld while a word is
  held over a restore, and the startup and quiesce sequence.

A word is held when its MAC does not take it in a cycle while its plane is
restoring. Entries dropped behind it, and its own entry when it is taken, are
counted as withheld and return one a cycle from the cycle after it is taken.
``PsbModel(keep_held_space=False)`` removes the withheld count, which is the design
before case M4 was fixed.

A woken parked entry takes the intake when no older entry of its connection is
parked, and the oldest such entry goes first. Because the model decides the
selection in the intake cycle, an entry is either parked or gone at the end of a
cycle, and no entry can follow an older one into the pipeline. The rule therefore
gives the outcome of the pipeline (the order and plane of every descriptor, one
re-entry a cycle) but not the intake cycles that the pipeline spends on entries
that park again at X.

Feedback is applied at one event a cycle with no queue timing, so the feedback
queue, its wait count, ``fb_ready`` and the skipped intake cycle are not modelled,
and the AHB crossing is reduced to the reset of the configuration. A plane reaches
down on the first cycle its ring is empty.

``model/test_model.py`` runs the findings R1 to R8 and P1 to P6 of the design review,
the re-entry rate of case G7 and the four counterexamples (33 tests, about 1 s).
The port register case is run twice over the same sequence of drains and restores.
With the withheld entries, the tail stays within ``2 * SKID_DEPTH - 1`` tags of the
held word's tag through 120 restores, the held word's ACK returns no credit and
finds its slot retired, and after the word is taken the plane accepts
``SKID_DEPTH`` words again. Without them, the held tag enters the floor window
after 102 restores, and the ACK returns credit once and marks the newer packet's
slot. The first of these tests fails on the model before the fix, on the tail
bound (511 tags) and, with that check removed, on the credit (2001 against 2000).
