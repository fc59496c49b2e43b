Hold at FF on signoff-14 (hd-1)
===============================

signoff-14's sign-off reads hold at FF at -9.2 ps on 14 endpoints. Thirteen are write
data pins (``wdata_in[27]`` and ``wdata_in[59]``) of the SRAMs of banks 3 to 6, all
launched by ``u_cdc.cfg_init_credit[11]``, and one is a scan link
(``u_plane[2].u_tracker.acked[178]/SI``, -0.015 ps). The global route stage's log ends
its hold repair at +5.06 ps, while the extraction of the routed block reads -22.3 ps.
Study hd-1 read signoff-14's databases (global route and detailed routing of 07a4df8,
whose flow differs from fb6def6 in the tap balance and ``ECO_ROUNDS``) in sessions of
their own, with both corners loaded, the flow SDC, and 1 to 3 threads. The study
scripts are not committed.

Estimate against extraction
---------------------------

``global_route.odb`` was estimated as ``flow/global_route.tcl`` does (SDC read on
placement estimates, then ``estimate_parasitics -global_routing``) and compared with
``routed.odb`` read with ``eco_vt.spef``. The stage's own estimate already misses by
-24.9 ps, as its report says (``worst slack min -24.90`` in
``reports/global_route.rpt``), so routing did not lose the 27 ps. On the 13 paths the
extraction reads every delay shorter, and the changes nearly cancel:

.. list-table::
   :header-rows: 1

   * - Part of the path at FF
     - Estimate (ps)
     - Extraction (ps)
     - Change (ps)
   * - launch clock at ``cfg_init_credit[11]/CLK``
     - 243.7
     - 227.8
     - -15.9
   * - capture clock at the SRAM's ``wclk``
     - 311.5 to 335.0
     - 291.8 to 308.6
     - -19.6 to -27.1
   * - data, ``CLK`` to ``wdata_in``
     - 101.2 to 118.1
     - 95.8 to 112.1
     - -3.3 to -6.4
   * - slack
     - -16.5 to -24.9
     - -14.3 to -22.3
     - -2.0 to +7.6

The worst endpoint, bank 5's ``wdata_in[59]``, reads -22.9 ps on the estimate and
-22.3 ps on the extraction. The net into the SRAM pin carries 6.44 fF on the estimate
and 6.24 fF on the extraction, and the pin's capacitance is the library's in both. So
neither the clock skew to the SRAM pin, the data wire nor the pin capacitance explains
the miss. The scan link reads +11.2 ps on the estimate and -0.3 ps on the extraction,
since its launch clock comes 26.5 ps earlier and its capture clock 17.2 ps earlier
once routed. It has no cell between its registers.

Where the stage lost it
-----------------------

The second session of the global route stage was run again on signoff-14's
``tap_balanced.odb`` (``flow/global_route.tcl`` with reports added, 3 threads). It
repeats the build's figures: -282.6 ps before repair, the same setup and hold repair
tables, and setup -7.5 ps (TNS -46.2 ps) and hold -24.9 ps at the end. Hold at FF
after each step, on the stage's own parasitics:

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS (ps)
     - Hold at FF (ps)
     - The 13 paths (ps)
     - Hold buffers made BUFx2
   * - the first global route
     - -282.6
     - -45.9
     - -9.8
     -
   * - slew repair
     - -227.6
     - -47.5
     - -20.1
     - 5 HB4xp67 of the tree stage
   * - setup repair and its route
     - -6.1
     - -46.5
     - -15.4
     -
   * - hold repair
     - -6.1
     - +5.1
     - +6.7
     -
   * - its incremental route
     - -37.8
     - +2.2
     - +6.7
     -
   * - last slew repair
     - -6.1
     - -25.7
     - -25.7
     - 9 HB4xp67, ``hold11940`` and 8 of the hold repair's
   * - end of the stage
     - -7.5
     - -24.9
     - -24.9
     -

The slew repair works to 240 ps, 25% under the libraries' 320 ps limit. ``hold11940``
is the hold buffer that all 13 paths share, behind ``cfg_init_credit[11]/QN``. Its
output slew read 193 ps when the first slew repair ran and 244 ps after that repair's
incremental route, so the last slew repair made it a BUFx2. At FF the BUFx2 gives
19.5 ps where the HB4xp67 gave 56.1 ps. Put back to HB4xp67 alone on
``global_route.odb``, bank 3's ``wdata_in[59]`` goes from -24.9 to +15.4 ps, and setup
at SS through the buffer from 652.3 to 549.0 ps. The hold repair after the first slew
repair mends what that repair takes, but nothing follows the last one. One of the 8
buffers sits on ``u_plane[6].u_tracker.ring.u_macro/ce_in`` (-14.2 ps at the end of
the stage, -9.4 ps routed), which the Vt ECO took to +5.7 ps.

