Design review
=============

The plan of Torugart-PSB was reviewed against the statement of work before any
design work, by working concrete cases through it. Each fault below was shown with
a failing case, and the plan was fixed. A second reading of the plan and the
requirements added the cases P1 to P6. The protocol models found M1 to M4, and the
checks and runs of the netlist and layout found G1 to G9 (G4 in the sign-off's
reseeded workload), and the runs of the full-size flow F1 to F5. The last column names the test or run that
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
     - From the restore until the held word is taken, its dispatch returns no freed
       skid entry, so the tail stays within ``2 * SKID_DEPTH - 1`` tags of the word's
       tag and the floor refuses its credit. The word is not dropped, because a
       raised plane port must hold its word until it is taken. A restore epoch on
       the word would not help either, because an ACK carries only the tag.
     - plane-protocol model, run ``plane.port`` (passes) and ``plane.port.fault``
       without the fix (fails); bench run ``test=port_held``, which builds the case of
       ``tests/cases/m4_port_register_trace.txt`` on plane 2 (passes; fails on the RTL
       before the fix); reference model test
       ``test_counterexample_4_held_word_returns_no_credit`` (passes; fails on the
       model before the fix)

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
     - The feedback unit registers the floor, tail and floor-active bit of all eight
       trackers beside its queue, so the cross-die wire ends in a register, with no
       added latency. A tail steps only at the edge after its tracker takes an
       insert, and by one. The copy adds that step, taken from the selection's W
       register, so it equals the tracker's tail in every cycle. The floor-active bit
       falls only at the step that brings the tail back to the floor, and the copy
       clears at that step too. A floor changes only at a restore start, and its copy
       is then one cycle late while the plane is restoring, when the rule refuses
       credit anyway. The event fields load only on an accepted event, apart from the
       mark registers. The event plane selects with a one-hot copy, the window is
       tested with three compares in parallel, whether the credit is zero is
       registered with the event, and every free slot loads its fields by position
       (first free slot for the event, second for a command), so the rule's outcome
       reaches only the valid bits and the ready mux. Refused credit is cleared at
       the lane.
     - every bench run (passes); ``make cts`` on commit cb5975b: the unit's worst
       setup slack is +14.4 ps at placement and -0.5 ps after the clock tree, on
       another path (G3), and the rule's own path is no longer among the unit's
       worst
   * - G3
     - serious
     - The feedback queue picks its issue from the plane state and the restore
       flags, which come from the health unit and the restore counters across the
       die, and then muxes 50 bits of the picked entry into the lane registers. On
       the placed database of commit b63aa99 the unit misses setup by 54.6 ps
       (``u_health.restore_start[4]`` to ``u_pipe.u_feedback.lane_valid``, 134
       endpoints of the unit failing).
     - Drop and hold use the plane state and restore flags of the previous cycle,
       registered in the feedback unit. The specification states the effect, which
       is that of an issue one cycle earlier. The lane's kind and data are muxed a
       cycle after the pick from the registered pick, since the selection registers
       them before use and an issued entry is not loaded again in that cycle. The
       queue count is taken from the valid bits.
     - every bench run (passes); signoff slack (open: after the clock tree the unit
       still misses by 0.5 ps from ``u_intake.i_macro`` through the pick to
       ``u_pipe.u_feedback.skip``, against an aim of +40 ps)
   * - G4
     - minor
     - The reseeded uniform workload (seed 3) gives 999 selections per kcycle. An
       event waits 16 cycles in a run of descriptors that read its macro, while the
       few cycles that reach that macro serve older events of the same macro, and
       the intake then skips a cycle. The queue already issues the oldest entry that
       can go, so the wait was queueing and not starvation. Over seeds 1 to 120, 19
       runs give 999.
     - An entry counts only the cycles that end a run of three in which its macro
       was not reached. An empty R does not reach it, so the worst pattern runs as
       before (667 selections and 333 events per kcycle). The wait bound becomes
       about 40 cycles, as the specification derives.
     - bench runs ``test=workload`` with seeds 1 to 5 and ``test=rate`` (1000
       selections per kcycle, pass); ``test=worst`` (pass, unchanged); seeds 54 and
       92 of 1 to 120 still give 999 (open)
   * - G5
     - serious
     - Run signoff-4 misses setup at SS at 489 endpoints of the trackers, by up to
       64.2 ps. On placement with the flow SDC, 770 tracker endpoints fail, worst
       -76.1 ps. Each worst path reads one of the 256 acknowledged bits through a mux
       whose select is a pointer with a deep buffer tree, and then updates that
       pointer: ``drain_ptr`` to ``drain_ptr``, and ``head`` to ``head`` and
       ``count``. The grant into the acknowledged bits also waited on the 9-bit
       compare of ``drain_ptr - head`` with ``count``. Synthesis had merged the eight
       trackers' ``word_q`` into one register, so the insert decode started across the
       die.
     - The head's and the drain walk's acknowledged bits come from lookahead
       registers, loaded from the stored bits with this cycle's insert, mark and grant
       added by compares. ``drain_depth`` is a register of its own, the mark is
       registered beside each tracker (an ACK now takes three cycles there), and
       ``word_q`` loads only on its own plane's insert. The walk acts on a slot in the
       second cycle after reaching it. The change adds 4,771 cells (76,233 after
       synthesis, against 71,462).
     - All bench runs (pass, figures unchanged). On placement two tracker endpoints
       still fail, worst -32.2 ps (``drain_select_n`` to ``drain_acked``, the select
       tree of the walk's read), and 98 acknowledged bits fail on paths from
       ``test_mode``, which the function mode holds at 0. After the clock tree no
       tracker endpoint fails, and the worst is +3.0 ps (``u_health.state`` to
       ``drain_select_n``, the plane state through the walk's pointer load), short
       of the +40 ps that routing needs.
   * - G6
     - serious
     - Run signoff-4 misses setup by up to 70.2 ps on 439 endpoints of the park
       entries (``u_intake.entry[*]``). The worst path of a later run goes from
       ``u_intake.offer[3]`` to ``u_intake.entry[7].desc[42]``: the sampled reissue
       offer passes the round robin, an 8-to-1 mux of the tracker words and the
       choice between reissued and new word, and then fans out to the descriptor,
       mask and age bits of all 16 entries. Their enables wait for the allocation
       decision, which starts at ``u_intake.valid``. At placement on the frozen
       RTL, 1,020 intake endpoints fail, the worst by 72.8 ps.
     - A reissued word is written into its entry from the staging register when it
       enters the intake register, and a new one into the free entry every cycle.
       The free entry is marked newest in the age matrix every cycle, and the
       intake register loads every cycle. The round robin picks one-hot, the table
       keeps each entry's macro bit, the debit is added after the intake register,
       the free entry is found by a reduction for each bit instead of an
       increment, and whether an entry has a parked blocker is registered from
       next state. The ports are unchanged cycle for cycle. Synthesis gives 72,628
       cells instead of 71,462.
     - all bench runs (pass); intake slack in the whole-chip flow, which is not yet
       met. At placement one endpoint fails (``u_intake.i_desc[51]``, -10.7 ps,
       after the fan-out of the retry pick). After the clock tree 28 fail, the worst
       by 27.0 ps from ``u_intake.offer[3]`` to ``u_intake.staged_desc[40]``, whose
       clock arrives 153 ps earlier than the offer register's. Signoff slack has
       not yet run.
   * - G7
     - serious
     - In the gate-level bench runs of signoff-4 from the seed-2 and all-ones starts,
       the bench's clock started late and shifted the stimulus of ``test=credit``.
       A connection with one eligible plane then parked behind its own skid
       reservations, and its parked descriptors re-entered one every 8 cycles,
       because each waited until every older one of its connection was dispatched.
       13 were still parked at the quiet limit of 1,200 cycles. The RTL fails the
       same way with the core clock started 0.7 to 1.0 ns late.
     - A woken parked descriptor re-enters as soon as no older one of its
       connection is still parked, so the parked descriptors of a connection
       re-enter one a cycle in age order (specification, Intake and park queue).
       The order rule at X holds back each one behind an older one that parks
       again. With the clock started 0.8 ns late, no descriptor of the connection
       stays parked longer than 4 cycles, against 112 before.
     - bench run ``test=credit_one_plane``, which drives 240 descriptors of a
       connection with credit on one plane only (passes, 481 selections per kcycle;
       fails on the RTL before the fix); all bench runs (pass); bank-pipeline model
       (passes), and run ``pipe.order.fault``, in which X holds a descriptor back
       only behind a parked blocker (fails)
   * - G8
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
   * - G9
     - serious
     - The worst setup path of signoff-10 and signoff-12 runs from
       ``u_pipe.u_select.ld_conn[0]`` through five buffer stages and about 330 ps
       of wire to the lane record multiplexers of all eight banks and on to
       ``lg_record`` (-35.8 ps at SS in signoff-12, 8 endpoints under +10 ps).
       Each bank registers its lane half select (``d_lane_half``) from
       ``lane_conn[0]`` on the same edge as ``ld_conn``, so Yosys merged the nine
       equal registers into one that drove 513 loads across the die. The eight
       banks' ``d_lane_macro`` were merged into bank 0's in the same way.
     - Both bank registers are in a process with a ``keep`` attribute, and so is
       ``ld_conn``. Yosys 0.69 leaves equal registers apart when both carry
       ``keep``, but merges an unkept one into a kept one, so without the keep on
       ``ld_conn`` its bit 0 would be taken from one bank's copy. Each bank's
       copies now drive only its own multiplexers (64 loads for the half
       select, 128 for the macro select), and ``ld_conn[0]`` drives only
       ``lg_conn[0]``. Synthesis gives 13,275 registers (15 more) and 77,537
       cells against 77,454 (study sel-2). With the half select kept alone (study
       sel-1), bank 0's merged macro select limited the same endpoints at
       placement (+157.9 ps). Other registers that synthesis merges across units
       keep their margin at sign-off in signoff-12: the read half select
       (+118.5 ps), the read macro select (+206.4 ps), the read valid (+651.4 ps)
       and the feedback unit's ``insert_seen_plane`` with the selection's
       ``h1_debit_plane`` (+252.3 ps).
     - all bench runs and the gate-level bench on the synthesized and placed
       netlists (pass); equivalence and RTL match against the placed netlist
       (pass), all in study sel-2. At placement the 32 ``lg_record`` endpoints
       have +441.4 ps with ideal clocks, against +151.1 ps on the placed database
       of signoff-12. Slack after the clock tree and routing is not yet measured.
   * - G10
     - serious
     - The ``plane*_ready`` inputs reach the dispatch's ``pending`` counter and
       ``free`` pulse through the owed adder, its zero test and the decrement: 12
       cells and 380 ps from the port at SS, after an input budget of 610 ps. In
       signoff-13, ``plane4_ready`` to ``u_plane[4].u_dispatch.pending[2]`` misses
       setup by 20.1 ps at sign-off with three more input endpoints under zero, and
       the tree stage delays these registers to gain setup, which puts them beyond
       the port skew limit (F7).
     - The dispatch computes the state after its port register for both values of
       ``take`` as kept wires and selects with ``take`` last, so ``port_ready``
       reaches each register through one multiplexer. Outputs are unchanged cycle
       for cycle.
     - Yosys equivalence of the module against the previous one (proved); bench 16
       of 16, coverage and mutants (pass; one new survivor on an index bit that is
       always 0), study lat-1 (runs/taps_and_ports.rst); the tree stage of the new
       netlist delays no port register and ends at -13.4 ps of setup (-28.2 ps in
       signoff-13); run signoff-14 at sign-off: every input path meets setup at SS
       but ``plane5_ready`` to ``u_plane[5].u_dispatch.head[0]`` (-5.1 ps, against
       -20.1 ps worst in signoff-13), and the function checks pass
       (runs/signoff_14.rst)

Cases of the full-size flow
---------------------------

These cases come from the runs signoff-9 to signoff-12, which left the block open
on setup, hold, slew and the clock tree, and took about 8.5 hours from an empty
build folder. Each fix names the study that measured it. signoff-13 is the first
flow run with F1 to F5, and ``runs/signoff_13.rst`` gives how far it got; F6 and F7
come from its reports, and signoff-14 is the first run with them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - Hold repair put 15,457 BUFx2 into signoff-12, about 15% of its 105,005
       instances: on the memories' write inputs and the through-bus port paths,
       which need several buffers each, and 5,128 on scan links. They cost area
       in a frozen outline and routing time (detailed routing 12,056 s in
       signoff-9, with 44,272 markers after its first pass).
     - Hold repair takes the kit's hold buffers (HB*xp67), which the flow's bar on
       weak cells had kept out. An HB4xp67 gives about 2.6 times a BUFx2's delay
       at FF for 1.4 times its area.
     - study hb-1: 6,123 hold buffers after the tree stage, 95,671 instances, 60%
       utilization (61% before); run cts-13a with the scan order below: 4,659;
       run signoff-13 with every fix: 5,328 after global route, 97,526 instances,
       detailed routing in 3,441 s with 8,221 markers after its second pass (14%
       in hold-buffer clusters)
   * - F2
     - serious
     - The scan chains were stitched by location before the tree, so 7,642 of
       13,244 links joined registers on different leaf buffers, and every one of
       the 5,089 hold buffers on scan inputs sat on such a link. The last hold miss
       at sign-off (-0.134 ps at FF, signoff-10) is a scan link whose capture
       register is clocked 76 ps after its launch register.
     - After the tree the chains are ordered leaf by leaf, with the same
       membership, lengths and ports (``flow/scan_order.tcl``). Scan links are
       repaired to 15 ps of hold, the margin that routing took on 95% of the links
       across leaves.
     - study scan-1: 11,620 links on one leaf, 1,221 hold buffers after the tree
       stage (5,149 before); ``make scan-sim`` passes on its netlist;
       ``make test-scan-order`` (fails on an open scan input); run signoff-13: hold
       met at every corner at sign-off, +1.5 ps at FF
   * - F3
     - serious
     - Global route repaired setup with no margin on estimates that read the worst
       path at -38.9 ps, while the extraction of the routed block read -107.3 ps
       (signoff-9). The detailed routes carry 1.6 to 2.9 times the cuts of the
       global routes, and the loss grows with fanout.
     - The estimate's M3, M4, M6 and M7 values are fitted to the extraction
       (``flow/layer_rc.tcl``), and global route repairs setup to 20 ps, which
       covers 90% of the worst 200 endpoints' remaining error. Hold is repaired
       again on the global routes, to 5 ps.
     - study rc-1: mean error of the worst 200 endpoints -10.9 ps (-45.8 ps
       before); run signoff-13: setup -34.8 ps at global route and -37.7 ps on the
       routed extraction of the same netlist
   * - F4
     - serious
     - Clock gates whose registers spread over the die each drove a deep tree of
       their own, and the tree builder delayed every other register to the same
       depth: 11 to 18 cells and 374 ps of mean insertion at SS, with 5% OCV on the
       unshared part. 40 port registers were more than 55.5 ps from the mean at SS
       and 9 clock pins over 60 ps of slew at TT (signoff-10).
     - The flow builds its own tree (``flow/clock_trunk.tcl``): a root at the port,
       a trunk to the middle of the sinks and an H-tree of 64 taps, leaves of 16
       sinks within 25 um, and a copy of its clock gate for every gated leaf.
     - study h_tree: mean arrival at SS 343.0 ps (393.1 ps before), setup skew
       143.7 ps (273.0 ps) on the tree's estimates; run signoff-13 at sign-off:
       every register clock pin under 60 ps at TT (48.7 ps), the gate-level bench
       passes with the gate copies, but 79 port registers at SS (16 at TT, 15 at
       FF) are more than 55.5 ps from the mean, the worst 81.3 ps behind a port
       delay buffer (open)
   * - F5
     - serious
     - The routed ECO took 11,707 s (signoff-10), because routing only its own
       nets stopped on DRT-1231 at untouched flop pins, and every signal net was
       routed again. Its second setup call looked 10.6 ps worse on the resizer's
       own figures and was kept.
     - The Vt swaps run first, on the routed database, and the routed ECO stops at
       once when nothing misses. Each setup call of the ECO is judged on the
       extraction read again, and undone when it loses. A fresh pin access after
       an ECO moved the access points of 15 untouched pins in rows of abutting
       cells that gained a new cell. After signoff-13, the Vt ECO puts back any
       size change of its setup calls (study vt-6 found one, which its layout check
       refused), and a setup miss alone no longer starts the routed ECO, which in
       signoff-13 gained 3.0 ps of setup for 4,231 s.
       The hold swaps end with the launching register of an endpoint that its
       data path's swaps leave under the margin: signoff-15's worst hold miss at
       FF (-2.9 ps) was a scan link from ``acked[194]`` QN straight to
       ``acked[210]`` SI, with no cell between them to swap.
     - study eco-inc-4: the second call gains 46 ps on the extraction; routing
       only the ECO's nets is still open (``runs/eco_incremental.rst``); run
       signoff-15: the Vt ECO of ea6bfd6 took hold on its extraction from -14.4
       to +3.0 ps with 33 cells (hold +2.7 ps at FF at the release sign-off; runs/signoff_15.rst)
   * - F6
     - serious
     - The H-tree's branches look alike to the tree stage, which times them at M5's
       RC along their Manhattan length, but their global routes differ: in
       signoff-13 a 31 um hop of the left half routed 108.6 um, and at sign-off the
       registers below the left half arrive 70 to 90 ps after those below the right
       half (means 419.7 and 440.6 ps against 366.0 and 350.7 ps at SS). 734
       registers are more than 55.5 ps after the mean, and the worst setup path
       (-34.7 ps) is launched 137.7 ps after its capture.
     - Right after its first global route, the global route stage feeds every tap
       whose registers arrive more than half a step before the 90th percentile of
       the taps' mean arrivals through a chain of trunk buffers at its own place, in
       two passes, each routed and timed again, in a session of its own ahead of
       the stage's global route and repairs (a repair in the same session stopped
       on EST-0104). Each tap is balanced with the siblings that the tree stage
       split off it; the version in signoff-14 took the named taps alone.
     - studies tb-0 and tb-1 (runs/taps_and_ports.rst); run signoff-14 with the
       named taps alone: at sign-off the four level-1 branches' traced registers
       arrive at 387.7, 397.2, 396.2 and 409.9 ps at SS, 1 register is more than
       55.5 ps after the mean and 7 before it (734 and 257 in signoff-13), 4 port
       registers exceed the limit at SS by up to 0.55 ps (open), and the worst setup
       path runs between two split siblings that the balance left out
       (runs/signoff_14.rst); run signoff-15 with the siblings: every port register
       within 39.2 ps of the mean at SS, setup +8.5 ps at SS at sign-off.
       Studies gx-1 and tk-1 found that the stage's second session routes the
       trunk afresh, so the spread of the taps' means grew from 36.9 ps on the
       balance's routes to 69.6 ps at the end of the stage in signoff-15
       (runs/estimate_gap.rst, runs/tap_balance_routes.rst; open)
   * - F7
     - serious
     - The tree stage judged a register behind an input on its early arrival, a
       tenth below its late one, so input registers at the mean got two or three
       delay buffers: 748 registers behind 192 buffers in signoff-13, whose worst
       port register (``u_plane[3].u_dispatch.pending[0]``) arrives 81.3 ps after
       the mean at SS, and whose global route left hold at -33.3 ps on
       ``plane3_ready`` into ``pending[1]``.
     - Port registers are judged on their late arrival, as the port skew limit
       judges them, and get only the buffers that keep them short of the mean
       (rounded down). G10 gives the input paths the setup that the delay bought.
     - study lat-1 and run signoff-14: no port register delayed; at sign-off 4 of
       2,036 port registers exceed the limit at SS (79 in signoff-13), the worst
       early by 56.1 ps, and none at TT and FF (runs/signoff_14.rst)
