Bank copies of the lane selects (sel-1, sel-2)
==============================================

The worst setup path at sign-off in signoff-10 and signoff-12 starts at
``u_pipe.u_select.ld_conn[0]``. In the synthesized netlist of signoff-12 that
register has no ``d_lane_half`` beside it in any bank. The nine registers load
``lane_conn[0]`` on the same edge, and Yosys (0.69, ``opt_merge`` on the flattened
design) kept one of them, so the half select of all eight banks came from the
selection. On the routed block the net reaches 513 loads through five buffer
stages, and 330 ps of the path's 983 ps is wire. The capture clock at
``lg_record`` arrives 52 ps before the launch clock.

Merged registers
----------------

The merges were read from a debug run of the flow's synthesis script up to
generic cells, which shows 57 merges of registers or register bits. Those below
span units or banks. The slack is the worst from the kept register at sign-off in
signoff-12 (SS, extracted).

.. list-table::
   :header-rows: 1

   * - Registers merged
     - Kept register
     - Slack (ps)
   * - ``d_lane_half`` of 8 banks, ``ld_conn[0]``
     - ``u_pipe.u_select.ld_conn[0]``
     - -35.8
   * - ``d_lane_macro`` of 8 banks
     - bank 0's
     - +62.5
   * - ``d_read_half`` of 8 banks, ``d_desc[46]``
     - ``u_pipe.u_select.d_desc[46]``
     - +118.5
   * - ``d_read_macro`` of 8 banks, ``d_macro``
     - ``u_pipe.u_select.d_macro``
     - +206.4
   * - ``h1_debit_plane``, ``insert_seen_plane``
     - ``u_pipe.u_feedback.insert_seen_plane``
     - +252.3
   * - ``d_read_valid`` of 8 banks
     - bank 0's
     - +651.4

The rest are equal bits inside one unit (``i_row`` and ``i_desc``, ``r_row``
and ``r_desc``, ``h1_update_conn`` and ``credit_wake_conn``, ``core_ready`` and
``run``).

Fix
---

The bank's two lane selects sit in a process with a ``keep`` attribute, and so
does ``ld_conn``. A small test of Yosys 0.69 shows that ``opt_merge`` leaves two
equal registers apart only when both carry ``keep``. An unkept register is merged
into a kept one, so without the keep on ``ld_conn`` its bit 0 would be taken from
one bank's copy. A ``keep`` on the declared register reaches only the wire, and
the registers were still merged.

Study sel-1 kept only the half select, and study sel-2 both selects. Each was
``make synth`` and ``make place`` on the commit named, with ideal clocks at
placement. sel-1 placed on 4 threads and sel-2 on 1, against 8 in signoff-12, so
the placement figures are not exact repeats of one another.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - sel-1 (064041c)
     - sel-2 (e9167e8)
   * - Cells after synthesis
     - 77,454
     - 78,097
     - 77,537
   * - Registers
     - 13,260
     - 13,268
     - 13,275
   * - SLVT share
     - 14.4%
     - 14.3%
     - 14.6%
   * - Loads of each bank's half select
     - 513 (one register)
     - 64 to 128
     - 64
   * - Worst ``lg_record`` endpoint at placement (ps)
     - +151.1 (``ld_conn[0]``)
     - +157.9 (bank 0's ``d_lane_macro``)
     - +441.4
   * - WNS at placement (ps)
     - -3.5
     - -7.6
     - -2.0

The cell counts move by ABC's restructuring of the whole block, not by the copies
alone: sel-1 maps the multiplexers of banks 1 to 7 with 64 more inputs on the half
select than bank 0. No register changed apart from the copies. Unlike the trial in
``fanout_rtl_trial.rst``, the copies have the same input logic as before.

Checks on sel-2, with the placed database as the layout as in CI:
``signoff run --only bench`` passes (16 of 16), ``--only equiv,rtl,gatesim``
with ``-D layout=build/placed.odb`` passes. equiv proves 13,275 of 13,275
registers, rtl proves 13,360 of 13,376 registers, with the other 16 covered by
64 random runs without a difference, and gatesim passes 24 of 24 runs on the
synthesized and placed netlists. sel-1 passed the same checks.

Not measured: slack after the clock tree, routing and sign-off. The other merged
groups were left merged, since each kept its margin in signoff-12.

Endpoints under +10 ps in signoff-12
------------------------------------

The sign-off's setup table at SS holds 73 endpoints under +10 ps, 35 of them
negative. Each was timed again on the final database with the sign-off's SS
extraction (worst -35.8 ps, as at sign-off).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Negative
     - Worst (ps)
     - Cause in the paths
   * - ``ld_conn[0]`` through the banks' lane multiplexers to ``lg_record``
     - 8
     - 4
     - -35.8
     - fanout of the merged register, 310 to 350 ps of wire, capture 52 to 55 ps early
   * - ``ls_plane[0]`` and ``lx_kind[1]`` to ``lx_joint_choice`` and ``lx_alone_choice``
     - 40
     - 23
     - -20.7
     - logic depth (16 to 17 cells), capture 74 to 90 ps early
   * - ``u_intake.staged`` to the enables of three clock gates
     - 3
     - 2
     - -26.4
     - 310 to 340 ps of wire on the staged fanout, gate clocked 140 ps early
   * - ``u_intake.staged`` and ``entry[4].blocked`` to ``i_desc`` and ``entry.blocked``
     - 14
     - 1
     - -21.9
     - fanout and 325 to 405 ps of wire, capture 24 to 53 ps early
   * - ``plane*_ready`` to ``u_plane[*].u_dispatch.pending``
     - 4
     - 4
     - -24.4
     - 610 ps input delay, logic depth (16 cells), capture up to 38 ps before the port's reference clock
   * - ``w_dispatched`` and ``u_pipe.u_feedback.loss[0]`` to ``u_health.drain_start``
     - 2
     - 1
     - -17.1
     - capture 91 to 104 ps early, then wire (229 ps) or depth (17 cells)
   * - ``drain_select_n`` to ``drain_acked``, ``u_joint`` to ``u_record[26]``
     - 2
     - 0
     - +8.7
     - logic depth (10 and 14 cells), capture 48 to 58 ps early
