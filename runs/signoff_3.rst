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
