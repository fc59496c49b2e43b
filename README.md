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

![Routing of run signoff-4 from its GDS: M2 and M3 blue, M4 orange, M5 green, M6 purple, M7 red; the bank row (lower) and tracker row (upper) show as the lighter blocks](runs/signoff4_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in the last column. Bench, coverage and mutant
figures are from the whole sign-off run of signoff-4 (the frozen RTL of 056ed21
with the bench of 2957537). Layout and timing figures are from run signoff-4, the
first routed database: `make gds` on a clean checkout of 05b5651 and the whole
`signoff run` on a clean checkout of 894126b, which left every flow stage unchanged
(runs/signoff_4.rst). Timing figures rest on typical-only models of the SRAM macros
and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Selection rate, uniform workload | at least 1000 per kcycle | 1000 | bench `test=workload` |
| Feedback rate, uniform workload | at least 500 per kcycle | 500 | bench `test=workload` |
| Selection rate, workload from another seed | at least 1000 per kcycle | **999 (open)** | bench `test=workload +seed=3` |
| Descriptor latency, uncontended | at most 9 cycles | 8 | bench `test=directed` |
| Through-bus latency | exactly 2 cycles | 2 | every bench run |
| Worst-case rate (feedback on idle rows of the read macro) | the specification's 660 and 330 per kcycle | 667 and 333 | bench `test=worst` |
| RTL line and branch coverage | at least 90% each | 100% and 99.2% | sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | sign-off mutants |
| Bench on the synthesized and routed netlists | passes from every start | **20 of 24 (open)**: `credit` and `rate` fail from two starts | signoff-4 gatesim |
| Cells | about 50,000 planned, 100,000 ceiling | 71,462 after synthesis, 90,028 in the final database (taps, fill and decap aside) | signoff-4 |
| Starting utilization and outline | 52% at 1.8:1 | 51.98% at 1.7989, die 271.03 x 150.66 um | signoff-4 |
| Scan | full scan, 16 chains, AHB domain on its own | 16 chains (15 of 785 to 790 core flops, one of 317 AHB flops), no lockup needed | signoff-4 |
| Setup slack, SS with 5% OCV, extracted | not negative | **-71.6 ps, 1,524 endpoints (open)** | signoff-4 slack |
| Hold slack, FF, extracted | not negative | **-45.8 ps on 844 scan links (open)** | signoff-4 slack |
| Slew, clock pin slew, port-register skew | Liberty's 320 ps; 60 ps at TT; 5% of the period | **1,459 pins over at SS; 536 clock pins up to 163 ps; 90 port registers at 70.9 ps (open)** | signoff-4 electrical, clocks |
| Routing and LVS | no short or open | **one VDD-to-VSS short on M8 (open)** | signoff-4 routing, lvs |
| DRC | no rule beyond a stock block's | **7,010 markers in M8.S.1, V8.AUX.1, V8.S.1-2 (open)** | signoff-4 drc |
| Static IR drop | at most 3% | **VDD 12.5%, VSS 4.9% (open)** | signoff-4 ir |
| Power | measured on the workload | 175 mW | signoff-4 power |
| Equivalence and RTL match | proved | proved (16 of 42,014 compare points by 20,000 random cycles) | signoff-4 equiv, rtl |
| Reset X-check, scan shift simulation | no unknown control output; every chain shifts | both pass on the final netlist: every control output known 3.3 ns after the clock starts (AHB 12.3 ns); all 12,105 flops on 16 chains shift | signoff-4 `make own-checks` |

## Status

The design is **not signed off**. The RTL is frozen (doc/spec.rst, RTL freeze), and
`make signoff` runs the flow from the frozen RTL to GDS and then the whole sign-off.
Run signoff-4 is the first to reach a routed database and GDS: detailed routing
ended with no violation after 9 passes (77 minutes on 14 threads), and the whole
`signoff run` judged every check in both modes. Its verdict is SIGNOFF OPEN, with
every miss in `signoff/pending` with its figure. The misses fall in four groups:

- Setup misses by up to 71.6 ps in four units about equally (trackers, intake
  entries, feedback unit, selection). The feedback unit's credit rule is review
  case G2. A fix of G2 alone does not close setup.
- The routed parasitics undo repairs made on global-route estimates: slew on
  fanout buffers, the 4 ps hold margin of the scan links, and the register tree's
  leaf slew and port-register skew.
- The power grid has one VDD-to-VSS short on M8 near the die's lower-left corner,
  7,010 DRC markers in its M8 and V8 shapes, and a static drop of 12.5% at the bank
  macros.
- Scan ports: stitching joins the chains to 32 scan ports that the function-mode
  SDC left without delays and that had no port buffer.

The flow has changed since signoff-4, and no run has yet routed all of the changes
together (runs/grid_and_tree.rst, runs/signoff_5.rst):

- The power grid's M8 straps are narrowed onto rails and macro pins of their own
  net. On the floorplan and a placed copy this leaves no supply overlap and no
  judged DRC marker, and the drop falls to 1.41% (VDD) and 1.29% (VSS).
- The clock tree's leaves take at most 16 sinks within 25 um, slew is repaired at
  global route with a 20% margin, and the scan ports get buffers and function-mode
  delays. After the tree, setup TNS falls from -31.7 to -8.0 ns and the functional
  hold buffers from 4,520 to 10 (run cts-3).
- A timing ECO stage (`make eco`) repairs slew, setup and hold on the routed
  database's extraction and routes the touched nets again, with the nets of the
  changed cells' neighbours, since its first routing stopped on DRT-1231. On
  signoff-4's database (run signoff-5) it routed clean and the sign-off found 221
  pins over the slew limit instead of 1,459 and 439 hold misses at FF instead of
  844, but setup got worse, -123.0 ps instead of -71.6 ps, because 40% of the nets
  were routed again after the repair. The README's table stays on signoff-4.

Known misses and weaknesses:

- The cell count is 71,462 against the planned 50,000. Most of it is the trackers'
  256-slot acknowledge vectors and their mark logic (eight of them), the 16-entry
  park queue that the second review called for, and the 1,152 through-bus flops.
  `SKID_DEPTH` stays at the planned 4: a depth of 2 would save about 1,500 cells but
  lets a connection that is limited to one or two planes fall to 4 words in 5 cycles
  (doc/spec.rst, Dispatch).
- The uniform workload from seed 3 loses one selection in 4,000 cycles, when a
  feedback event finds its macro busy for 16 cycles and the intake skips a cycle.
  The goal is listed in `signoff/pending`.
- The bench's `core_clk` has no initial value, so the gate-level runs from the
  seed-2 and all-ones starts shift its random stimulus. Under that stimulus
  `test=credit` leaves 13 descriptors of a one-plane connection parked past the
  bench's quiet limit, and `test=rate` meets the rare intake skip. Both fail the
  same way on the RTL, and both stay in as listed misses.
- Both Murphi models pass `make model`, the plane-protocol model only after deep
  cuts that doc/models.rst lists (plane 1 never fails, plane 0 fails at most once).
  A word held in the port register through several restores can return credit once
  after the credit floor lapses (case M4 of doc/design_review.rst); it is not fixed,
  and `formal/run.sh --strict` reports it.
- Two mutants survive, and no test of the specified behaviour catches them. With
  plane 1's tracker macro clock inverted, every access comes half a cycle early
  from inputs that rising-edge flops hold steady, so nothing changes at the ports
  in zero-delay simulation. A configuration copy that repeats moves the time at
  which a write takes effect, but within the interface's bound of 16 core and
  4 AHB cycles (worst case 21.6 ns, the same as the RTL's own). A cycle-by-cycle
  hash of every output over all 12 bench runs is the same for both mutants as
  for the RTL. The ring run now sends acknowledge maps across the end of the ring
  on every plane, and the park run checks that a restore wakes no parked entry
  before its plane is up, which catch the other two earlier survivors.
- The input and output budgets of the through-bus allow a change at the mean clock
  arrival, so hold repair puts about 4,800 buffers on its port paths, which the
  flow keeps inside the station slabs.
- `scripts/check_floorplan.tcl` runs in CI on the placed database and in
  `make own-checks` on the stitched one. Its layer test decodes each net's wire.
  Run by hand on signoff-4's final database it passed every test, with every
  signal wire on M1 to M7, and it rejects a signal wire on M8 that
  `tests/cases/signal_on_m8.tcl` adds to a copy of a database. Its grid test
  checks that each supply is connected, not that the two are apart, so it passed
  the grid with the short on M8.
- The Liberty models of the hand-off views are nominal and give each output one
  clock-to-output arc, the late one. On signoff-5's views a top would read hold at
  the block's outputs up to 35 ps (SS) and 20 ps (FF) better than the flat block
  has it, and the reset pins' bound 124 to 307 ps away from it
  (doc/integration.rst, Model check).
- CI's `goals` check stops on `die_area_um2`, the outline goal of the locked
  limits, because the function checks in CI measure no layout. CI runs every other
  check and then fails on it.

## Using the repository

Tools needed: `signoff` (the sign-off command of this machine; only its
`SIGNOFF PASS` counts as signed off), Verilator 5, Icarus Verilog, Yosys with
`read_slang`, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur (Debian
package) for `make model`.

The test command, which `.ci/run` calls as `make -j 4 -k --output-sync=target ci`:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, the floorplan check and `signoff run --early` on the
globally placed database, and then the goals (`signoff run --only design,bench,placement,goals`
with the placed database as the layout, whose outline is the final one). The function
checks (7 jobs, at nice 10) run beside the flow (8 threads), and every check runs
even after another has failed. A clean run of commit 5ca0cbd took 11 min 35 s with
an empty HOME, on a machine shared with a layout run. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell and SLVT count |
| `make floorplan` | scan flops, the die of the RTL freeze, macros, pins, power grid |
| `make global_place`, `make place` | placement with timing repair |
| `make stitch` | 16 scan chains by location, link repair |
| `make cts` | clock trees, macro clock pins on the register tree, slow leaves split, port registers at the mean arrival, setup and hold repair at SS and FF |
| `make global_route`, `make detail_route` | routing; global routing stops the flow on any overflow |
| `make eco` | timing ECO on the routed database: slew, setup (Vt swaps, then sizing) and hold repair on extracted parasitics, legalization of the new and resized cells, routing of the touched nets |
| `make final`, `make gds` | fillers, final database, DEF, netlist, SPEF, and the GDS |
| `make signoff` | everything above from a clean checkout, `signoff run` in full, then `make own-checks` |
| `make own-checks` | `scan-sim` (scan shift through all 16 chains), `xcheck` (four-state reset check) and `reports` (utilization, SLVT share, clock insertion and skew, and the bus plan, which it also writes to `doc/bus_plan.rst`) on the final netlist and database |
| `make handoff` | abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode and GDS in `build/handoff` (doc/integration.rst, Hand-off views) |
| `make handoff-check` | the LEF and Liberty under a small top against the flat block's port timing at SS and FF |
| `make pin-order` | `doc/thru_pin_order.csv` from the final database, stopping if a through-bus bit leaves at another height than it enters |
| `make test-pin-order`, `make test-handoff-check` | the two checks above on the bad inputs of `tests/cases`, which they must reject |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | `signoff run --only design,bench` |

The flow runs on 8 threads (`NUM_CORES` in flow/config.mk), since its results repeat
exactly only at a fixed thread count.

Each stage writes its database to `build/` and runs again only when the content of
its inputs or settings changes. `build/` may be a link to a cache folder.
