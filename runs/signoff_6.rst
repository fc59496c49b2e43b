The closure batch, routed (signoff-6)
=====================================

signoff-6 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of
commit 5ca0cbd: the RTL of the closure batch (cases G2 to G8 and M4 of the design
review), the die of the RTL freeze, the clock-tree steps of cts-4 and the ECO of eco-1
with its retry. The flow ran on 8 threads, detailed routing and the ECO's routing on
14. Its verdict is SIGNOFF FAIL. The layout, the grid and the timing improved a great
deal, but two flow faults broke the final netlist's function, and the ECO did not
finish.

Stages
------

Slack up to the final stage is from the flow's own reports: setup at SS and hold at
FF with the flow SDC (test controls free), on placement estimates up to the tree, on
global-route parasitics at global route, and on the extraction from the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synth
     - 169
     - not timed
     - not timed
     - not timed
     - 77,454 cells, 13,260 flops, 101 clock gates, 14.4% SLVT
   * - floorplan, global_place, place
     - 18, 123, 70
     - -3.5
     - -3.5
     - not timed
     - die 271.03 x 150.66 um, 54.36% starting utilization
   * - stitch
     - 41
     - -4.5
     - -11.4
     - not timed
     - 16 chains, 0 lockups
   * - cts
     - 413
     - -31.5
     - -112.8
     - met
     - 119 leaves split; 9,193 functional and 5,329 scan hold buffers; 3,628
       port-path buffers joined to the stations; 61% utilization
   * - global_route
     - 1,878
     - -26.4
     - -92.0
     - not repaired
     - no overflow; 1,019 slew violations repaired with 2,183 buffers
   * - detail_route
     - 4,110
     - not timed
     - not timed
     - not timed
     - 0 violations after 9 passes (43,823, 7,887, 6,446, 212, 11, 4, 2, 2, 0),
       peak 39.2 GB
   * - eco
     - 1,228
     - -60.4
     - -3,134
     - -151.5
     - repair of 9,232 cells (521 hold buffers, hold still -102.5 ps); both routing
       attempts stopped on DRT-1231 at a scan-enable pin (368 s and 559 s in), so
       the routed database went on unchanged
   * - final, gds
     - 126, 13
     - -60.4
     - -3,134
     - -151.5
     - extracted parasitics; 61% utilization (23,993 um2 of cells and macros)

Against signoff-4, setup after the tree went from -45.3 to -31.5 ps and TNS from
-31,715 to -113 ps, and at global route from -61.9 to -26.4 ps.

Sign-off
--------

The whole run took about 16 minutes on 12 jobs. These checks passed: lock, design,
placement, size, bench, grid, crossings, coverage, macros, parasitics, corners,
exceptions, mutants and goals. The power grid is clean: routing, drc, lvs and
constrained failed only on their pending rows from signoff-4, which had nothing left
to cover (no VDD-VSS short, no judged DRC marker in the grid's M8 and V8).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim, equiv, rtl
     - every bench run fails on the final netlist at cycle 6 (``thru_out``); 399
       registers' next states differ from the synthesized netlist
     - the port-register balance took its leaves from every register of
       ``core_clk``, gated or not, and moved registers onto leaves of other clock
       gates (through-bus stations, dispatch port data, skid register, feedback event
       fields), which changed when they load
   * - structure
     - 16 ``scan_in`` nets driven by their own port buffers, 16 hold buffers with
       undriven inputs
     - stitching moved each scan port to a new net, and the written netlist gave the
       inner net the port's name
   * - power, ir
     - not measured
     - the workload failed on the final netlist
   * - slack
     - setup at SS -66.3 ps on 109 of 29,519 endpoints (2.2 ns in all); hold
       -151.5 ps at SS and FF on 1,245 and 3,030 endpoints
     - setup: ``plane4_ready`` through the dispatch's ready logic into
       ``u_plane[4].u_dispatch.pending[1]``, whose clock arrives 60 ps before the
       mean; hold: see below
   * - clocks
     - clock pin slew at TT up to 104.7 ps on 92 of 13,260 pins (signoff-4: 163 ps
       on 536); 301 of 2,024 port registers beyond 55.5 ps of the mean at SS
       (94.3 ps; signoff-4: 90 at 70.9 ps)
     - slew: leaves split on estimates; skew: the balance's moves, on estimates,
       partly across gates
   * - electrical
     - 58 pins over the 320 ps slew limit at SS, 7 at TT and FF (signoff-4: 1,459)
     - left for the ECO, which did not finish
   * - sdc
     - the 32 scan ports have function-mode delays in the SDC that no
       ``[[timing.port]]`` entry gives
     - the configuration had no entry for them

The worst hold path at FF launches at ``u_plane[4].u_tracker.head[1]``, clocked at
297.6 ps from the register tree, and is captured at
``u_plane[4].u_tracker.mark_base[0]``, behind clock gate ``_134106_``, at 513.2 ps.
The gate's branch passes the delay buffers that the tree builder put on the gate tree
to match the register tree's latency: ``delaybuf_13`` (55 ps), ``delaybuf_12``,
``delaybuf_11`` (109 ps into 40.5 fF) and ``clkbuf_leaf_15_core_clk`` (92 ps). Those
nets fan out over up to 100 um (``delaynet_12_core_clk`` drives leaves at y = 22.7
and 131.5 um), and their routed delay is far above the tree's estimate with the M5
resistance, so every gated branch arrives late once routed.

Fixes and what is not yet known
-------------------------------

Commit 7827fee keeps each scan port on its own net when its buffer goes in, moves a
port register only to a leaf below the same clock gate (or the same free-running
root), and adds the scan ports' function-mode budget to the configuration. On the
stitched database of signoff-6 the corrected tree stage gives setup -30.7 ps and TNS
-109.5 ps, with 539 port registers more than 20 ps from the mean (593 before the
balance), because most port registers sit behind clock gates with few leaves to
choose from. On that database the sign-off's structure and equiv checks pass
(``signoff run --only structure,equiv -D layout=build/cts.odb``: 7 of 7 and 6 of 6
items). Run signoff-7 carried the same stages of commit 01c8ac9 on to global route:
no overflow, 979 slew violations repaired with 2,087 buffers, setup -30.5 ps with a
TNS of -43.6 ps. It has not been routed in detail. The gate tree's long delay nets, the ECO's
stops on scan-enable pins and the dispatch's ready path are open.
