First synthesis and placement
=============================

Synthesis
---------

The first synthesis of the full RTL (``make synth``, SKID_DEPTH 4, LVT and SLVT at
the slow corner, ``-noabc`` for the generic pass, ABC speed script, no adder map)
took 534 s. ``scripts/count_cells.py`` gave the figures below. A later synthesis
of the revised RTL is in the second column.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Revised RTL
   * - Standard cells
     - 69,811
     - 69,662
   * - Flip-flops
     - 11,263
     - 11,271
   * - Clock gates (ICGx1)
     - 76
     - 76
   * - SLVT share
     - 15.9%
     - 16.5%
   * - Cell area (um2)
     - 8,888.8
     - 8,881.0
   * - Macros
     - 16 + 8
     - 16 + 8

The SLVT share is under the 25% limit. The cell count is within the planned
ceiling of 100,000.

Floorplan
---------

The floorplan stage swaps every flop for its scan twin (11,271 flops, +821 um2)
and sizes the die from that netlist:

::

   floorplan: cells 9702.7 um2, macros 10112.3 um2, core 263.63 x 144.45 um, die 267.95 x 148.77 um, utilization 52.03%, aspect 1.8011
   floorplan: columns 31.33 um, bank channel 14.61 um, logic band 46.85 um

The first grid script put the M8 straps in the same pdngen grid as the M1 and M2
rails. pdngen then stopped:

::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (265.8420, 49.1490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen expects each rail layer to join the next strap layer of its grid, and M8
runs parallel to M2. The rails now join the M9 straps in one grid and the M8 and
M9 mesh is a grid of its own. ``check_power_grid`` then reports every shape
connected on VDD and VSS, macros included.

Global placement
----------------

Three runs of the global placement stage decided its form. All times are with 4
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Time (s)
     - WNS (ps)
     - TNS (ps)
   * - gplace-1
     - timing-driven placement, no fanout limit
     - 1,171
     - -3,001.7
     - -17,683,004
   * - gplace-2
     - plain placement, fanout limit 24, synthesis buffers removed
     - 179
     - -887.7
     - -2,573,852
   * - gplace-3
     - ``test_mode`` timed from the clock edge in the flow SDC
     - 224
     - -697.2
     - -2,329,560

In gplace-1 the worst path ran from ``scan_en`` through a chain of 40
``load_slew`` buffers (BUFx24, fanout 35 each) to the scan enables. repair_design
strings a net of 11,000 loads into a chain when no fanout limit is set. The flow
now sets ``set_max_fanout 24`` for its own repair, which builds trees for
``scan_en``, ``test_mode`` and the synchronous resets. The timing-driven mode of
the global placer spent most of its 20 minutes in repeated repair passes, so the
placer now runs without it (80 s) and repair follows once.

In gplace-2 the worst path started at ``test_mode``, which the flow SDC had given
a 500 ps input delay, and crossed the reset bypass and the reset tree to
``u_cdc.cfg_suspect_th[4]``. ``test_mode`` is static in every mode, so the flow now
times it from the clock edge.

The worst path of gplace-3 is functional logic: ``u_pipe.u_select.w_valid`` to
``u_pipe.u_select.tail[44]`` through 17 cells and two nets of fanout 24, 1,745 ps
against 1,048 ps required. The next worst group is the reissue merge from
``u_plane[*].u_tracker.rq_valid`` into ``u_intake.i_desc``. Both need work in the
RTL, since placement repair alone will not recover 700 ps.

Detailed placement
------------------

place-1 legalized the gplace-3 database and ran setup repair on the worst 5% of
the violating endpoints (887 s). Slack rose from -703.4 ps to -201.4 ps:

::

   final |      37 |    3641 |      215 |      6 |   133 |    +0.2% | -201.464 |   -47741.1 |  -826879.1 |  10172 | u_pipe.u_select.h2_debit_conn\[5\]$_DFF_P_/SE
   placed: wns -201.4 ps, tns -815962.8 ps

Every remaining worst path started at ``scan_en``, which the flow SDC had given a
500 ps input delay, and ran through its fanout tree to the SE pins. ``scan_en`` is
held in each sign-off mode, so the flow SDC now times it from the clock edge, as
it does ``test_mode``.

place-2 ran the whole flow again on the revised RTL (71,127 cells, 12,049 flops,
86 clock gates, 15.0% SLVT) with that SDC. The stages took 370 s, 17 s, 159 s and
329 s. The floorplan gave a die of 270.70 x 150.39 um (core 266.38 x 146.07 um) at
52.00% starting utilization and an aspect of 1.8000.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - global placement
     - -628.3
     - -1,162,489
     - not counted
   * - legalized
     - -635.6
     - -1,180,774
     - 5,308
   * - placed, after repair
     - -42.7
     - -14,153
     - 830

Repair resized 2,054 cells (1,417 of them by threshold voltage), inserted 161
buffers and removed 18. The placed database has 8.7% SLVT cells (7,025 of
81,135) and 55% utilization (21,259 um2). The worst remaining endpoints are in the
trackers' acknowledged vectors and the selector.

place-3 ran the flow once more after a further RTL revision (71,544 cells, 15.0%
SLVT). The die became 270.86 x 150.39 um at 52.03%, and placement ended at
-125.3 ps WNS and -72,610 ps TNS (21,346 um2, 8.7% SLVT). The worst endpoint moved
to ``u_pipe.u_select.ring_free[44]``. The whole run took 19 minutes on 4 threads,
of which synthesis took 385 s and setup repair most of the 588 s of detailed
placement.

Checks
------

``make check-floorplan`` passed every check on the gplace-3, place-2 and place-3
databases: die aspect (1.8011 and 1.8000), starting utilization (52.03% and
52.00%), macro rows and channels, keep-out rows, pin sides, layers, supplies,
station slabs, scan flops and gate enables. On place-2 it also found no cell in a
keep-out, a clean ``check_placement`` and 8.7% SLVT cells. Chains are not stitched
yet. On a copy of the place-2 database, ``tests/cases/moved_macro.tcl`` made it
fail on ``macro_channels``, ``keepout_rows``, ``keepout_cells`` and ``placement``.
With ``tests/cases/routing_layer.patch`` applied to a copy of the flow, it failed
on ``routing_layers``.

``make early`` on the gplace-3 and place-2 databases passed lock, placement
(taps), exceptions and constrained, and failed sdc, because the sign-off configuration
then gave no driver, load or budget for several ports and none in shift mode. Once
the configuration carried the Ports table of the architecture, ``make early`` on the
place-3 database passed all five of its checks (21 of 21 sdc items) and ended
SIGNOFF PARTIAL.

Not run yet: setup repair over every violating endpoint, the clock tree, hold,
routing and scan stitching. The M2 to M9 via stacks leave 1.2 um patches on M6
and M7 under every M9 strap, and their cost to routing is not measured yet.
