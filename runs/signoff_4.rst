First routed run and whole sign-off (signoff-4)
===============================================

signoff-4 is ``make gds`` on a clean checkout of commit 05b5651 (the frozen RTL of
056ed21 with the flow of ae12d41, whose floorplan puts both macro rows on the M4
tracks), followed by ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean
checkout of commit 928d696. Between the two commits only the bench, the pending
list, the floorplan check and the README changed, so every flow stage kept its
content hash and the sign-off judged the layout of 05b5651. The flow ran on 8 threads
and detailed routing on 14, at the settings in flow/config.mk.

Stages
------

Slack up to the final stage is from the flow's own reports: setup at SS, hold at FF,
with the flow SDC (test controls free). The final row is the flow's extraction,
which gives the same SPEF as the sign-off's (213,224,934 bytes each).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synth
     - 128
     - not timed
     - not timed
     - not timed
     - 71,462 cells, 12,105 flops, 86 clock gates, 15.2% SLVT
   * - floorplan, global_place, place
     - 10, 57, 105
     - -76.1
     - -54,260
     - not timed
     - 51.98% at 1.7989
   * - stitch
     - 33
     - -84.4
     - -64,145
     - not timed
     - 16 chains, 0 lockups
   * - cts
     - 765
     - -45.3
     - -31,715
     - +3.8
     - 4,520 functional and 6,367 scan hold buffers; 4,832 port-path buffers joined to the stations
   * - global_route
     - 1,519
     - -61.9
     - -21,172
     - -51.7
     - no overflow; -359.6 ps before repair on global-route parasitics
   * - detail_route
     - 4,627
     - not timed
     - not timed
     - not timed
     - 0 violations after 9 passes, peak 37.8 GB
   * - final
     - 163
     - -84.9
     - -36,077
     - -43.1
     - extracted parasitics; 58% utilization (22,806 um2 of cells and macros)

The router's violation count fell from 40,060 after the first pass to 6,883, 5,598,
179, 15, 5, 5, 7 and 0.

Sign-off
--------

The whole run took about 17 minutes on 12 jobs. Its verdict and the figures of each
miss are in ``signoff/pending``. These checks passed: lock, design, bench, coverage,
mutants (28 of 30, survivors 1 and 14), size, structure, crossings, equiv, rtl,
placement, macros, grid, parasitics, corners and power. antenna is N/A, since the kit
has no antenna rules. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup at SS -71.6 ps, 1,524 of 27,178 endpoints, 35.9 ns in all; hold at FF
       -45.8 ps on 844 endpoints, at SS -27.1 ps on 24
     - setup misses spread over four units (below). Every hold miss is on a scan
       link (SI pin), whose 4 ps margin at the clock tree did not survive routing.
   * - electrical
     - 1,459 pins over the 320 ps slew limit at SS (worst 558 ps), 37 at TT, 33 at FF;
       8 scan ports with no buffer
     - fanout buffers sized on global-route parasitics (``fanout4020``, a BUFx2 on
       24 loads); stitching adds the scan ports after the ports are buffered
   * - routing, lvs
     - one short, VDD to VSS, on M8 at (3.160, 2.700) um
     - the power grid near the die's lower-left corner
   * - drc
     - M8.S.1 (228), V8.AUX.1 (8), V8.S.1-2 (6,774) on 90 of 448 windows
     - the power grid's M8 and V8 shapes; 62,594 further markers lie in 18 rules that
       stock blocks also break, and are not judged
   * - ir
     - VDD 12.5% (87.8 mV), VSS 4.9% (34.6 mV), limit 3%
     - worst at the bank macros' supply pins (y = 68.78 um) and in the rows between
       the macro rows
   * - gatesim
     - ``test=credit`` and ``test=rate`` fail from the seed-2 and all-ones starts, on
       both netlists
     - the bench's own ``core_clk`` starts at the random value; see below
   * - goals
     - 999 selections per kcycle on the reseeded workload
     - one intake skip in 4,000 cycles

Worst paths by mode and corner, from the sign-off's slack check (register-to-register
and input paths; output paths pass everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - -71.6
     - ``u_pipe.u_feedback.mark_plane[1]`` to ``u_pipe.u_feedback.data[2][15]/D``
     - -27.1
     - ``u_pipe.u_select.u_fields[3]`` to ``u_intake.skid_head[37]/SI``
   * - func, TT
     - +118.7
     - ``plane6_ready`` to ``u_plane[6].u_dispatch.pending[1]/D``
     - -34.2
     - ``u_plane[0].u_tracker.acked[159]`` to ``u_plane[0].u_tracker.acked[136]/SI``
   * - func, FF
     - +184.0
     - ``plane2_ready`` to ``u_plane[2].u_dispatch.free/D``
     - -45.8
     - ``u_plane[1].u_tracker.acked[232]`` to ``u_plane[1].u_tracker.acked[224]/SI``
   * - shift, SS
     - +7,500.2
     - ``scan_in[15]`` to ``u_ahb_reset.u_sync.capture/SI``
     - -27.1
     - as in func, SS
   * - shift, TT
     - +7,610.4
     - as in shift, SS
     - -34.2
     - as in func, TT
   * - shift, FF
     - +7,665.7
     - as in shift, SS
     - -45.8
     - as in func, FF

