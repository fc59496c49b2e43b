Torugart-PSB specification
==========================

Torugart-PSB is the plane credit and health scoreboard of an eight-plane NIC
transmit scheduler. The NIC sprays the packets of each connection over eight
200 Gb/s network planes. For every descriptor that the queue manager offers, the
block weighs the eight planes of its connection, drops those that are ineligible
or unhealthy, picks the one of lowest cost, debits its credit and hands the
descriptor to that plane's MAC. Feedback from the network returns credit, updates
scores and drives each plane through the states up, suspect, draining and down.
A plane that fails is drained and its packets are reissued on the other planes.

The block is one flat level, ``torugart_psb``, in ASAP7 at 900 MHz. It holds 512
connections of eight planes in sixteen two-port 128x64 macros, and each plane's
in-flight packets in one 256x64 macro. A 576-bit through-bus of a neighbouring
block crosses it from west to east. Ports, formats and registers are given in
``doc/interface.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock
     - 1.111 ns (900 MHz); AHB clock 2.0 ns; 10 ns in scan shift
   * - Selection rate
     - one descriptor a cycle (900 Mpps) on the sustained workload
   * - Feedback rate
     - one event every two cycles
   * - Descriptor latency
     - at most 9 cycles from acceptance to the plane port, without contention
   * - Through-bus latency
     - exactly 2 cycles
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
   * - Hold
     - SS and FF, 8 ps uncertainty
   * - Vt
     - SLVT at most 25% of cells
   * - Static IR drop
     - 3% on VDD and VSS
   * - Outline
     - 1.8:1, long edges north and south, 52% starting utilization

Starting utilization is the area of the synthesized standard cells and the macros
over the core area, measured on the floorplan before placement adds buffers,
taps or fill.

RTL freeze
----------

The RTL was frozen as of commit 056ed21, whose last change (case G1 of the design
review) came from the gate-level reset check. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and is entered in the
design review. The changes since the freeze came in one batch, each from the routed
timing of run signoff-4 or a failing run: cases G2, G3, G5, G6 and G8 (setup in the
feedback unit, trackers, intake and selection), G4 and G7 (rates) and M4. The outline
stays as it was fixed at the freeze, and the utilization rises with the added cells.
The outline that 52% starting utilization at 1.8:1 gives on the frozen RTL, measured
on the floorplan of run signoff-3:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 271.03
     - 150.66
     - 40,833
   * - Core
     - 266.71
     - 146.34
     - 39,030

Starting utilization is 51.98% (10,174 um2 of standard cells with scan flops and
10,112 um2 of macros) and the die's aspect ratio is 1.7989.

Sizes and margins
-----------------

The first synthesis sets the area. The figures below come from the floorplan of run
signoff-3 on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Standard cells
     - 71,462 cells, 10,174 um2 with scan flops
     - synthesis at the slow corner, every flop swapped for its scan twin
   * - Macros
     - 10,112 um2
     - 16 x 8.36 x 33.6 um and 8 x 16.72 x 42.0 um
   * - Core
     - 266.71 x 146.34 um (39,030 um2)
     - (cells + macros) / 0.52 at 1.8:1
   * - Die
     - 271.03 x 150.66 um
     - core plus a 2.16 um margin on each side
   * - Plane columns
     - 31.26 um
     - core width less the two station slabs of 6.318 um and their 2 um keep-outs, over 8
   * - Bank channel
     - 14.54 um
     - column less two bank macros, above the 10 um each macro needs for its pins
   * - Logic band
     - 48.74 um
     - core height less the bank row, tracker row and dispatch strip

Pins by edge: 576 on the west edge (``thru_in``) and 576 on the east edge
(``thru_out``), each at 0.24 um (five M4 tracks) over the core height; 528 on the
north edge (eight plane ports of 66); and 256 on the south edge (descriptor 66,
feedback 66, AHB 86, test 34, clocks and resets 4).

