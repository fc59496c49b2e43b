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
