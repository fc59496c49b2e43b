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

![Placement of run signoff-8 with its M7 wires in grey: the tracker row (orange, upper) and the bank row (red) between the logic bands, and the through-bus stations (green) at the west and east edges](runs/signoff8_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in the last column. Run signoff-8 is
`make signoff` on a clean checkout whose stages from the clock tree on ran at commit
db13dc5; the stages before it have the same inputs in the RTL of the closure batch
and were kept by their hashes (runs/signoff_8.rst). Bench figures come from that
run's sign-off, which ran the bench of its commit. Timing figures rest on
typical-only models of the SRAM macros and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Selection rate, uniform workload | at least 1000 per kcycle | 1000 | bench `test=workload` |
| Feedback rate, uniform workload | at least 500 per kcycle | 500 | bench `test=workload` |
| Selection rate, workloads from other seeds and the low-range run | at least 1000 per kcycle | 1000, 1000 and 1000 (seeds 3 and 5, low range) | bench `test=workload +seed=3 +then=workload +then_seed=5`, `test=credit +then=rate` |
| Descriptor latency, uncontended | at most 9 cycles | 8 | bench `test=directed` |
| Through-bus latency | exactly 2 cycles | 2 | every bench run |
| Worst-case rate (feedback on idle rows of the read macro) | the specification's 660 and 330 per kcycle | 667 and 333 | bench `test=worst` |
| Block rate with MACs at 200 Gb/s line rate | 1000 per kcycle | 1000, and 996 with connections confined to one or two planes | bench `test=line_rate` |
| RTL line and branch coverage | at least 90% each | 100% and 99.3% | signoff-8 coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | signoff-8 mutants |
| Bench on the synthesized and routed netlists | passes from every start | 12 of 12 runs on each, from every start | signoff-8 gatesim |
| Equivalence and RTL match | proved | all 13,260 registers and 1,132 outputs proved against the synthesized netlist; against the RTL, 13,360 of 13,376 registers proved and 64 random runs of 20,000 cycles without a difference | signoff-8 equiv, rtl |
| Cells | about 50,000 planned, 100,000 ceiling | 77,454 after synthesis | signoff-8 |
| Outline and utilization | 271.03 x 150.66 um fixed at the RTL freeze (die at most 40,833 um2) | 271.03 x 150.66 um; 52.96% at the start and 61.98% in the final database (`make reports`) | signoff-8 |
| Scan | full scan, 16 chains, AHB domain on its own | 16 chains (15 of 862 to 866 core flops, one of 317 AHB flops), no lockup needed; every chain shifts in the final netlist | signoff-8, `make own-checks` |
| Setup slack, SS with 5% OCV, extracted | not negative | **-78.5 ps on 132 endpoints, 2.5 ns in all (open)**; the ECO's repair (-57.8 ps) was lost with its routing; signoff-6: -66.3 ps on 109 | signoff-8 slack |
| Hold slack, FF, extracted | not negative | **-65.3 ps on 841 endpoints (open)**, scan links across the register tree; the ECO's repair (+5.0 ps) was lost with its routing; signoff-6: -151.5 ps on 3,030 | signoff-8 slack |
| Slew | Liberty's 320 ps | **30 pins over at SS, 11 at TT, 6 at FF (open)**; signoff-6: 58, signoff-4: 1,459 | signoff-8 electrical |
| Clock pin slew, port-register skew | 60 ps at TT; 5% of the period | **10 pins up to 103.1 ps; 10 port registers up to 83.1 ps at SS (open)**; signoff-6: 92 pins, 301 registers | signoff-8 clocks |
| Routing and LVS | no short or open | no short or open | signoff-8 routing, lvs |
| DRC | no rule beyond a stock block's | no judged marker | signoff-8 drc |
| Static IR drop | at most 3% | VDD 1.41%, VSS 1.29% with the workload's activity | signoff-8 ir |
| Power | measured on the workload | 179.7 mW at TT on `test=workload` | signoff-8 power |
| Reset X-check, scan shift simulation | no unknown control output; every chain shifts | both pass on the final netlist | signoff-8 `make own-checks` |

## Status

The design is **not signed off**. `make signoff` runs the flow from the RTL to GDS
and then the whole sign-off and the project's own checks. In run signoff-8 the final
netlist keeps its function: the bench passes on it from every start, it is proved
equivalent to the synthesized netlist, and the scan-port nets are clean. Power
(179.7 mW) and static drop (1.41% and 1.29%) are measured with the workload, and
routing, DRC and LVS are clean. Its verdict is SIGNOFF FAIL on three checks, all
timing: setup -78.5 ps on 132 endpoints, hold -65.3 ps on 841 scan links, 30 pins
over the slew limit, and 10 clock pins and 10 port registers over the clock limits.
The ECO repaired setup to -57.8 ps and hold to +5.0 ps on the extraction, but both of
its routing attempts stopped on DRT-1231 and the routed database went on without the
repairs (runs/signoff_8.rst). Every miss is in `signoff/pending` with its figure.

The RTL changed after the freeze in one batch, each change entered in the design
review with the report that called for it (doc/design_review.rst, cases G2 to G8
and M4). The outline stayed as fixed at the freeze (271.03 x 150.66 um), so the
starting utilization rose from 51.98% to 54.36% with 77,454 cells after synthesis.

- Setup: the feedback unit's credit rule (G2) and issue (G3), the trackers' walk and
  head (G5), the intake's park table (G6) and the selection's previous-plane and
  write-back terms (G8) now start from registered state. With the other units on
  the frozen RTL, each unit's worst setup slack after the tree was -0.5 ps (feedback),
  +3.0 ps (trackers) and -27.0 ps (intake), and the selection's was -10.2 ps at
  placement. Together, run signoff-6 gave -3.5 ps at placement, -31.5 ps after the
  tree and -26.4 ps at global route, against -45.3 and -61.9 ps in signoff-4. The
  worst path after the tree is now a port path: `plane*_ready` (610 ps of input
  delay) through the dispatch's ready logic to `pending`, into a register clocked
  60 ps before the mean arrival.
- Rates: an event counts its wait only in cycles that end a run of three without
  its macro being reached (G4), so the reseeded workloads give 1000 selections per
  kcycle (seeds 3 and 5, and the low-range run). A woken parked descriptor re-enters
  as soon as no older one of its connection is parked, one a cycle (G7), so a
  connection with one eligible plane drains at 481 selections per kcycle
  (`test=credit_one_plane`) instead of one every 8 cycles.
- Case M4: a word held in the port register over a restore keeps its plane's freed
  skid entries until it is taken, so the credit floor refuses its credit
  (`test=port_held`, `formal/run.sh --strict`).
- `SKID_DEPTH` stays at 4. With every MAC taking words at 200 Gb/s line rate
  (`test=line_rate`), the block makes 1000 selections per kcycle at a depth of 4 and
  999 at 2 with all planes eligible, and 996 against 944 with connections confined
  to one or two planes (doc/spec.rst, Dispatch).

The flow changed with it (runs/tree_and_eco.rst, runs/clock_wires.rst):

- The die is the one of the RTL freeze, 4,939 sites by 542 rows, and the floorplan
  check tests the outline.
- After the tree, port registers move to a leaf nearer the mean arrival below their
  own clock gate; tree wires over 40 um get buffers, and leaves wider than 30 um or
  slower than 50 ps at SS get a second buffer. Registers behind an input are judged
  on their early arrival, and port registers more than 20 ps early are hung behind
  one to three tree buffers. The gate tree, which set hold at -151.5 ps in
  signoff-6, no longer sets it, and 10 port registers are beyond the skew limit
  against 301.
- The ECO swaps Vt and sizes cells in place for setup, repeats hold repair while it
  gains, and routes only the nets on new, resized or moved cells (5,264 nets in
  signoff-8). The pins that the router finds without an access point get their
  instances' nets cleared, for up to six attempts within 3,000 s.

Known misses and weaknesses:

- Hold at FF misses by 65.3 ps on 841 endpoints in signoff-8, all scan links. The
  worst is captured on a branch of the register tree that passes a buffer added by
  the 40 um wire repair (`max_length9366`, 61 ps into 21 fF); the repair picks
  small buffers for long loads. The ECO's repair reached +5.0 ps on the extraction.
- The ECO's routing stopped on DRT-1231 in both attempts of signoff-8 (2,063 s and
  2,104 s in) and of signoff-6, at scan-enable and scan-input pins of flops that it
  did not change. The first attempt of signoff-8 named two pins and the stage
  cleared only the first; it now clears all, but a third attempt with both cleared
  (run eco-2) stopped on a third pin at the same point. No ECO routing has finished
  on a sign-off database, so the repairs are lost and the routed database goes on.
  Routing every net again (run eco-3, a study outside the flow) completes in 74
  minutes and gives setup -65.8 ps and hold -34.8 ps at sign-off, but 138 pins over
  the slew limit at SS (runs/signoff_8.rst).