Port budgets: the descriptor and feedback inputs have 450 ps of the 1,111 ps
cycle, which leaves 661 ps less the clock uncertainty for the pin-to-register
path, enough for the pin buffer and a route of up to the die's half width. The
plane outputs have 610 ps, leaving 501 ps from the port register, which sits in
the dispatch strip under the north edge. The through-bus has 555 ps each way,
and the stations sit in slabs against the west and east edges, so each side is a
pin buffer and one register. The AHB budgets are 900 ps of a 2,000 ps cycle.

Selection pipeline
------------------

Cycle 0 is the edge that accepts a descriptor into the two-entry skid register at
the port. No stage ever holds. A descriptor that finds no eligible plane is parked
and enters the pipeline again later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - A
     - Skid register at the port, which lets ``desc_ready`` be a register.
   * - 1
     - I
     - Intake register, fed by reissued, then parked, then new descriptors. Park entry reserved.
   * - 2
     - R
     - Read address to the selected macro of all eight planes, and to the feedback lane's macro.
   * - 3
     - D
     - Macro data, half select, gather station beside each bank.
   * - 4
     - G
     - 256-bit gather into the selector. Merge of the writes registered at edges E, E+1 and E+2.
   * - 5
     - S
     - Merge of the write registered at edge E+3. Cost, pairwise cost order, and eligibility terms
       with and without the debit of the descriptor now in X.
   * - 6
     - X
     - Late eligibility from the previous cycle's selection, argmax, debit, tag.
   * - 7
     - W
     - Bank write (sampled at the next edge), tracker write, dispatch station.
   * - 8
     - Q
     - Skid buffer entry, which is the port register when the buffer is empty.

An uncontended descriptor is on its plane port 8 edges after the edge that accepts
it, against the limit of 9. The skid register at the port costs one of the two
spare cycles of the plan, so one cycle is left for a further station.

State banks
-----------

Connection c of plane p lives in macro ``c[0]^c[1]^...^c[8]`` (the parity of c) of
that plane, row ``c[7:1]``, half ``c[0]``. Parity spreads every range of connection
numbers evenly over both macros, so traffic on connections 0 to 255 alone does not
load one macro. The mapping is one to one, because row and half give ``c[7:0]``
and the parity then gives ``c[8]``. The two records of a row belong to connections
c and c^0x101.

A record is 32 bits: [31:16] credit, [15:8] RTT score, [7:4] ECN score, [3:0] loss
count. Half 0 is row bits [31:0] and half 1 is [63:32]. Writes go through the
macro's bit mask, and each writer writes only the fields it changes: a debit the
credit field, a feedback event the fields of its type.

Every read is written back exactly five edges after the edge that samples it (read
sampled at edge E, write at edge E+5), both for the selection and for the feedback
lane. Each macro is read at most once a cycle, so it is written at most once a
cycle. Every write registered at edges E to E+4 on the same record is merged into
the record in flight exactly once: at G the writes of edges E, E+1 and E+2, at S the
write of edge E+3, and at X the write of edge E+4, which is the previous cycle's X
decision. Merging replaces the written fields with the written values, so a merge
is idempotent and the newest write wins.

The bank macros never read and write one address at the same edge usefully: a read
at edge E of a row written at edge E returns either value, and the merge at G
covers it.

Each macro is written with ``wmask_in`` covering only the written fields, so two
writers of one row (a debit on half 0 and a feedback event on half 1) merge into
one masked write.

Selection
---------

The cost of plane p for connection c is ``rtt + (ecn << shift)`` from the merged
record, plus 1024 when the plane is suspect. Suspect planes therefore win only
when no up plane is eligible. Ties are broken by rotation: with r the low 3 bits of
a 7-bit LFSR of x^7 + x^4 + 1 stepped three bits a cycle (never all zero after
reset), the key of plane p is ``{cost, (p - r) mod 8}`` and the lowest key wins.
S registers the 28 pairwise key comparisons, so X only combines them with the
eligibility bits (flat argmax).

