First full pass (signoff-3)
===========================

signoff-3 is ``make signoff`` on a clean checkout of the frozen RTL (056ed21) with
the flow as it stood at the run's restarts: 0f36463 from synthesis to stitching,
dfe05ca for the clock tree, fdefa9d for global routing and 57e71ff from detailed
routing on. Each restart reused the stages whose inputs had not changed, by their
content hashes. Slack is from the flow's own reports: setup at SS, hold at FF, with
the flow SDC (test controls free).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Notes
   * - synth
     - 312
     - not timed
     - not timed
     - 71,462 cells, 12,105 flops, 86 clock gates, 15.2% SLVT
   * - floorplan
     - 25
     - not timed
     - not timed
     - 51.98% at 1.7989; columns 31.26 um, bank channel 14.54 um
   * - global_place, place
     - 184, 257
     - -32.9
     - -11,178
     -
   * - stitch
     - 52
     - -39.5
     - -11,767
     - 16 chains, 0 lockups
   * - cts
     - 675
     - -74.9
     - -9,552
     - hold met; 4,481 functional and 6,429 scan hold buffers; 4,800 port-path buffers joined to the stations
   * - global_route
     - 3,236
     - -290.4
     - -227,703
     - no overflow after repair (one overflow of 1 before it); setup repaired on global-route parasitics, hold not

Detailed routing
----------------

Detailed routing stopped in its first pass, 20% through, on 13 nets of bank macro
pins:

::

   Failed to find a path between pin u_pipe.g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro/rdata_out[21] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_pipe.g_bank\[0\].u_bank.g_macro\[0\].u_sram.rdata\[21\] in worker of routeBox ( 15960 55860 ) ( 19950 59850 ).

All 13 were pins of fakeregfile_128x64 (``rdata_out``, ``wdata_in``, ``wmask_in``,
``raddr_in``, ``waddr_in``). The M4 tracks start 12 nm above the die's edge at a
48 nm pitch. Every one of the 138 signal pins of each tracker macro, at 90.72 um,
lies on a track, and every one of the 208 signal pins of each bank macro, at
52.92 um, lies 24 nm off one, half a pitch. The floorplan snapped the bank row to
the 0.27 um row grid only. It now puts both macro rows on a 2.16 um grid from the
core edge, which holds whole rows and whole M4 tracks. The bank row moves to
51.84 um and the tracker row stays at 90.72 um. On that floorplan every macro pin
lies on a track.

The run ended there: no routed database, GDS or sign-off run came out of it. The
next ``make signoff`` starts at the floorplan.

As a check of the diagnosis, a scratch copy of signoff-3's global-route database had
its 16 bank macros moved down by 24 nm, which puts all their pins on tracks, and was
routed by ``flow/detail_route.tcl`` on 13 threads beside other work. The first pass
now completed in 47 minutes (peak 35 GB) with no DRT-0255:

::

   [INFO DRT-0199]   Number of violations = 42557.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    581      0    407      0    148      0    235      0
   EOL                  0   1859      0    387      0    474      0     98      0     19      0      5
   Metal Spacing       63    779      0   1211      0    968      0    330      0   2790      0     17
   Recheck             12   3958      0   2752      0   1239      0    484      0    107      0     22
   Short                0   2497     56   2174     34   1096     76    353     77    491     73    202
   eolKeepOut           0  10821      0   1316      0   2593      0    572      0   1054      0    126
   Total wire length = 1246702 um.

The later passes, which remove these markers, had not ended when this record was
written, so this copy gives no routed database either. It was not made by the
flow and is not a result of the design.