- The tree stage names each port-delay buffer after its output net, which the ECO's
  SPEF then reads as instance pins (STA-1652 on 239 nets in signoff-8, so the ECO
  timed those clock nets without their wires). The final stage renames them before
  anything is written; the tree stage itself still names them so.
- Judging registers behind inputs on their early arrival delayed 741 port registers
  and raised the through-bus port-path hold buffers from 3,628 to 4,615.
- Setup's worst path in signoff-8 is inside the selection
  (`u_pipe.u_select.ld_conn[0]` to `lg_record[0]`); the `plane*_ready` paths into
  the dispatch's `pending`, worst in signoff-6, now capture later.
- The cell count is 77,454 after synthesis against the planned 50,000 (ceiling
  100,000). Most of it is the trackers' 256-slot acknowledge vectors and their
  lookahead and mark logic, the 16-entry park queue, the registered copies that the
  setup cases added, and the 1,152 through-bus flops.
- Hold repair after the tree put in 11,931 buffers in signoff-8 (6,901 in the
  functional pass, 5,030 on scan links), against 14,522 in signoff-6, and the
  utilization reached 62% at global route. Moving port registers to other leaves
  costs hold buffers on the paths into them (run cts-4: 10 to 3,485 on the frozen
  RTL).
- The input and output budgets of the through-bus allow a change at the mean clock
  arrival, so hold repair puts about 3,600 buffers on its port paths whatever the
  stations' place on the tree (3,512 in cts-3, 3,352 in cts-4, 3,628 in
  signoff-6, 4,615 in signoff-8 with the west station delayed), which the flow keeps
  inside the station slabs.