A plane is eligible when all of these hold:

* its state is up or suspect;
* the descriptor's reissue mask does not name it;
* its credit covers the debit: ``credit >= debit``;
* its ring has a free slot, counting reservations (256 minus slots in use minus
  selections not yet in the ring);
* its skid buffer has a free entry, counting reservations.

S computes the credit, ring and skid terms twice, as they stand and after one more
debit or reservation by the descriptor now in X on the same plane (for credit, on
the same record). X takes the second set for the plane that the previous cycle
selected, and the first set otherwise. The one-cycle loop is that match, the mux,
the argmax and the debit.

A descriptor is dispatched at X if some plane is eligible and no older descriptor
of its connection is parked or re-entering behind it (order rule). Otherwise it is
parked. On dispatch, X debits the credit, takes the plane's tail as the tag,
advances the tail, and reserves a ring slot and a skid entry.

The credit written at W is the merged credit minus the debit. When a feedback
update written at edge E+4 was on the same record, whether it went through the
feedback lane or shared the previous descriptor's read, both the written credit
and the credit term of eligibility start from that write's value. This
covers an AHB record write that lowers the credit as well as a credit return.

Intake and park queue
---------------------

A two-entry skid register takes descriptors from the port, so ``desc_ready`` is a
register: it is 1 when the skid register has a free entry after this cycle.

The park queue has 16 entries, the 8 of the plan plus the 8 stages from I to W that
a descriptor occupies before its outcome is known. Every descriptor holds an entry
from the cycle it enters the intake register (a reissued one from the cycle it is
staged) until it is dispatched, so the queue
cannot overflow. A new descriptor enters the intake register only when an entry is
free, and a reissued one is staged only when an entry is free. A parked descriptor
keeps its entry when it re-enters.
``desc_ready`` falls when the skid register is full, which happens when no entry is
free or the intake is taken by reissued or parked descriptors.

Debit waiver. Descriptors that wait for credit that never returns, such as those of
a connection with nothing in flight and too little credit on every plane, could
otherwise hold every entry, and then no new descriptor enters and no reissued word
is staged. The intake therefore counts the cycles in which a descriptor waits in the
skid register while the core runs, or a tracker offers a reissued word, and no entry
is free. The count restarts when a parked descriptor is dispatched after
re-entering, or when no entry is parked. When it reaches 1,024, every parked entry
is woken, and the first of them to re-enter (the oldest that no older parked
descriptor of its connection holds back) goes through the pipeline with a debit of
0. Its credit term is met on every plane and no credit is taken from its record, so
it is placed on the cheapest plane that is otherwise eligible, and its ACK or LOSS
returns credit as usual. Each round frees one entry, and rounds go on while
descriptors or reissued words wait with no entry free, so neither the port nor the
drain of a failed plane stops for good. The count does not advance while an entry
is free for every descriptor or word that waits, so descriptors that still wait for
credit then keep their entries until credit returns, as when a connection with a
few descriptors parked waits for its credit while others flow. A connection whose
credit never returns can in this way keep entries for good. While traffic waits,
rounds go on until the others have about the 8 entries that one selection a cycle
needs, more slowly as they near it, and until then the others run below one
selection a cycle.

One descriptor enters the intake register a cycle: the staged reissued one if
there is one, else the oldest woken parked one none of whose older descriptors of
the same connection is still parked, else the head of the skid register. The intake
also skips a cycle (enters nothing) when the oldest feedback event has waited 16
cycles.

Reissue handshake. Every signal of the handshake is a register at its source,
because the trackers stand far from the intake. The intake registers the eight
offers and picks one of them round robin over planes. At the edge that ends that
cycle, the offered word and its mask are copied into the staging register, a park
entry is reserved for it, and the grant register of that plane is set for one
cycle. A plane is not picked again until its registered offer has dropped. The
staging register is loaded only when it is empty or enters the intake register in
the same cycle, and a new descriptor does not enter the intake register in a cycle
that loads it. Because the entry is reserved when the word is staged, the order
rule takes its blockers in the cycle after that edge, for staged and new
descriptors alike. The word itself is written into its entry when it enters the
intake register. Until then, the blocker load and the wake by a credit return read
the staging register for it.