The Vt ECO
----------

The Vt ECO's hold step stops at -8.6 ps because every data cell of the 13 paths is R
after it: ``hold11940`` (BUFx2), ``wire8359`` (BUFx6f), a NAND2x1 and an OA21x2 per
pin, and for bank 3 one more BUFx6f. The step keeps both registers in their Vt, and
clock buffers are not on a data path. Its setup guard does not bind, since
``cfg_init_credit[11]/QN`` has 620.7 ps of setup slack at SS. The two scan links left
under 3 ps (``u_plane[4].u_tracker.mark_base[1]/SI`` at -1.1 ps and ``acked[178]/SI``
at -0.3 ps) have no cell to swap. The stage run again at 3 threads in the study's
folder gives the same lines as signoff-14 and the same ``eco_vt.odb``.

Swaps off the data path, read on the extraction of the stage's result:

.. list-table::
   :header-rows: 1

   * - Swap
     - Hold at FF (ps)
     - Setup at SS, WNS / TNS (ps)
   * - none (the stage's result)
     - -8.61, bank 5 ``wdata_in[59]``
     - -20.84 / -111.8
   * - ``cfg_init_credit[11]`` to SDFHx1_ASAP7_75t_R
     - -1.15, same endpoint
     - -20.84 / -111.8
   * - its leaf buffer ``clkbuf_leaf_core_clk_678`` to R
     - -6.00, same endpoint
     - -20.84 / -111.8
   * - both
     - -1.14 at ``mark_base[1]/SI``, the 13 paths at +1.50
     - -20.84 / -111.8

The R register costs its own D pin 6.0 ps of setup (17.8 to 11.8 ps). The leaf buffer
delays all 13 registers below it, and the buffer above it is a tap that drives 11
leaf buffers and gates. With both swaps the 13 paths reach +1.50 ps, and the worst
endpoint is the scan link ``mark_base[1]/SI``, at -1.14 ps before and after. Cells on
the other branches of these nets do not help, because R inputs load less than L ones
(NAND2x1 ``A`` 1.079 fF against 1.134 fF at FF), which speeds the path. None of these
swaps takes the 13 paths to +3 ps, so ``flow/eco_vt.tcl`` is unchanged.

Hold repaired again after the last slew repair
----------------------------------------------

Commit 4fd8a5f adds a second ``repair_hold`` (both passes, same margins) after the
last slew repair, with its incremental route, ahead of the conditional slew repair.
The tail of the stage was run from the replay's database after the first hold repair
(1 thread), once as it was and once with the change:

.. list-table::
   :header-rows: 1

   * - End of the global route stage
     - As it was
     - Hold repaired again
   * - hold at FF
     - -26.77 ps
     - +4.35 ps (``u_plane[0].u_tracker.ring.u_macro/wd_in[46]``)
   * - the 13 paths
     - -26.77 ps
     - +5.11 ps
   * - setup at SS (TNS)
     - -6.07 ps (-35.2 ps)
     - -6.07 ps (-35.2 ps)
   * - hold buffers
     - 3,496
     - 3,503
   * - slew and capacitance misses, overflow
     - none
     - none
   * - session time
     - 363 s
     - 511 s

.. code-block:: text

   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO RSZ-0033] No hold violations found.

Loaded from the saved database, the tail does not repeat the session's figures
exactly (-26.8 against -24.9 ps of hold, -6.1 against -7.5 ps of setup, and no second
slew repair). Marking the hold buffers dont_touch for the last slew repair, so that it
would buffer their loads, stopped the repair with RSZ-3006 on a net that it buffered
ahead of a hold buffer.

Not checked
-----------

Nothing of the change was routed or signed off. On signoff-14, routing moved the 13
paths by -2.0 to +7.6 ps against the estimate, and the 41 write data paths of
``u_plane[0]``'s ring by -5.1 to -9.7 ps (+3.0 to +11.6 ps estimated, -2.3 to +4.4 ps
routed), which the Vt ECO took to +3.0 ps and more. Whether the routed block then
meets hold at FF without the routed ECO is not known. The R register and the R leaf
buffer were tried on the extraction only.
