Torugart-PSB interface
======================

This page specifies what is seen at the ports and registers of ``torugart_psb``.
It is written to be verified from. Internal structure is in the specification
(``doc/spec.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.111 ns (900 MHz). Clocks every port except the AHB slave.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin, at least 16 ns long.
   * - ``ahb_clk``
     - in
     - AHB fabric clock, 2.0 ns (500 MHz), asynchronous to ``core_clk``. It may stop while the core runs.
   * - ``ahb_rst_n``
     - in
     - AHB reset, active low, asynchronous at the pin, at least 16 ns long.

In ``shift`` mode both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are 1.

Ports
-----

All ports other than the AHB slave are sampled and driven on the rising edge of
``core_clk``. Every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``desc_valid``
     - 1
     - in
     - A descriptor is offered on ``desc_data``. It may fall before the transfer is accepted.
   * - ``desc_data``
     - 64
     - in
     - Transmit descriptor (format below).
   * - ``desc_ready``
     - 1
     - out
     - The block accepts a descriptor at an edge where ``desc_valid`` and ``desc_ready`` are both 1.
   * - ``fb_valid``
     - 1
     - in
     - A feedback event is offered on ``fb_data``. It may fall before the transfer is accepted.
   * - ``fb_data``
     - 64
     - in
     - Feedback event (format below).
   * - ``fb_ready``
     - 1
     - out
     - The block accepts an event at an edge where ``fb_valid`` and ``fb_ready`` are both 1.
   * - ``plane<p>_valid``
     - 1
     - out
     - Plane port p (0 to 7) offers a plane word. Once raised it stays 1 with ``plane<p>_data`` stable until taken.
   * - ``plane<p>_data``
     - 64
     - out
     - Plane word (format below).
   * - ``plane<p>_ready``
     - 1
     - in
     - The plane's MAC takes the word at an edge where valid and ready are both 1.
   * - ``thru_in``
     - 576
     - in
     - Through-bus of the neighbouring payload path.
   * - ``thru_out``
     - 576
     - out
     - ``thru_in`` delayed by exactly two ``core_clk`` cycles, with no reset and no enable.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - AHB-Lite slave inputs on ``ahb_clk``.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 
     - out
     - AHB-Lite slave outputs on ``ahb_clk``.
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - 
     - in
     - Scan controls. ``test_mode`` is 0 in functional use.
   * - ``scan_out[15:0]``
     - 16
     - out
     - Scan chain outputs. 0 in the RTL; the chains are stitched after placement.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:55
     - reserved
     - Must be 0. The block replaces these bits with the tracker tag.
   * - 54:46
     - ``conn``
     - Connection, 0 to 511.
   * - 45:32
     - ``length``
     - Packet length in bytes, 0 to 16383.
   * - 31:16
     - ``seq``
     - Sequence number, carried unchanged.
   * - 15:0
     - ``handle``
     - Buffer handle, carried unchanged.

The debit of a packet is ``ceil(length / 64)`` credit units (one unit is 64 bytes),
so 0 to 256 units.

Plane word
----------

The plane word is the descriptor with bits 63:55 replaced by the tag.
Bit 63 is the lap bit and bits 62:55 are the slot of the plane's tracker ring
that holds the word. A reissued descriptor carries its new plane's tag.

Feedback event
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:61
     - ``type``
     - 0 ACK, 1 ECN, 2 RTT, 3 LOSS, 4 PLANE_DOWN. Codes 5 to 7 are accepted and ignored.
   * - 60:58
     - ``plane``
     - Plane of the event.
   * - 57:49
     - ``conn``
     - Connection of the event (ACK, ECN, RTT, LOSS).
   * - 48:40
     - ``tag``
     - ACK: base tag (lap, slot). LOSS: tag of the lost packet.
   * - 39:16
     - ``map``
     - ACK: bit i acknowledges the slot ``tag + i`` (modulo 512 over lap and slot). Unused otherwise.
   * - 15:0
     - ``credit``
     - ACK and LOSS: credit units returned to (plane, conn).
   * - 7:0
     - ``rtt``
     - RTT: the RTT sample (overlaps ``credit``).
   * - 0
     - ``marked``
     - ECN: 1 for a marked packet, 0 for an unmarked one.

Effects of each event:

* ACK. Each set bit of ``map`` whose slot is in flight on the plane with the same lap
  marks that slot acknowledged. Other bits are ignored. ``credit`` is added to the
  record's credit, saturating at 65535, if the credit rule below allows it.
* LOSS. The slot named by ``tag`` is retired as if acknowledged, if it is in flight
  with that lap. ``credit`` is returned under the same rule as an ACK's. The record's
  loss count, saturating at 15, and the plane's loss counter each increase by one.
  The record's loss count increases by one also when the credit is refused.
* ECN. A marked event increases the record's ECN score by one, an unmarked one
  decreases it by one, saturating at 15 and 0.
* RTT. The record's RTT score becomes ``(score + rtt + 1) / 2``, rounded down.
* PLANE_DOWN. The plane enters draining if it is up or suspect.

Credit rule. An event's credit is discarded when its plane is not up or suspect
(draining, down or restoring), and while the core is quiescing after a core reset.
After a plane is restored, credit of an ACK or LOSS whose tag was issued before the
restore is discarded; this holds until 512 tags have been issued after the restore.
ECN and RTT events, and the loss counts of a LOSS, for a plane that is not up or
suspect are discarded.

An ACK or LOSS must arrive before the slot of its packet has been reused twice,
that is within 512 tags of its packet on its plane. One reuse is told apart by the
lap bit. An event older than that can acknowledge a newer packet in the same slot.

Registers
---------

The slave has a 12-bit word-addressed space. Only 32-bit transfers (``ahb_hsize`` = 2)
are supported; any other size completes with an ERROR response, at every address.
Reads of unmapped addresses return 0, and writes to them are ignored, both with an
OKAY response. Bits outside the fields read 0, and writes to them are ignored.
Writes to read-only registers are ignored and reads of write-only registers return
0, with the response of any other access to that register.
Registers marked *core* reach the core logic through the clock crossing. An access
to a core register while the core is in reset, waiting for its configuration, or
initializing its banks completes with an ERROR response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50534201
     - Identification.
   * - 0x004
     - ``INIT_CREDIT``
     - RW
     - 0x00000100
     - [15:0] initial credit of every record, in credit units. A change that reaches the core while it fills the banks after a core reset, or while a plane restores, reaches only some of the records being written.
   * - 0x008
     - ``HEALTH_CFG``
     - RW
     - 0x000C1004
     - [7:0] suspect threshold, [15:8] draining threshold, [20:16] log2 of the loss window in cycles.
   * - 0x00C
     - ``COST_CFG``
     - RW
     - 0x00000002
     - [1:0] ECN shift: cost = RTT score + (ECN score << shift).
   * - 0x010
     - ``QUIESCE``
     - RW
     - 0x00001000
     - [19:0] cycles after a core reset during which feedback is accepted and discarded and descriptors are refused.
   * - 0x020
     - ``PLANE_CMD``
     - WO, core
     - 
     - [2:0] plane, [9:8] command: 1 up, 2 drain. Other codes are ignored.
   * - 0x024
     - ``PLANE_STATUS``
     - RO, core
     - 0x33333333
     - 4 bits a plane, plane p at [4p+3:4p]: 0 up, 1 suspect, 2 draining, 3 down, 4 restoring.
   * - 0x028
     - ``CORE_STATUS``
     - RO
     - 0x00000000
     - [0] core ready (initialized and not quiescing), [1] quiescing, [2] command busy.
   * - 0x030
     - ``RECORD_ADDR``
     - RW
     - 0x00000000
     - [8:0] connection, [14:12] plane.
   * - 0x034
     - ``RECORD_DATA``
     - RW
     - 0x00000000
     - Write data of a record write; after a read command, the record read.
   * - 0x038
     - ``RECORD_CMD``
     - WO, core
     - 
     - [1:0] 1 read, 2 write of the record named by ``RECORD_ADDR``. Other codes are ignored.

Configuration registers (``INIT_CREDIT`` to ``QUIESCE``) are held in the AHB domain and
copied to the core as one set after every write to any of them and after either
reset. A copy reaches the core within 16 ``core_clk`` cycles after the write's data
phase ends plus 4 ``ahb_clk`` cycles, and takes effect there in one cycle: every
unit uses the whole new set from the same cycle on. A write while traffic runs is
therefore allowed.

``PLANE_CMD`` and ``RECORD_CMD`` writes are posted. While an earlier command has not
completed in the core, a further write to either register is held with wait states
(``ahb_hreadyout`` = 0) until it has. ``CORE_STATUS[2]`` shows a command in progress.
A record read command updates ``RECORD_DATA``; software polls ``CORE_STATUS[2]``.

Record format (``RECORD_DATA``): [31:16] credit, [15:8] RTT score, [7:4] ECN score,
[3:0] loss count.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A selection and a feedback event on one record
     - Both take effect. The record's final value is as if they were applied in
       the order in which they reached the bank pipeline, and each is applied once.
   * - A selection and a feedback event on one row (connections c and c^0x101, which share a row)
     - Both take effect, in one masked write when they share the read.
   * - Two feedback events on one record
     - Applied in arrival order, each exactly once.
   * - AHB record access against traffic
     - The access enters the feedback queue as a command and is ordered with the
       events there. A read returns the record including every update applied
       before it. A write replaces the whole record and later updates apply on top.
   * - An ACK against the drain on one slot
     - Whichever reaches the slot first wins. An ACK that marks the slot before the
       drain reads it stops the reissue. An ACK after the drain has reissued the
       slot finds it retired and is ignored for that slot; the packet may then be
       delivered twice (see the specification).
   * - Reissued, parked and new descriptors at the intake
     - One enters per cycle, in the order reissued, then parked, then new.
   * - A new descriptor of a connection that has one parked
     - It is parked behind it and dispatched after it. Each connection keeps its order.
   * - Descriptors that wait for credit while no park entry is free
     - After 1,024 cycles in which a descriptor or a reissued word waited for an
       entry, the oldest parked descriptor is sent without debit (specification,
       Intake and park queue, Debit waiver).
   * - ``ahb_rst_n`` alone while the core holds a record command
     - The command still runs and its result is dropped. The next command waits
       until it has completed.
   * - The port register when its plane starts draining
     - The word in the port register stays until taken. Words behind it are dropped
       and reissued from the ring.
   * - A configuration write while traffic runs
     - Takes effect in the core as one set, in one cycle, within the bound above.
   * - A PLANE_CMD up for a plane that is up, suspect or restoring
     - Ignored.
   * - A PLANE_CMD drain for a plane that is draining, down or restoring
     - Ignored.
   * - A LOSS or PLANE_DOWN that reaches the threshold in the same cycle as a command
     - The command wins.