An entry parked at X records why. It is woken by a credit return or a record
write on its connection, by a plane coming up (which also clears that plane from every
entry's reissue mask), by the dispatch of an older descriptor of its connection,
and, if some plane failed only on ring or skid space, by a slot or entry freed on
any plane. Wake events that arrive while the descriptor is in the pipeline are
kept, and the entry is woken as soon as it parks; otherwise a slot freed between S
and X could leave a connection parked for good.

The order rule: when an entry is allocated, the valid entries of the same
connection are its blockers. A blocker bit clears when that entry is dispatched.
At X a descriptor is held back while any blocker is not dispatched, counting the
previous cycle's X decision. Such a blocker is parked, was parked by that decision,
or re-entered the pipeline behind the descriptor. A blocker that re-entered ahead of
it has passed X by then. This rule alone keeps the order of a connection on its
planes, and the re-entry rule only decides when a retry is worth an intake
cycle.

Retry rate. A parked descriptor does not wait for the outcome of the older ones of
its connection. It can re-enter in the cycle after the last of them has left the
parked state, so the parked descriptors of a connection re-enter in age order, one
a cycle. When one event wakes them all (a credit return on the connection, a plane
coming up, or a freed slot or skid entry when each parked for space), k parked
descriptors re-enter in k consecutive cycles. A staged reissued descriptor, a woken
parked one of another connection that is older, or a skipped cycle delays the rest
by one cycle each. In the worst case the event did not wake a descriptor, because it
parked only behind an older one that was parked. The dispatch of that older one
wakes it 8 cycles after the older one re-entered, and those behind it then follow
one a cycle again.

If an older descriptor parks again, those that followed it into the pipeline are
held back at X by the order rule and park again, each having used one intake cycle.
A descriptor takes at least 8 cycles from one entry into the intake register to the
next, so retries that go nowhere use at most one intake cycle in 8 for each parked
entry.

Feedback
--------

The feedback front decodes one event a cycle. ACK and LOSS mark the tracker of their
plane in the cycle after acceptance. PLANE_DOWN goes to the health unit, and LOSS
also counts there. Events that change a record (ACK with credit allowed, LOSS, ECN,
RTT) and AHB record commands enter an 8-entry queue. ``fb_ready`` is 1 when the queue
has two free entries.

Each cycle the queue issues its oldest entry that can go:

* into the selection's read (row sharing) if the descriptor now in R reads the
  entry's plane's macro at the entry's row; its update is applied at X with the
  debit and written in the same masked write;
* into the feedback lane if the descriptor in R reads the other macro of the
  entry's plane, or no descriptor is in R.

Two entries of one record can go in exactly the same cycles, unless one of them is
an event that is dropped, so the entries that reach a record do so in the order they
arrived. An ACK and a later update of the same connection and plane are applied in
that order, and so are AHB record commands and events of one record. An event for a
plane that is not up or suspect is dropped when it is picked, and a command for a
plane that is restoring stays in the queue until the restore ends. Both use the
plane state of the previous cycle. An entry picked in the first cycle of a drain or
a restore is therefore handled as if it had issued a cycle earlier, and its write
still lands before the restore's first row write.

An entry's macro is reached in a cycle when the descriptor in R reads the other
macro of its plane. Each entry counts the cycles that end a run of at least three
without its macro being reached. An empty R does not reach it, so the cycles that
skips empty do not stop the count. When an entry has counted 16 cycles, the intake
skips one cycle, which empties R one cycle later. Skips are never back to back. A
cycle that reaches the entry's macro serves the entry or an older one, which can
happen at most seven times, and it leaves at most the next two cycles uncounted.
The wait is therefore bounded by about 40 cycles.

Worst-case selection rate. When every feedback event names an idle row in the
macro that every selection reads, no event can issue without a skipped cycle. Each
event then costs one skipped cycle. ``fb_ready`` throttles the feedback link so that
the block keeps at least 0.33 events a cycle and at least 0.66 selections a cycle
(594 Mpps).

Uniform traffic over any range of connections, and one busy connection, run at one
selection a cycle. A skip needs an event whose macro is not reached for most of a
long run of descriptors on that macro, which is rare (about once in 250,000 cycles
at one event every two cycles). It costs one selection.

Tracker
-------

Each plane's tracker is a ring of 256 slots in its 256x64 macro, with head and tail
(9 bits: lap and slot) and count in registers, and an acknowledged bit for each
slot. Tags enter the ring strictly in order and the ring never holds more than 256,
so a slot is in flight with a given lap exactly when its tag lies between head and
tail, and neither fact needs a stored bit. At W the selected plane's word is written at its tag, and the slot
is marked in flight with the tag's lap. An ACK sets the acknowledged bit of each slot
of its map that is in flight with the matching lap. The head advances over
acknowledged slots one a cycle, clearing them, and each advance frees a ring slot
(a retire).

An ACK takes three cycles in the tracker. In the first, its tag and map are
registered beside the tracker, because the feedback unit drives all eight trackers
across the die. In the second, the map is checked against head and tail and
registered. In the third, the acknowledged bits are set. The delay cannot mark a
newer occupant of a slot, because a slot in flight in the second cycle cannot be
inserted again at the edge that ends it (the selection learns of the retire only
after that edge), and an insert at the next edge wins over the mark. A word that the
drain engine reads in the third cycle is not offered when the registered map covers
it.

The head's acknowledged bit is taken from registers loaded in the previous cycle
with the next bits at the old head and the slot after it, and the last advance
picks one of them. The head still advances one slot a cycle.

Drain. When a plane enters draining, its drain engine walks the ring from head to
tail through the macro's single port, in cycles without a tracker write. An
acknowledged slot is skipped. The engine acts on a slot in the second cycle after
it reaches it, with the slot's acknowledged bit taken from a register, so it skips
at most one slot every two cycles. Any other word is offered to the intake as a
reissued descriptor, with its tag cleared and the plane in its mask. The tracker
keeps the offer, unchanged, until it sees the grant, and never withdraws it. At the
grant the slot is marked acknowledged if it still lies between head and tail, and the
walk goes on. Inserts selected before the state change still land and are drained
too. The plane reaches down when its ring is empty and nothing is in flight to it.

When a plane is commanded up while draining, the drain goes on until the tail as it
stood when the plane came up, so words selected before the failure that land during
the restore are reissued too. Words reissued after the plane is up carry no mask. The
ring pointers are never reset except by the core reset, so the lap rule holds
across a drain and a restore.

Credit floor. At a restore the tracker records its tail as the floor. Until 512
tags have been issued after that, the credit of an ACK or LOSS is allowed only if
its tag lies between the floor and the tail, so credit for packets sent before the
failure is not returned on top of the restored credit. Two laps are needed because
an event may arrive until its slot has been reused twice.

A word that stands in the port register when its plane is restored was issued
before the restore, so the floor refuses its credit too. It may stay there through
further drains and restores while its MAC does not take it. From the restore until
the word is taken, the dispatch returns no freed skid entry of that plane to the
selection (see Dispatch), so at most ``2 * SKID_DEPTH - 2`` tags are issued on the
plane after the word's own tag. The tail cannot come round to that tag again, and
an ACK that keeps the arrival rule finds the word's tag outside the floor window
and its slot retired or in flight with the other lap.

Double delivery. A packet is delivered twice when it was taken by its plane's MAC
(or stood in the port register when draining began) and its slot had not been
acknowledged when the drain engine reached it. Its ACK then arrives for a retired
slot and is ignored. The same holds when the ACK reaches the slot after the drain
engine has offered its word. The offer stands, so the packet is reissued although
it was acknowledged.

Health
------

Each plane has a state machine and a loss counter that is cleared at the end of
every window of ``2^window`` cycles. Windows are counted from the end of the core
reset, and a ``HEALTH_CFG`` write does not restart them. The counter counts only
while the plane is up or suspect and is cleared when it leaves them. It reaches a
threshold when it is at or above it, in any cycle, so a lowered threshold acts at
once. A threshold of 0 disables its transition.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - up
     - suspect
     - the loss counter reaches the suspect threshold
   * - up, suspect
     - draining
     - the loss counter reaches the draining threshold, a PLANE_DOWN event, or a drain command
   * - suspect
     - up
     - a window ends with the counter below the suspect threshold
   * - draining
     - down
     - the ring is empty and no selection is in flight to the plane
   * - draining, down
     - restoring
     - an up command
   * - restoring
     - up
     - every record of the plane has been written with the initial credit

A restore waits 8 cycles, so that feedback writes issued before draining have
landed, then writes all 128 rows of both macros of the plane with the initial
credit and zero scores, one row a cycle. Feedback for the plane is not written to
the banks from the start of draining until the restore ends. When the plane comes up,
its bit is cleared from every parked entry's mask and every parked entry is woken.

Dispatch
--------

Each plane port has a skid buffer of ``SKID_DEPTH`` words (2 to 6, default 4) whose
head is the port register. A word written at W is in the port register at the next
edge if the buffer is empty. When the plane enters draining, the port register keeps
its word until taken and the words behind it are dropped; words that arrive at W
while the plane is not up or suspect are dropped. Every word taken or dropped frees
a skid entry for the selection's count.

A word that is in the port register while its plane is restoring is held over the
restore. Entries freed on the plane from then on are counted but not returned, and
they are returned one a cycle from the cycle after that word is taken. The
selection can then place ``SKID_DEPTH - 1`` words behind it, and no more through
any number of later drains and restores. The words placed behind it are not sent
before it, so no throughput is lost.

A word taken at edge E frees its entry for the descriptor in X two edges later, so
with a ready MAC a reservation lasts 5 cycles and one plane takes at most
``SKID_DEPTH`` words in 5 cycles. The block's rate does not depend on the depth while
other planes are eligible, but the rate of a connection whose credit or cost leaves
it one or two planes does. At a depth of 2 such a connection falls to 4 words in 5
cycles on two planes and parks behind itself (measured by the bench's directed and
credit runs with the depth set to 2). With every MAC taking words at 200 Gb/s line
rate, preamble and gap included, and packets of 64 to 127 bytes (bench run
``test=line_rate``), the block makes 1,000 selections per kcycle at a depth of 4 and
999 at a depth of 2 when each connection may use all eight planes, and 996 against
944 when each connection is confined to one or two planes (64 connections spread
evenly over the planes, half of them on one plane and half on two). The depth therefore stays
at the planned 4, although 2 would bring the block about 1,500 cells nearer the
planned 50,000.

Through-bus
-----------

``thru_in`` passes two plain registers, with no reset and no enable, to ``thru_out``,
exactly two cycles later. Station 1 stands at the west end of the macro rows and
station 2 at the east end.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything but the AHB slave, its register file and the AHB side
of the crossing. Configuration crosses to the core by a toggle handshake with held
data, and so do commands. Status and command results cross back the same way.

Each reset is synchronized in its own domain by ``psb_reset_sync`` and clears that
domain's logic with a synchronous reset, because ASAP7 scan flops have no
asynchronous reset. Either reset also clears both sides of every crossing, so no
handshake is left half done.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - All core state is cleared: pipeline, park queue, trackers, skid buffers, plane
       states (down is not used: every plane starts up), crossings. ``desc_ready`` and
       ``fb_ready`` are 0. After the reset ends, the core waits for the configuration
       copy, writes every row of all 16 banks with the initial credit (128 cycles),
       then quiesces for ``QUIESCE`` cycles with ``fb_ready`` at 1, discarding every
       event, and ``desc_ready`` at 0. Feedback from before the reset can therefore
       not act on packets sent after it. AHB registers keep their values. Core
       registers answer with ERROR until the banks are initialized. A command in
       flight is lost: ``CORE_STATUS[2]`` clears, ``RECORD_DATA`` is not updated, and
       a command write held in wait states completes, with OKAY or ERROR, without
       effect. ``CORE_STATUS[0]`` shows that the core was reset.
   * - ``ahb_rst_n`` alone
     - The AHB register file returns to its reset values and the crossings are
       cleared. A command that the core has not yet taken is lost. One that it has
       taken still runs, and a record command's result is then dropped. A new
       command waits at the core side of the crossing until that command has
       completed, so every read returns the record that it names. The core keeps its
       state, but drops ``desc_ready`` and ``fb_ready`` until the configuration copy
       of the reset values arrives, and then runs with it.
   * - Both
     - As ``core_rst_n`` alone, with the AHB registers at their reset values.

The clock tree of ``core_clk`` starts at a BUFx24 root beside the clock port and
runs to the middle of the sinks' box, where an H-tree of three levels, each of four
branches, ends in 64 taps of about 33 x 18 um. No tree wire is longer than 40 um,
so the trunk has repeaters of its own, and a tap with more than 12 loads gets a
second buffer. Each tap drives leaves of at most 16 sinks within 25 um. A leaf of
free-running registers is driven by a BUFx12f buffer and a leaf of gated registers
by a copy of its clock gate (ICGx5) with the same enable and test enable, placed at
the leaf's centre. Every register is therefore the same number of stages from the
root, and no gate drives a tree of its own. ``ahb_clk`` is built the same way with
one level of four taps. The SRAM clock pins are connected to the nearest leaf, so that a memory is clocked
with the registers that read it. After the tree is built, a leaf whose slowest clock
pin is over 50 ps at the slow corner gets a second buffer on the same net, which
takes the far half of its sinks. The port budgets count from the mean clock arrival,
so every register behind a data input or ahead of a data output is moved to a leaf
within 40 um whose sinks arrive within 20 ps of the mean, where one with room exists
(the sign-off allows 5% of the period, 55.5 ps). The clock slew limit of 60 ps is
judged at the typical corner, where the routed slew of run signoff-4 was 0.77 of the slow corner's (median over the pins above 50 ps).

Minimum reset length. The synchronizers take two cycles of their own clock and the
other domain's copy of the reset takes two more of the other clock. A reset held
for 16 ns (at least four cycles of either clock, with margin for the synchronizer
stages and the crossing's clear) clears every register, pipeline and handshake of
both domains. Both resets must be at least 16 ns long.

``test_mode`` bypasses the reset synchronizers (the reset pin drives the
synchronized reset directly) and enables every clock gate. Registers with an enable
are clock gated by gates with a test enable.

Full scan uses 16 chains, stitched by location after placement. After the clock
tree is built, the flops of each domain are ordered again leaf buffer by leaf
buffer and cut into the same chains with the same lengths, so that most links
launch and capture on one buffer. Every flop is an SDFHx1, whose only output is
inverted, so each stage of a chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_in[14]``
     - ``core_clk``
     - 785 to 790 each
   * - ``scan_in[15]``
     - ``ahb_clk``
     - 317

A synchronizer's second stage follows its first stage on the chain, so the first
stage drives nothing else. No chain changes clock, so none needs a lockup latch. In
shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``psb_sram_2p_128x64``
     - ``fakeregfile_128x64``: one read port, one masked write port
   * - ``psb_sram_1p_256x64``
     - ``fakeram_256x64``: one read or write port
   * - ``psb_clock_gate``
     - latch-based clock gate with test enable
   * - ``psb_sync``
     - two-stage synchronizer
   * - ``psb_reset_sync``
     - reset synchronizer with test bypass
