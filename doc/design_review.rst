Design review
=============

The plan of Torugart-PSB was reviewed against the statement of work before any
design work, by working concrete cases through it. Each fault below was shown with
a failing case, and the plan was fixed. A second reading of the plan and the
requirements added the cases P1 to P6. The protocol models found M1 to M4, and the
checks and runs of the netlist and layout found G1 and G2. The last column names the test or run that
covers each fault. A test that has not yet run, or does not yet pass, says so.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - For descriptor m, a merge at G of the writes up to m-3 and at X of m-1 loses the
       debit of m-2. One connection with 10 credits on its best plane then sends 15.
     - Every write between a record's read and its own write is merged exactly once
       (G, S, X). A debit writes only the credit field through the bit mask.
     - bank-pipeline model (passes); bench run ``test=credit`` (passes)
   * - R2
     - serious
     - One connection sprayed at line rate reads its macro in every plane each cycle.
       Feedback for it can never issue, so ``fb_ready`` falls and the rate is bounded by 2/3.
     - An event on the row being read takes that read and merges its write with the
       debit. Other events wait at most 16 cycles, then the intake skips a cycle. The
       worst-case rate is 0.5 selections a cycle.
     - bench runs ``test=workload``, ``test=rate`` and ``test=worst`` (pass)
   * - R3
     - serious
     - Holding the pipeline for a connection out of credit blocks all others, loses a
       write, or deadlocks.
     - No stage holds. A descriptor with no eligible plane is parked and re-enters
       through the intake. Each connection keeps its order.
     - bank-pipeline model (passes); bench run ``test=park`` (passes)
   * - R4
     - serious
     - Two back-to-back selections of different connections both see the last ring slot
       of plane 3, and the ring holds 257.
     - The late term in X covers ring and skid space as well as credit.
     - bench run ``test=ring`` with its ring assertion (passes)
   * - R5
     - serious
     - A cumulative ACK of slot 11 frees slot 10, which is not acknowledged. A drain then
       skips it and the packet is lost.
     - An ACK carries a base tag and a bit map of slots. Each plane keeps a vector of
       acknowledged slots; the head advances over it and the drain skips it.
     - plane-protocol model (passes, cut down as doc/models.rst says); bench run ``test=drain`` (passes)
   * - R6
     - serious
     - Without a lap bit, a late ACK of a drained packet retires a new packet in the same slot.
     - The tag is 9 bits, slot and lap. An ACK must arrive within one lap.
     - plane-protocol model (passes, cut down as doc/models.rst says); bench run ``test=drain`` (passes)
   * - R7
     - serious
     - A reset of one domain leaves a crossing half done, and the other side takes a stale
       toggle as a new transfer. A core reset alone loses the configuration.
     - Either reset clears both sides of every crossing. After either reset the whole
       configuration is copied to the core before it accepts traffic.
     - bench runs ``test=reset`` and ``test=crossing`` (pass)
   * - R8
     - minor
     - Emptying the skid buffer at draining drops ``plane<p>_valid`` without a handshake.
     - The port register keeps its word until it is taken.
     - bench run ``test=drain`` (passes)
   * - R9
     - minor
     - Station slabs of 576 flops do not fit into one-eighth columns.
     - Columns of about 29.4 um and station slabs of about 4.5 um at the two ends.
     - placement run and ``scripts/check_floorplan.tcl``
   * - R10
     - minor
     - A three-level comparator tree for the argmax takes about 1,170 ps at the slow corner.
     - Flat argmax with all pairs compared in S.
     - placed timing of the X stage (runs/)

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - A lost packet is never acknowledged, so its slot blocks the head and the ring of
       its plane fills for good.
     - A LOSS event carries the lost packet's tag and credit. The slot is retired and
       the credit returned.
     - bench run ``test=ring`` (passes)
   * - P2
     - serious
     - Descriptors accepted while the last park entries fill are still in the pipeline
       and find no free entry at X.
     - Every descriptor reserves a park entry when it enters the intake register. The
       queue has 16 entries.
     - bench run ``test=park`` (passes)
   * - P3
     - serious
     - Traffic on connections 0 to 255 reads macro 0 of every plane, so feedback needs a
       skipped cycle almost every time and the rate halves.
     - The macro is chosen by the parity of the connection number.
     - bench run ``test=rate``, connections 0 to 255 (passes)
   * - P4
     - serious
     - Credit spent on a failed plane never returns, so a restored plane keeps zero credit.
     - An up command rewrites every record of the plane with the initial credit.
       Credit of packets sent before the restore is discarded.
     - bench run ``test=drain`` (passes)
   * - P5
     - serious
     - With all planes draining, reissued words have nowhere to go and no plane reaches
       down, so none can come up again.
     - The up command is accepted in draining. The plane's mask bit is cleared in every
       parked entry when it comes up.
     - bench run ``test=drain`` (passes)
   * - P6
     - serious
     - After a core reset alone, ACKs from before the reset match the new packets' slots
       and laps.
     - After a core reset the core accepts and discards feedback for a configured
       quiesce time before it accepts descriptors.
     - bench runs ``test=reset`` and ``test=crossing`` (pass)