- The ECO's detailed route passes over the whole die: about 39 GB on 14 threads for
  5,264 nets in signoff-8, where each attempt ran about 35 minutes before it stopped.
- Both Murphi models pass `make model` and `formal/run.sh --strict`, the
  plane-protocol model only after the cuts that doc/models.rst lists. The reference
  model has no feedback queue timing, so the wait rule of G4 and the intake skip
  are checked by the bench and the pipeline model only.
- Two mutants of the frozen RTL survive, and no test of the specified behaviour
  catches them. With plane 1's tracker macro clock inverted, every access comes
  half a cycle early from inputs that rising-edge flops hold steady, so nothing
  changes at the ports in zero-delay simulation. A configuration copy that repeats
  moves the time at which a write takes effect, but within the interface's bound of
  16 core and 4 AHB cycles (worst case 21.6 ns, the same as the RTL's own). A
  cycle-by-cycle hash of every output over all 12 bench runs is the same for both
  mutants as for the RTL. The RTL of the closure batch brought two more survivors
  (25, a tracker's lookahead bit, and 92, the feedback queue's drop), which the ring
  run now catches by timing plane 3's refill behind a ring acknowledged at once, and
  the drain run by checking that events queued when their plane fails are dropped.
- The bench checks a connection's order where descriptors appear at the ports, so
  with MACs that push back (`test=line_rate`) it checks the order on each plane
  only. Its credit model counts tags after a restore from port appearances, so
  `test=port_held` reads the record directly.
- `scripts/check_floorplan.tcl` runs in CI on the placed database and in
  `make own-checks` on the stitched one. Its layer test decodes each net's wire and
  rejects a signal wire on M8 that `tests/cases/signal_on_m8.tcl` adds to a copy of a
  database. Its grid test checks that each supply is connected, not that the two are
  apart. Its outline test rejected the 277.07 x 153.90 um die of a CI run of 6d39b2f.
- The Liberty models of the hand-off views are nominal and give each output one
  clock-to-output arc, the late one. On signoff-8's views a top would read hold at
  the block's outputs up to 34 ps (SS) and 18 ps (FF) better than the flat block
  has it, and the reset pins' bound 168 to 335 ps away from it.
- `make handoff-check` fails on signoff-8's views at SS: `plane6_ready` is 16.4 ps
  (late) and 15.7 ps (early) apart between the model and the flat block, against a
  15 ps tolerance. All other 1,885 data ports agree at SS, and all 1,886 at FF. The
  cause has not been traced (doc/integration.rst, Model check).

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
even after another has failed. With an empty HOME, a clean run of commit 5ca0cbd
took 11 min 35 s beside the clock-tree and global-route stages of a layout run, and
one of e285100 took 18 min 2 s beside its detailed routing on 14 threads, and one of
01c8ac9 took 5 min 17 s beside a clock-tree stage, and one of b1d362b took 5 min 29 s
on an otherwise idle machine, all passing. The statement of work aims at 20 minutes. Other targets:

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