Setup misses at SS by unit, from OpenSTA on the final database with the sign-off's
SS parasitics and ``constraints/func.sdc`` (1,525 endpoints, one more than the
sign-off counts):

.. list-table::
   :header-rows: 1

   * - Endpoints in
     - Count
     - Worst (ps)
   * - ``u_plane[*].u_tracker``
     - 489
     - -64.2
   * - ``u_intake.entry[*]``
     - 439
     - -70.2
   * - ``u_pipe.u_feedback``
     - 365
     - -71.6
   * - ``u_pipe.u_select``
     - 192
     - -58.5
   * - ``u_pipe.g_bank[*]``, ``u_intake``, ``u_plane[*].u_dispatch``, one clock gate
     - 40
     - -43.9

The worst path is review case G2 (``u_pipe.u_feedback.mark_plane[1]`` to
``u_pipe.u_feedback.data[2][15]``), but the other three units miss by nearly as much,
so a fix of G2 alone does not close setup. With the flow SDC the worst slack went
from -45.3 ps after the tree to -61.9 ps at global route and -84.9 ps after routing.
The last is a path from ``test_mode``, which the sign-off's function mode holds at 0.

Own checks and reports
----------------------

``make own-checks`` on the final netlist and database of signoff-4: the scan shift
simulation passed (all 12,105 flops on 16 chains shift at 10 ns, 1,046 cycles,
174 s), the four-state reset check passed (every control output known 3.3 ns after
the clocks start, the AHB outputs by 12.3 ns), and the floorplan check passed on the
stitched database. Run by hand on the final database, the floorplan check also
passed, with every signal wire on M1 to M7. From ``make reports``:

::

   utilization                %  measured
   starting               50.62  floorplan standard cells and macros over the core
   starting, synthesized  51.98  netlist cells on scan twins and macros over the floorplan core
   final                  58.43  final standard cells, taps and macros over the core

   slvt_share: netlist 15.2% of cells, database 9.6% of cells

   clock     sinks                     pins  min ps  mean ps  max ps  max-min ps
   core_clk  registers                11788   269.9    355.9   444.1       174.2
   ahb_clk   registers                  317   169.5    177.5   189.6        20.2
   core_clk  every macro clock pin       40   366.0    400.9   446.9        80.9

   bus                                nets  total um  max um  stations          repeaters (added)  worst slack ps
   through-bus, thru_in to thru_out  10016    198539   197.3  2 (1152 flops)    8288 (7136)                 223.4
   bank address tree                   289      7806   105.7  0                 211 (191)                   445.1
   gather                             5488     69466   205.5  0-1 (224 flops)   676 (132)                   317.9
   write-back                         4035     95037   283.8  0                 1422 (1288)                 -40.3
   dispatch                           7229     92830   283.8  1-2 (2056 flops)  2349 (1728)                 149.8
   reissue offer                      1541     30510   199.0  0                 140 (130)                   375.5
   reissue grant                      4619     12685   140.6  0                 78 (45)                     483.4

Insertion delay is at SS from the final SPEF. The write-back bus, from the selection
and feedback lanes to the bank macros' write pins, is the only bus with negative
slack.

Gate-level bench from other starts
----------------------------------

The same two runs fail on the synthesized and the final netlist, from the seed-2 and
the all-ones starts only. Built with Verilator's random start, the bench's
``core_clk`` (declared without a value) is among the randomized variables. Where it
starts at 1, the assignment of 0 at time 0 is a falling edge, and the bench's core
monitor runs once more. That shifts its cycle count by one and draws its random
generator further, so every later stimulus differs. Both failures follow this
stimulus on the RTL as well, with any start of the design's own registers, and the
design leaves reset at the same times from every start. Under the shifted stimulus,
``test=credit`` leaves 13 descriptors of a connection with a single eligible plane
parked behind each other, draining one every 8 cycles, past the bench's 1,200-cycle
quiet limit (all 918 are delivered by the end), and ``test=rate`` meets one intake
skip in its window. The failing runs stay in the bench and in the pending list.

Timing ECO on the routed database
---------------------------------

A scripted ECO (extracted parasitics, setup and hold repair, legalization of new and
resized cells only, incremental global and detailed routing) was tried on a copy of
the routed database. It did not get past the first repair step:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout5223/Y' and net 'net5223' at grid (67545, 130245): found route to 1 pins, expected 24

The same error came with ``-skip_buffering``, with placement estimates read under
the extraction, and on the ORFS ``gcd`` design for asap7; without
``global_route -start_incremental`` the resizer crashed in the global router. The
cause and the ECO stage that followed are in signoff_5.rst. Every figure above is
from the routed database as the router left it.