Cases found by the protocol models
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - An AHB record write of credit 0 lands at edge E+4 of a descriptor on the same
       record, and X debits the credit read before it, so the credit wraps.
     - X takes its credit term and the written credit from any feedback update of
       edge E+4 on the same record.
     - bank-pipeline model (passes); bench run ``test=park +then=models`` (passes)
   * - M2
     - serious
     - A ring slot freed between S and X, just as a descriptor parks, is the wake that
       it waits for, and the connection stays parked for good.
     - Wakes that arrive while a descriptor is in the pipeline are kept.
     - bank-pipeline model (passes); bench run ``test=park +then=models`` (passes)
   * - M3
     - serious
     - An ACK may arrive until its slot is reused twice, but the credit floor lasted one
       lap, so an old ACK returned credit on top of the restored credit.
     - The floor holds for 512 tags.
     - plane-protocol model (passes); bench run ``test=park +then=models`` (passes)
   * - M4
     - minor
     - A word held in the port register through several drains and restores is sent
       after the floor has lapsed, and its ACK returns credit once.
     - None yet. The specification lists the case.
     - plane-protocol model with ``--strict`` (fails, as expected)

Cases found on the netlist and the layout
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - In a four-state simulation of the synthesized netlist, the AHB slave's hold
       flag and its two-bit age start unknown. The age counts up from X and stays X,
       so ``ahb_hreadyout`` and ``ahb_hresp`` stay unknown after reset, the
       configuration copied to the core becomes unknown, and ``desc_ready`` follows.
     - The age is a three-bit thermometer code, filled with a one on every reset
       cycle without a new hold, so it is known three cycles into any reset. A hold
       still lasts three cycles, as before.
     - ``scripts/reset_xcheck`` (passes on the synthesized netlist of 056ed21); all
       bench runs (pass)
   * - G2
     - serious
     - The feedback unit's credit rule selects the event plane's floor and tail from
       the eight trackers, which sit in the plane columns across the die, subtracts
       both from the tag, compares, and writes the result into the event queue in
       the same cycle. Run signoff-3 misses setup by 74.9 ps on this path after the
       clock tree and by 290.4 ps on global-route parasitics
       (``u_pipe.u_feedback.mark_plane`` to ``u_pipe.u_feedback.data``). On the
       routed layout of run signoff-4 it is the worst path at sign-off, -71.6 ps.
     - None merged. Copies of every tracker's floor, tail and floor-active bit,
       registered beside the feedback unit and kept equal to the trackers' own by
       the registered insert strobe, took this path to -24.9 ps after the clock tree
       in a trial on branch ``g2-credit-rule`` (all bench runs pass, 1,688 more
       cells). Run signoff-4 misses setup by nearly as much in the trackers, the
       intake entries and selection, so the change waits for a fix of those.
     - signoff slack (fails)
   * - G3
     - serious
     - The selection's one-cycle loop decodes the registered decision (``w_plane``)
       and compares the W and update connections against S before the credit merge,
       the lane base choice and the saturating lane adders. Run signoff-4 misses
       setup in ``u_pipe.u_select`` by 58.5 ps after routing (192 endpoints). At
       placement on main's RTL the unit misses by 64.7 ps at 112 endpoints
       (``w_plane`` to ``lx_alone_choice``, ``u_conn`` to ``x_credit_left``,
       ``w_dispatched`` to ``u_record`` and ``tail``).
     - The decision is also held one-hot (``w_taken``), and the connection matches
       of S and of the lane record are registered a cycle early from the registers
       that load both sides. The credit is subtracted from each source before the
       pick, eligibility is folded into now and after terms in S, both next ring and
       skid counts are formed ahead of the taken bit, and the debit match is the
       last mux of the lane base. The bank write enables have registers of their
       own. Outputs are unchanged cycle for cycle. At placement the unit misses by
       10.2 ps at 15 endpoints (``u_fields`` to ``lx_alone_choice``) with 772
       more cells, measured before the bank enable registers were split off. The
       split and the clock tree are not yet measured.
     - all bench runs (pass); signoff slack (fails)
