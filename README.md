# Torugart-PSB

Torugart-PSB is the plane credit and health scoreboard of an eight-plane NIC
transmit scheduler. For every transmit descriptor it weighs the eight network
planes of the descriptor's connection, drops those that are ineligible or
unhealthy, picks the cheapest, debits its credit and hands the descriptor to that
plane's MAC. Feedback events return credit, update the RTT and ECN scores and step
each plane through up, suspect, draining and down; a failed plane's in-flight
packets are reissued on the others. It is one flat ASAP7 block at 900 MHz with
512 connections, 16 two-port state banks and 8 tracker memories, crossed west to
east by a 576-bit through-bus of a neighbouring block.

![Layout of run signoff-3 after global routing: bank macros (red), tracker macros (orange), station slabs (green) at the west and east edges](runs/signoff3_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in the last column. Bench, coverage and mutant
figures are from `signoff run --only lock,design,bench,goals,coverage,mutants` on the
frozen RTL (commit 056ed21). Synthesis, floorplan, placement and clock-tree figures
are from run signoff-3, the `make signoff` run on a clean checkout (runs/README.rst).
Timing figures rest on typical-only models of the SRAM macros and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Selection rate, uniform workload | at least 1000 per kcycle | 1000 | bench `test=workload` |
| Feedback rate, uniform workload | at least 500 per kcycle | 500 | bench `test=workload` |
| Selection rate, workload from another seed | at least 1000 per kcycle | **999 (open)** | bench `test=workload +seed=3` |
| Descriptor latency, uncontended | at most 9 cycles | 8 | bench `test=directed` |
| Through-bus latency | exactly 2 cycles | 2 | every bench run |
| Worst-case rate (feedback on idle rows of the read macro) | the specification's 660 and 330 per kcycle | 667 and 333 | bench `test=worst` |
| RTL line and branch coverage | at least 90% each | 100% and 99.2% | sign-off coverage, in CI |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 20 of 20 | sign-off mutants, in CI |
| Cells | about 50,000 planned, 100,000 ceiling | 71,462 after synthesis | signoff-3 |
| SLVT share | at most 25% | 15.2% after synthesis | signoff-3 |
| Starting utilization and outline | 52% at 1.8:1 | 51.98% at 1.7989, die 271.03 x 150.66 um | signoff-3 |
| Scan | full scan, 16 chains, AHB domain on its own | 16 chains (15 of 785 to 790 core flops, one of 317 AHB flops), no lockup needed | signoff-3 |
| Setup slack after the clock tree, SS with 5% OCV | not negative | WNS -74.9 ps, TNS -9,552 ps | signoff-3 |
| Hold slack after the clock tree, FF | not negative | met with 15 ps margin (4 ps on scan links) | signoff-3 |
| Routed timing, IR drop, DRC, LVS, power | sign-off | not reached: detailed routing stopped (see Status) | signoff-3 |
| Reset X-check, scan shift simulation | no unknown control output; every chain shifts | reset check passes on the synthesized netlist of 056ed21; scan shift passes on the clock-tree netlist of 2e3df56; neither has run on a routed netlist | own checks |

## Status

The design is **not signed off**, and no routed database or GDS exists yet. The
RTL is frozen (doc/spec.rst, RTL freeze), and `make signoff` runs the flow from the
frozen RTL to GDS and then the whole sign-off. Its first run on a clean checkout,
signoff-3, passed synthesis, placement, scan stitching, the clock tree and global
routing with no overflow (the two runs before it overflowed at the west station,
runs/station_overflow.rst), and stopped in detailed routing: the bank macros' pins
lay half an M4 track off the routing grid, and the router found no path to 13 of
them (runs/signoff_3.rst). The floorplan now puts the macro rows on the tracks, and
the next `make signoff` starts from it. Every check that needs the routed database
or the GDS stands in `signoff/pending` with that reason.

Known misses and weaknesses:

- Setup missed by 74.9 ps after the clock tree and by 290.4 ps on global-route
  parasitics in signoff-3, on the feedback unit's credit rule, from `mark_plane`
  through the trackers' floor and tail into its event queue (review case G2). The
  feedback unit now registers the trackers' floors and tails beside its queue,
  which adds about 1,700 cells (73,150 after synthesis). A `make cts` run of that
  RTL still misses setup by 46.3 ps (TNS -3,135 ps), worst on the intake's reissue
  staging, and the credit rule misses by 24.9 ps on its own logic. Neither a routed
  run nor a timing ECO has been made on it.
- The cell count is 71,462 against the planned 50,000. Most of it is the trackers'
  256-slot acknowledge vectors and their mark logic (eight of them), the 16-entry
  park queue that the second review called for, and the 1,152 through-bus flops.
  `SKID_DEPTH` stays at the planned 4: a depth of 2 would save about 1,500 cells but
  lets a connection that is limited to one or two planes fall to 4 words in 5 cycles
  (doc/spec.rst, Dispatch).
- The uniform workload from seed 3 loses one selection in 4,000 cycles, when a
  feedback event finds its macro busy for 16 cycles and the intake skips a cycle.
  The goal is listed in `signoff/pending`.
- Both Murphi models pass `make model`, the plane-protocol model only after deep
  cuts that doc/models.rst lists (plane 1 never fails, plane 0 fails at most once).
  A word held in the port register through several restores can return credit once
  after the credit floor lapses (case M4 of doc/design_review.rst); it is not fixed,
  and `formal/run.sh --strict` reports it.
- Four mutants survive, which meets the bar with none to spare: a configuration
  copy that repeats, a tracker macro clock inverted, one mark term of plane 0's
  tracker, and the condition of the plane-up pulse after a restore.
- The input and output budgets of the through-bus allow a change at the mean clock
  arrival, so hold repair puts about 4,800 buffers on its port paths, which the
  flow keeps inside the station slabs.
- `scripts/check_floorplan.tcl` reads wire shapes with a call this OpenROAD lacks,
  so its layer check fails on a database with detailed routes; CI runs it on the
  placed database only.


## Using the repository

Tools needed: `signoff` (the sign-off command of this machine; only its
`SIGNOFF PASS` counts as signed off), Verilator 5, Icarus Verilog, Yosys with
`read_slang`, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur (Debian
package) for `make model`.

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,goals,coverage,mutants`,
the flow through global placement, the floorplan check and `signoff run --early`
on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell and SLVT count |
| `make floorplan` | scan flops, die from the netlist, macros, pins, power grid |
| `make global_place`, `make place` | placement with timing repair |
| `make stitch` | 16 scan chains by location, link repair |
| `make cts` | clock trees, macro clock pins on the register tree, setup and hold repair at SS and FF |
| `make global_route`, `make detail_route` | routing; global routing stops the flow on any overflow |
| `make final`, `make gds` | fillers, final database, DEF, netlist, SPEF, and the GDS |
| `make signoff` | everything above from a clean checkout, `signoff run` in full, then `make own-checks` |
| `make own-checks` | `scan-sim` (scan shift through all 16 chains), `xcheck` (four-state reset check) and `reports` (utilization, SLVT share, clock insertion and skew, bus plan) on the final netlist and database |
| `make handoff` | abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and GDS in `build/handoff` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | `signoff run --only design,bench` |

The flow runs on 8 threads (`NUM_CORES` in flow/config.mk), since its results repeat
exactly only at a fixed thread count.

Each stage writes its database to `build/` and runs again only when the content of
its inputs or settings changes. `build/` may be a link to a cache folder.
