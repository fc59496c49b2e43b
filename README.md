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

![Layout of run signoff-25 (release 1.4) with its M7 wires in grey: the tracker row (orange, upper) and the bank row (red) between the logic bands, and the through-bus stations (green) at the west and east edges](runs/signoff25_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in the last column. signoff-25 is `make signoff` of
commit a686c00 on a clean checkout into an empty build folder, and signoff-26 is
`make signoff` of commit ae7f505 in that folder, which rebuilt no stage and ran the
release sign-off and the own checks (runs/signoff_25.rst).
Timing figures rest on typical-only models of the SRAM macros and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Selection rate, uniform workload | at least 1000 per kcycle | 1000 | bench `test=workload` |
| Feedback rate, uniform workload | at least 500 per kcycle | 500 | bench `test=workload` |
| Selection rate, workloads from other seeds and the low-range run | at least 1000 per kcycle | 1000, 1000 and 1000 (seeds 3 and 5, low range) | bench `test=workload +seed=3 +then=workload +then_seed=5`, `test=credit +then=rate` |
| Descriptor latency, uncontended | at most 9 cycles | 8 | bench `test=directed` |
| Through-bus latency | exactly 2 cycles | 2 | every bench run |
| Worst-case rate (feedback on idle rows of the read macro) | the specification's 660 and 330 per kcycle | 667 and 333 | bench `test=worst` |
| Block rate with MACs at 200 Gb/s line rate | 1000 per kcycle | 1000, and 996 with connections confined to one or two planes | bench `test=line_rate` |
| RTL line and branch coverage | at least 90% each | 100% and 99.3% | signoff-26 coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 (the others proved equivalent) | signoff-26 mutants |
| Bench on the synthesized and routed netlists | passes from every start | 12 of 12 runs on each, from every start | signoff-26 gatesim |
| Equivalence and RTL match | proved | all 13,302 registers and 1,132 outputs proved against the synthesized netlist; against the RTL, 13,387 of 13,403 registers proved and 64 random runs of 20,000 cycles without a difference | signoff-26 equiv, rtl |
| Cells | about 50,000 planned, 100,000 ceiling | 78,421 after synthesis (70,955 without buffers and ties) | signoff-26 size |
| Outline and utilization | 271.03 x 150.66 um fixed at the RTL freeze (die at most 40,833 um2) | 271.03 x 150.66 um; 61.1% in the final database (sign-off's figure) | signoff-26 |
| SLVT share | at most 25% of the cells | 7.1% (6,195 of 87,870) of the final database's cells, 14.3% of the synthesized netlist's | signoff-26 `make own-checks` |
| Scan | full scan, 16 chains, AHB domain on its own | 16 chains (15 of 865 to 868 core flops, one of 317 AHB flops), no lockup needed; every chain shifts in the final netlist (`make scan-sim`, 13,302 flops) | signoff-26 `make own-checks` |
| Setup slack, SS with 5% OCV, extracted | not negative | met: +5.0 ps (`u_select.u_fields[1]` to `u_select.x_beats[21]`); +163.1 ps at TT and +232.9 ps at FF | signoff-26 slack |
| Hold slack, FF, extracted | not negative | met: +3.1 ps (`thru_in[144]` to `u_thru_west.q[144]`); +6.0 ps at TT and +3.5 ps at SS (`scan_in[8]` to `u_select.x_desc[46]`) | signoff-26 slack |
| Slew and capacitance | Liberty's 320 ps and limits | met at every corner (worst 296.8 ps at SS, 277.8 ps at FF) | signoff-26 electrical |
| Clock pin slew, port-register skew | 60 ps at TT; 5% of the period | met: pin slew 51.3 ps; every port register within 55.4 ps of the mean at FF (46.5 ps at TT, 35.2 ps at SS) | signoff-26 clocks |
| Routing and LVS | no short or open | no short or open | signoff-26 routing, lvs |
| DRC | no rule beyond a stock block's | no judged marker | signoff-26 drc |
| Static IR drop | at most 3% | VDD 1.41%, VSS 1.70% with the workload's activity | signoff-26 ir |
| Power | measured on the workload | 182.3 mW at TT on `test=workload` | signoff-26 power |
| Build time | `make signoff` from an empty folder within 5 hours on this machine | not shown by one command: signoff-25 took 12,793 s of stages to the GDS and its sign-off step stopped at once on its flags; `signoff run --record` on that folder then ended 4.19 h after make started, and signoff-26's release sign-off and own checks took 3,118 s | signoff-25, signoff-26 |
| Reset X-check, scan shift simulation | no unknown control output; every chain shifts | both pass on the final netlist | signoff-26 `make own-checks` |

## Status

**Signed off: release 1.4 at commit ae7f505, run signoff-26.** `make signoff` of
a686c00 from a clean checkout into an empty folder (run signoff-25) built every stage
to the GDS, and `signoff run --record` on it gave SIGNOFF PASS and wrote
`runs/signoff.csv`, which ae7f505 commits. `make signoff` of ae7f505 in that folder
(run signoff-26) rebuilt no stage, gave SIGNOFF PASS in its release sign-off and passed
the own checks. `signoff/pending` is empty.

### Changes in release 1.4

Release 1.4 has the RTL, bench and constraints of 25e8e33, and changes the flow at the
causes of signoff-24's misses.

- The flow SDC gives `test_mode` a false path. Sign-off holds it by case analysis in
  both modes, and its paths had taken the setup repairs at global route and in the Vt ECO.
- Global route repairs hold again after its last setup repair.
- A clock gate's leaf spans at most 20 um, the tree stage splits a gate's own slow leaf
  as it does a buffer's, and the Vt ECO swaps a leaf driver to SL where a clock pin reads
  over 66 ps of slew at SS.

### Changes in release 1.3

Release 1.3 mends two RTL faults and one own check, and changes the flow at the causes
that runs signoff-16 to signoff-20 showed.

- Intake (debit waiver): cycles in which a descriptor or a reissued word waits with no park
  entry free are counted until a parked descriptor is dispatched or none is parked; at 1,024
  every parked entry is woken and the oldest that no older parked descriptor of its
  connection holds back re-enters with a debit of 0. Descriptors that wait for credit that
  never returns no longer take every entry and stop the port and the drain of a failed plane
  (doc/spec.rst, Intake and park queue; bench tests `park_waiver`, `park_no_credit`,
  `drain_parked`).
- Crossing: a record command that the feedback unit has queued is followed under the core
  reset alone, and a new command waits at the core side until the taken one has returned
  its completion, so after an AHB reset alone every read returns the record that it names
  (doc/spec.rst, Clocks, resets and test; bench test `command_ahb_reset`).
- The intake declares `i_waive` before its first use (IEEE 1800-2017, 6.5), so the RTL
  elaborates in Icarus Verilog; CI elaborates it (`make rtl-icarus`) and sees that
  check refuse a late declaration (`make test-rtl-icarus`).
- `make own-checks` fails when the final database's SLVT share is over 25%
  (`make test-slvt-share` sees it refuse an all-SLVT database).
- Each bank keeps its read half and macro selects; the fanout limit of global placement (24)
  holds at the tree stage's and global route's repairs; global route repairs setup again after
  hold and slew repair, and slew up to three more rounds.
- The Vt ECO reads the extraction for each corner, swaps the clock drivers of port registers
  more than 45 ps after the mean clock arrival to SL, moves cells of setup paths under 5 ps to
  a faster Vt timed on the extraction, and tries hold swaps where the cell's output has 10 ps
  of setup slack and keeps 5 ps after the swap.

Run signoff-22 (runs/signoff_21_22.rst) built release 1.3's database from an empty
folder on 1f01019 and signed it off in the same `make signoff` run; run signoff-23
signed the same database off at 25e8e33 (runs/signoff_23.rst). signoff-21, the same files
without the Vt ECO's setup step, was byte for byte the same layout up to the routed
database and ended its Vt ECO at -11.4 ps of setup.

### Changes in release 1.2

Release 1.2 has the RTL of release 1.1 and three flow changes, each at a cause that
signoff-14 showed:

- Each H-tree tap is balanced together with the siblings that the tree stage split
  off it (F6). In signoff-14 the worst setup path ran between two such siblings,
  which that build's balance left out.
- The Vt ECO can move the launching register of a hold miss to R when its data path
  has nothing left to swap (F5). signoff-15's worst hold miss at FF was a scan link
  from one register's QN straight to the next one's SI.
- The hand-off models take each data input's transition instead of its driving cell
  (runs/handoff_ports.rst), so that a top no longer counts the driver twice.

Run signoff-15 (runs/signoff_15.rst) built release 1.2 from an empty folder to the
GDS on one commit without a stop, and its sign-off ended 4.84 hours after make
started.

### Changes in release 1.1

Release 1.0 took about 8.5 hours from an empty folder, most of it in detailed
routing and in the ECO's second full routing, and was open on setup, hold, slew and
the clock tree. The flow and the RTL were changed at the causes that the runs
showed, each a case of the design review (doc/design_review.rst, G9, G10 and F1 to
F7):

- Each bank keeps its own lane half and macro selects (G9). Synthesis had merged
  them with the selection's `ld_conn[0]`, which then drove 513 loads across the
  die and set the worst path of signoff-8 to signoff-12 (runs/select_copies.rst).
- The dispatch computes the state after its port register for both values of
  `take` and selects with `take` last, so `port_ready` reaches each counter through
  one multiplexer instead of 12 cells (G10; runs/taps_and_ports.rst). Outputs are
  unchanged cycle for cycle.
- Hold repair takes the kit's hold buffers (HB4xp67), which the bar on weak cells
  had kept out (F1): 6,123 hold buffers after the tree instead of 15,457 on
  signoff-12's netlist (runs/hold_buffers.rst).
- The scan chains are ordered leaf by leaf after the tree (F2), so 11,620 of 13,244
  links join registers on one leaf, against 5,602 (runs/scan_order.rst). Scan
  links are repaired to 15 ps of hold.
- The global-route estimate uses layer RC fitted to the extraction, and global
  route repairs setup to 20 ps, hold to 5 ps, and slew again at its end, with a 25%
  margin, called twice if a miss is left (F3; runs/route_estimate.rst,
  runs/route_slew.rst). The stage stops on any slew or capacitance miss left on its
  estimate.
- The flow builds its own clock tree (F4): a trunk and H-tree from the port, 16-sink
  leaves, and a copy of the clock gate on every gated leaf (runs/clock_tree_h.rst).
  The global route stage balances the H-tree's taps on a first global route, in a
  session of its own (F6), and the tree stage delays a port register only as far as
  keeps it short of the mean, judged on its late arrival (F7).
- The Vt ECO runs on the routed database and puts back any resize that its swap
  move makes; it can move L cells to R for hold, with R cells barred from synthesis
  and every repair (F5; runs/vt_hold_r.rst). The timing ECO, whose full reroute
  does not fit the 5-hour build, runs no round by default (`ECO_ROUNDS=1` runs one).
- Each stage's time and peak memory go to `build/logs/stages.log`, and detailed
  routing keeps its markers after every pass for `make route-markers`.

Run signoff-13 was the first build with most of these changes (runs/signoff_13.rst):
setup -34.7 ps, hold met at every corner after a routed ECO, 23 slew pins at each
corner and 79 port registers over the limit at SS, in 15,977 s to the GDS. Its
reports showed the left half of the H-tree 70 to 90 ps later than the right half on
detoured branch routes, and input registers pushed late by port delay buffers
(runs/taps_and_ports.rst), which F6, F7 and G10 address.

Run signoff-14 (runs/signoff_14.rst) built release 1.1. Its stages took 13,978 s
from synthesis to the GDS: global route 7,275 s (1,741 s of it the tap balance),
detailed routing 3,818 s at 19.5 GB, the Vt ECO 888 s; its sign-off took 2,438 s.
The routed extraction read setup at -27.4 ps and hold at -22.3 ps with no slew
miss, and the Vt ECO took them to -20.8 and -8.6 ps. The taps' balance reached the
named taps only: the siblings that the tree stage split off a tap kept their
arrival, and the worst setup path runs from one such sibling to another, captured
67.3 ps before its launch. A later commit balances each tap with its siblings; no
build has run it yet.

### Changes up to release 1.0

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
  signoff-6, no longer sets it, and 34 port registers are beyond the skew limit in
  signoff-9 (worst 60.8 ps), against 301 in signoff-6 (worst 94.3 ps).
- After the wire repairs, every buffer on the clock tree is swapped to the tree's
  own cell (BUFx12f, LVT); the repairs had left repeaters of BUFx3 to BUFx12f in two
  Vt flavours. Port-delay buffers are named apart from their output nets. In
  signoff-9 hold repair after the tree needed 5,149 buffers (21 functional, 5,128
  on scan links) against 11,931 in signoff-8, and the setup slack after the tree
  was -22.4 ps against -26.0 ps.
- After the tree and leaf steps, each domain's scan flops are ordered again leaf
  buffer by leaf buffer and cut into the same chains with the same lengths
  (runs/scan_order.rst). On signoff-12's stitched database (study scan-1) the links
  on one leaf rise from 5,602 to 11,620 of 13,244, and the tree stage's hold
  buffers fall from 5,149 to 1,221, for 15,329 um more scan link wire and setup at
  -26.1 ps against -22.4 ps. The order has not yet been through detailed routing,
  the ECO or sign-off.
- Global route and the ECO read the function-mode SDC only after wires exist
  (estimated at global route, extracted in the ECO), since the SDC picks the
  reference register for the port budgets from the mean clock arrival. Read before
  the extraction, the ECO picked a register 60 ps after the mean at SS (run eco-4).
- The ECO repairs slew, then setup (Vt swaps, then sizing), and repeats hold repair
  while it gains, all on the routed database's extraction. A global route then
  routes the new and changed nets only, every signal wire is taken off, and the
  detailed router routes the whole block along the kept guides. Routing only the
  touched nets stopped on DRT-1231 in every attempt (signoff-6, signoff-8, eco-2,
  eco-4); routing every net finished without a violation in eco-3.

### Known misses and weaknesses

- The debit waiver (specification, Intake and park queue) frees one park entry a
  round, and rounds only go on while descriptors or reissued words wait with no
  entry free. Without feedback, a connection whose credit never returns keeps the
  entries that no round has freed: in bench test `park_no_credit`, 12 of its 18
  descriptors stay parked after 6 waivers until ACKs return their credit. In a
  trial beside that test, traffic that resumed with those 12 entries held was
  placed at 496 in its first 1,000 cycles, and rounds came 1,900 to 4,100 cycles
  apart (runs/park_waiver.rst). A waived descriptor that parks again for ring or
  skid space uses up its round.
- After an AHB reset alone, a record command that the core has taken still runs,
  and the next command waits for it with AHB wait states, for a restoring plane
  until the restore ends (about 144 cycles).
- Release 1.2's files, built from an empty folder by one checkout (signoff-16,
  e8e51a4), fail slew at FF on 3 pins, worst `wire9553/A` 321.7 ps against 320 ps, on
  a net that carried `test_mode` to 67 clock gate SE pins; its routed slew was 1.45
  times the global route's estimate (runs/signoff_16.rst). With the fanout limit of
  global placement also at the tree stage's and global route's repairs, the worst slew
  of signoff-19 is 260.9 ps at FF and 296.4 ps at SS; its `test_mode` nets were not
  traced.
- `make signoff` of a commit from an empty folder gives SIGNOFF PASS only where
  `runs/signoff.csv` already holds that build's figures, and sign-off refuses `--record`
  in a release run. Release 1.4 was therefore built from an empty folder at a686c00,
  whose record check had signoff-22's figures, and signed off at ae7f505, which adds the
  new record, in the same folder with no stage rebuilt (runs/signoff_25.rst). No run of
  ae7f505 from an empty folder was made.
- Release 1.3's commit, 25e8e33, fails its own `make signoff` (signoff-24: setup -11.0 ps
  at SS, hold -9.3 ps at FF, clock pin slew 67.2 ps at TT, runs/signoff_24.rst).
- Two builds of the same files from an empty folder are not the same layout: the
  tree databases of signoff-19 and signoff-20 differ in some bytes with the same
  slack, the global route stage's setup repair then takes another course, and setup
  at SS ends at +4.7 ps in one and -8.2 ps in the other. The source was not traced
  (signoff-16 showed the same byte difference at the tree stage). signoff-21 and
  signoff-22, started a minute apart, were the same to the byte up to the routed
  database.
- Timing in release 1.4 rests on the Vt ECO, and its margins are thin. signoff-25's routed
  extraction read setup -23.8 ps and hold -11.0 ps, against -5.2 ps and +3.5 ps at the end
  of global route; the Vt ECO's swaps (68 cells) brought them to +5.0 ps and +3.0 ps.
  Sign-off reads setup +5.0 ps at SS, hold +3.1 ps at FF, and the latest port register
  55.4 ps after the mean clock arrival at FF, against the limit of 55.55 ps.
- The Vt ECO's swap of a leaf driver to SL lowers its clock pins' slew a little only:
  on signoff-24's worst gate leaf it took 77.9 ps to 73.0 ps at SS. The narrower gate
  leaves are the fix: signoff-25's worst clock pin read 70.3 ps at SS on the extraction
  before the swaps, and the worst at sign-off is 51.3 ps at TT.
- The trunk taps are balanced at global route after the tree stage has placed the
  port registers within 20 ps of the mean clock arrival, and only the Vt ECO's port
  step looks at them again, by Vt swaps of their clock drivers (signoff-19: 58.1 ps
  at SS before that step existed).
- The tap balance runs in a session of its own, and the global route stage then
  routes the balanced database afresh, so the trunk nets take other routes: in
  signoff-15 the taps' mean arrivals spread 36.9 ps on the balance's routes and
  69.6 ps at the end of the stage (studies gx-1 and tk-1, runs/estimate_gap.rst and
  runs/tap_balance_routes.rst). Setup at SS met in signoff-15 with the worst
  paths between taps that happened to lie well; study tk-1 kept the balance through
  the stage in one session and read -21.8 ps at its end, with its latest tap under
  the selection loop's launch.
- Hold at FF was the closest margin of release 1.2 (+2.7 ps at sign-off) and of release
  1.3 (+1.7 ps, from the input `fb_data[63]`). The global
  route stage repairs hold to 5 ps on its estimates, and the routed extraction of
  signoff-15 read -14.4 ps before the Vt ECO (-22.3 ps in signoff-14). Study hd-1 found
  the cause on signoff-14's stage: its last slew repair turned hold buffers into
  BUFx2, which left -24.9 ps at the stage's end (runs/hold_ff.rst); a second hold
  repair after it is on branch study/hold-fix. Study gh-1 ran the global route
  stage with it and with the SDC read on the global routes (runs/route_estimate_hold.rst):
  hold at FF ended at +5.07 ps against -12.91 ps, but setup at -6.1 ps against
  +15.1 ps, lost on register paths in the first hold repair's step. It was not routed. The Vt ECO
  moved 33 cells to R, among them launching registers of scan links with no cell
  between the two registers. signoff-13 met hold with a routed ECO round, which no
  longer runs by default because its full reroute (4,231 s) does not fit the 5-hour
  build. R cells are in the GDS, and DRC and LVS pass with them. A top that times the block flat
  can read hold misses inside it, since 2.7 ps leaves little for the top's own
  clock and parasitics.
- The ECO routes every signal net again when it runs, since routing only the nets
  that it touched stopped on DRT-1231 in every attempt (signoff-6, signoff-8, eco-2
  and eco-4, 783 s to 2,104 s in), at pins of flops that the ECO did not change.
  Studies eco-inc-1 to eco-inc-7 did not reach the error within 20 GB, and found
  that the router's first pass over a routed block costs about as much as a full
  reroute's whatever is cleared (runs/eco_incremental.rst). Study eco-net-1 routed
  a 108-buffer hold ECO on signoff-15 through the stage's retries: two attempts
  stopped on DRT-1231 at scan enable pins of unchanged flops whose access points had
  not moved, and the third routed clean after 88 minutes in all, with hold at FF
  +3.0 to +7.9 ps. Each attempt computes pin access and a first pass over the whole
  block (18 GB). The cause of DRT-1231 is not found, and the round is off by
  default.
- Release 1.1's hand-off models were written with the SDC's driving cell on the
  data inputs, which `write_timing_model` counts into each input's setup and hold
  arcs, so a top that drives the pins counts it twice, and `make handoff-check`
  failed on them at SS on `fb_data[63]`, `fb_valid` and `plane4_ready` (up to
  18.2 ps against 15 ps). The flow now writes the models with each driving cell
  replaced by its transition at the port (study ho-1, runs/handoff_ports.rst), and
  release 1.2's views pass the check at SS and FF. Release 1.1's own hand-off
  folder has not been written again.
- Mutant 102 survives (signoff-14 and signoff-15): bit 2 of the dispatch's `advance` result held
  at 0 in `after_take` (G10). With a skid depth of 4 the ring indices run from 0 to
  2, so that bit is never 1 and no test can see the change; the check's prover did
  not settle it within its time. The mutant bars pass (28 of 30, 19 of 20).
- The `eco_vt` stage stops when a cell changes layout or a net its pins;
  `make test-eco-vt` sees both checks refuse a resized buffer and a moved pin
  (`tests/cases/eco_vt_*.tcl`).
- Setup's worst path in signoff-8 to signoff-12 was inside the selection: the
  connection index `u_pipe.u_select.ld_conn[0]` fanned out to the record
  multiplexers of every bank (G9). In signoff-14 the worst paths were the
  selection's one-cycle loop (`ls_plane[0]` to `lx_joint_choice`, about 1.0 ns of
  logic), launched and captured below different level-1 branches of the tree, so
  5% derate applies to about 400 ps of unshared insertion (34.4 ps of a 68.2 ps
  skew in study tk-1). The routed extraction read setup 18.3 ps worse than the
  global route's last estimate in signoff-15, 19.8 ps in signoff-16 and 19.9 ps in
  signoff-14, against the aim of 10 ps: on signoff-14 study gx-1 found 11.1 ps of it on the loop's fanout
  nets, whose routes carry about twice the global routes' cuts, and 17.2 ps on port
  paths from a reference register picked on placement estimates.
- Port registers were once judged on their early arrival behind inputs, which
  delayed 741 port registers in signoff-8, 850 in signoff-9 and 748 in signoff-13;
  F7 ended that, and no register was delayed in signoff-14.
- Slew: signoff-14 and signoff-15 meet the limit at every corner (signoff-15 worst
  306.6 ps at FF on `wire9553/A`); signoff-10 had 27 pins over it at SS and signoff-13 23 at each
  corner. A pin with the worst routed-to-estimate ratio and the worst leftover of the
  global route's last repair could still reach 324 ps (study slew-1).
- The cell count is 78,027 after synthesis in signoff-15 against the planned 50,000 (ceiling
  100,000). Most of it is the trackers' 256-slot acknowledge vectors and their
  lookahead and mark logic, the 16-entry park queue, the registered copies that the
  setup cases added, and the 1,152 through-bus flops.
- Hold repair after the tree put in 5,149 buffers in signoff-9, 11,931 in
  signoff-8 and 14,522 in signoff-6 (counted by the resizer; the database of
  signoff-12 holds 15,457 hold buffers in all), and the utilization reached 62% at
  global route. With the kit's hold buffers the tree stage left 6,123 on the same
  netlist (study hb-1).
- The input and output budgets of the through-bus allow a change at the mean clock
  arrival, so hold repair puts buffers on its port paths whatever the stations'
  place on the tree (3,512 in cts-3 to 4,801 in signoff-9 with BUFx2; 1,592 in
  study hb-1 and 1,487 in run cts-13a with HB4xp67), which the flow keeps inside
  the station slabs.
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
  clock-to-output arc, the late one. On release 1.2's views a top would read hold
  at the block's outputs up to 38.6 ps (SS) and 21.9 ps (FF) better than the flat
  block has it, hold at `fb_valid` 7.7 ps and at `plane<p>_ready` 6.8 ps better
  (a port wire is counted both as a lumped load and in the arc), and the reset
  pins' bound 174 to 375 ps away from it.
- `make handoff-check` passes on release 1.2's views at both corners (all 1,886
  data ports within 15 ps, worst 12.3 ps at `plane*_valid`, FF, and 7.9 ps at
  `plane*_ready`, SS). It passed on signoff-9's and signoff-10's views, which were
  written with the driving cells on the data inputs, and failed on signoff-8's at
  SS on `plane6_ready` (16.4 ps late, 15.7 ps early), the signature of that double
  count, which was not traced on that database.

## Releases

### 1.4: database of run signoff-25, signed off by run signoff-26 at commit ae7f505

- **Database**: the final database, GDS, netlist and SPEF of run signoff-25, `make signoff`
  of a686c00 on a clean checkout into an empty build folder. Its stages took 12,793 s to
  the GDS (global route 6,319 s, detailed routing 3,549 s, Vt ECO 1,210 s). Its sign-off
  step stopped at once, since sign-off refuses `--record` with `--release`.
- **Record**: `signoff run --record` on that folder gave SIGNOFF PASS (28 checks pass, the
  record not compared, 2,214 s) and wrote `runs/signoff.csv`, which ae7f505 commits with
  an empty `signoff/pending`. ae7f505 changes no input of any stage.
- **Signed off**: `make signoff SIGNOFF_FLAGS="--release --out build/signoff/release"` of
  ae7f505 in the same folder (run signoff-26) rebuilt no stage, gave SIGNOFF PASS
  (29 checks pass, the record check against the new `runs/signoff.csv` among them, five not applicable, none open) and passed the own checks (runs/signoff_25.rst).
- **Hand-off**: `make handoff-views` wrote the views from signoff-25's database in its
  checkout; `make handoff-check` passes at SS and FF on all 1,886 data ports, `make
  test-handoff-check` rejects its shifted model, and `make pin-order` leaves `doc/thru_pin_order.csv` unchanged.
- Every figure in the table above comes from signoff-26 or its own checks, except where
  another run is named.

### 1.3: database of run signoff-22 (1f01019), not signed off at commit 25e8e33

- **Database**: the final database, GDS, netlist and SPEF of run signoff-22.
  `make signoff` of 1f01019 on a clean checkout into an empty build folder built every
  stage to the GDS (16,184 s), ran the release sign-off (2,667 s), which gave SIGNOFF
  PASS, and the own checks, and ended with exit status 0 after 5.54 hours
  (runs/signoff_21_22.rst).
- **Commit**: 25e8e33 has 1f01019's flow, constraints and bench, and 1f01019's RTL with
  the intake's `i_waive` declared before its first use. The release netlist was
  synthesized from 1f01019's RTL; synthesis of 25e8e33's RTL gives another netlist
  (78,421 cells against 78,719), so `make signoff` at 25e8e33 builds another layout.
- **Sign-off of the database**: `signoff run signoff/torugart_psb.toml --release -j 8` from a clean
  checkout of 25e8e33 whose build folder is signoff-22's (run signoff-23, 2,398 s) gives
  SIGNOFF PASS: 29 checks pass, the record check against `runs/signoff.csv` among them,
  five are not applicable, and none fails or is open. Its rtl check proves the final
  netlist against 25e8e33's RTL (all 1,132 outputs and 13,387 of 13,403 registers' next
  states; the other 16 show no difference in 64 random runs of 20,000 cycles), and its
  figures equal those of signoff-22's release sign-off. `make own-checks` of the same
  checkout passes (runs/signoff_23.rst).
- **Timing**: setup +4.9 ps at SS (`u_select.ls_plane[0]` to
  `u_select.lx_alone_choice[17]`), +147.9 ps at TT and +213.6 ps at FF; hold +1.7 ps
  at FF (`fb_data[63]` to `u_feedback.mark_map[0]`), +13.7 ps at TT and +16.2 ps at
  SS; every port register within 50.9 ps of the mean clock arrival at SS; clock pin
  slew 49.1 ps at TT; no slew or capacitance miss.
- **SLVT share**: 8.0% of the final database's cells (5.8% of their area; 31 RVT
  cells), 14.6% of the synthesized netlist's, against the 25% limit (`make own-checks`).
- **Hand-off**: `make handoff-views` wrote the views from that database in a checkout
  of 1f01019, whose hand-off scripts and SDC 25e8e33 keeps; `make handoff-check` passes
  at SS and FF on all 1,886 data ports, `make test-handoff-check` rejects its shifted
  model, and `make pin-order` leaves `doc/thru_pin_order.csv` unchanged.
- **Record**: `runs/signoff.csv` was written by `signoff run --record` on the same
  database, from a second checkout of 1f01019, which also gave SIGNOFF PASS.
- Its figures are in runs/signoff_23.rst.
- **Rebuild**: `make signoff` of 25e8e33 from an empty folder (run signoff-24) builds
  another layout and gives SIGNOFF FAIL on slack, clocks and record
  (runs/signoff_24.rst); no stage of it is in the release.

### 1.2: run signoff-15, flow and RTL of commit ea6bfd6

- **Database**: the final database, GDS, netlist and SPEF of run signoff-15.
  `make signoff` of fb6def6 on a clean checkout into an empty build folder built
  every stage to the GDS in one run (synthesis 343 s, floorplan to scan stitching
  373 s, tree 828 s, global route 7,262 s, detailed routing 4,497 s, Vt ECO 575 s,
  final 277 s, GDS 24 s: 14,179 s), and its sign-off with `--record` ended 4.84
  hours after make started, own checks included. The Vt ECO (718 s), final (258 s)
  and GDS (22 s) then ran again in the same folder from ea6bfd6, which changes only
  the Vt ECO's script; no stage was copied (runs/signoff_15.rst).
- **Not signed off.** No clean `make signoff` run of release 1.2's files gives
  SIGNOFF PASS: run signoff-16 of e8e51a4 fails slew at FF on 3 pins (321.7 ps
  against 320 ps).
- **Release sign-off**: `signoff run signoff/torugart_psb.toml --release -j 12` on
  that database, from a checkout of c8ee4cd (ea6bfd6 with the pending list emptied),
  gives SIGNOFF PASS: 29 checks pass, the record check against
  `runs/signoff.csv` among them, and none fails or is open (2,252 s). `runs/signoff.csv` was recorded by signoff-15's first
  sign-off on the database before the second Vt ECO, and the release run's record
  check compares against it.
- **Timing**: setup +8.5 ps at SS (`u_health.state[11]` to
  `u_plane[3].u_tracker.drain_depth[3]`), +161.5 ps at TT and +224.1 ps at FF; hold
  +2.7 ps at FF (`u_plane[1].u_dispatch.entries[14]` to `port_data[14]`), +14.0 ps
  at TT and +16.7 ps at SS; every port register within 39.2 ps of the mean clock
  arrival; clock pin slew 51.1 ps at TT; no slew or capacitance miss.
- **SLVT share**: 7.2% of the final database's cells (5.2% of their area; 33 RVT
  cells), 14.2% of the synthesized netlist's, against the 25% limit (`make reports`).
- **Hand-off**: `make handoff` wrote the views from that database (from c8ee4cd);
  `make handoff-check` passes at SS and FF (1,886 data ports within 15 ps, worst
  12.3 ps), `make test-handoff-check` rejects its shifted model, and
  `make pin-order` leaves `doc/thru_pin_order.csv` unchanged.
- Every figure in the table above comes from signoff-15's release sign-off or
  from the bench that it ran, except the earlier runs named beside a figure for
  comparison.

### 1.1: run signoff-14, flow and RTL of commit 8529cba

- **Database**: the final database, GDS, netlist and SPEF of run signoff-14,
  `make signoff SIGNOFF_FLAGS="--record -j 12"` on a clean checkout in an empty
  build folder, built by the files of 8529cba; the checkout moved during the build
  as the first bullet of Known misses says, and no stage was copied. Stage times:
  synthesis 349 s, floorplan to scan stitching 426 s, tree 887 s, global route
  7,275 s, detailed routing 3,818 s, Vt ECO 888 s, timing ECO none, final 301 s,
  GDS 34 s: 13,978 s in all; sign-off 2,438 s (runs/signoff_14.rst).
- **Sign-off of the run**: SIGNOFF FAIL, with 25 checks passing; the electrical
  check failed only on its pending row, since nothing misses a slew or capacitance
  limit, and slack and clocks were open. `runs/signoff.csv` was recorded by this
  run. The row went in 9bcbc88 (`signoff/pending` only).
- **Release sign-off**: `signoff run signoff/torugart_psb.toml --release -j 12` on
  that database, from a checkout of 9bcbc88 (8529cba with the pending list
  updated), gives **SIGNOFF FAIL**: 27 checks pass, among them electrical and the
  record check against `runs/signoff.csv`, and slack and clocks fail, since the
  release bars take no open item (2,316 s).
- **Signed off**: nothing as a whole, since no verdict is SIGNOFF PASS. Passing
  checks: function (bench, coverage, mutants, gatesim on both netlists, equivalence,
  RTL match), structure, crossings, constraints and exceptions, placement, size,
  grid, macros, corners, parasitics, routing, LVS, DRC, power, IR drop, electrical
  (slew and capacitance at every corner) and goals.
- **Open**, each a row of `signoff/pending` with its cause and the attempts made:
  setup -20.8 ps at SS on 14 endpoints; hold -9.2 ps at FF on 14 endpoints; 4 port
  registers up to 56.1 ps from the mean clock arrival at SS (limit 55.55 ps). SLVT
  share: 7.2% of the final database's cells against the 25% limit (`make reports`).
- **Hand-off**: `make handoff` wrote the views from that database;
  `make handoff-check` fails at SS on 3 ports (6 errors, up to 18.2 ps against
  15 ps) and passes at FF (1,886 data ports), because the models count the input
  driver twice (runs/handoff_ports.rst). `make pin-order` leaves
  `doc/thru_pin_order.csv` unchanged.
- Every figure of this release comes from signoff-14 or from the bench that its
  sign-off ran.

### 1.0: run signoff-10, flow and RTL of commit cda347d

- **Database**: the final database, GDS, netlist and SPEF of run signoff-10,
  `make signoff SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of cda347d.
  Its build folder held run signoff-9's stages (a clean checkout of d76cb96 built
  from an empty folder), whose input hashes cda347d leaves unchanged, so synthesis to
  detailed routing were taken from it; the timing ECO, final, GDS, the whole
  sign-off and the own checks ran in signoff-10. A build from an empty folder takes
  about 8.5 hours on the machine of these runs and was not repeated for the release.
- **Release sign-off**: `signoff run signoff/torugart_psb.toml --release -j 12` on
  that database gives **SIGNOFF FAIL**: 26 checks pass (the 25 of the run and the
  record check against `runs/signoff.csv`), and slack, clocks and electrical fail,
  since the release bars take no open item. The run's own sign-off gave SIGNOFF OPEN
  with the same three checks open.
- **Signed off**: nothing as a whole, since neither verdict is SIGNOFF PASS. Passing
  checks: function (bench, coverage, mutants, gatesim on both netlists, equivalence,
  RTL match), structure, crossings, constraints and exceptions, placement, size,
  grid, macros, corners, parasitics, routing, LVS, DRC, power, IR drop and goals.
- **Open**, each a row of `signoff/pending` with its cause and the attempts made:
  setup -67.0 ps at SS on 61 endpoints; hold -0.134 ps at FF on one scan link; 27
  pins over the slew limit at SS (23 at TT, 25 at FF); 40 port registers up to
  62.7 ps from the mean clock arrival at SS and 9 clock pins up to 98.2 ps of slew
  at TT.
- **Hand-off**: `make handoff` wrote the views from that database, and
  `make handoff-check` passes at SS and FF (1,886 data ports within 15 ps, worst
  13.8 ps). `make pin-order` leaves `doc/thru_pin_order.csv` unchanged.
- Every figure of this release comes from signoff-10 or from the bench that its
  sign-off ran, except the earlier runs named beside a figure for comparison.

## Using the repository

Tools needed: `signoff` (the sign-off command of this machine; only its
`SIGNOFF PASS` counts as signed off), Verilator 5, Icarus Verilog, Yosys with
`read_slang`, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur (Debian
package) for `make model`.

The test command, which `.ci/run` calls as `make -j 4 -k --output-sync=target ci`:

    make ci

It runs the reference model's tests, the RTL's elaboration in Icarus Verilog
(`make rtl-icarus` and `make test-rtl-icarus`), `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, the floorplan check and `signoff run --early` on the
globally placed database, and then the goals (`signoff run --only design,bench,placement,goals`
with the placed database as the layout, whose outline is the final one). The function
checks (7 jobs, at nice 10) run beside the flow (8 threads), and every check runs
even after another has failed. With an empty HOME, a clean run of commit 5ca0cbd
took 11 min 35 s beside the clock-tree and global-route stages of a layout run, and
one of e285100 took 18 min 2 s beside its detailed routing on 14 threads, and one of
01c8ac9 took 5 min 17 s beside a clock-tree stage, one of b1d362b took 5 min 29 s
on an otherwise idle machine, and one of d76cb96 took 9 min 34 s on a replaced,
slower machine beside the synthesis-to-placement stages of run signoff-9, and one
of 72140ea took 10 min 31 s beside the global-route stage of run signoff-24, all
passing. The statement of work aims at 20 minutes. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell and SLVT count |
| `make floorplan` | scan flops, the die of the RTL freeze, macros, pins, power grid |
| `make global_place`, `make place` | placement with timing repair |
| `make stitch` | 16 scan chains by location, link repair |
| `make cts` | the flow's own clock trees (`flow/clock_trunk.tcl`: a trunk and H-tree of 64 taps, 16-sink leaves, a copy of the clock gate on every gated leaf), macro clock pins on the register tree, port registers at the mean arrival (an early one behind the delay buffers that keep it short of the mean), scan chains ordered by leaf buffer, setup repair, and hold repair with the kit's hold buffers at SS and FF |
| `make global_route`, `make detail_route` | routing in two sessions: the H-tree's taps balanced on a first global route (`flow/tap_balance.tcl`), then the stage's own global route with slew, setup (20 ps margin), hold (5 ps) and a last slew repair (called again if a miss is left) on the global routes estimated with the fitted layer RC of `flow/layer_rc.tcl`; global routing stops the flow on any overflow or any slew or capacitance miss left on its estimate; detailed routing writes its markers after every pass (`make route-markers` sorts them by layer and region) |
| `make eco_vt` | Vt swaps on the routed database, which keep every wire: the clock drivers of port registers that arrive over 45 ps after the mean clock arrival moved to SL, up to three levels up the tree; setup repair by Vt swaps only (any resize that the swap move makes is put back), up to three calls each judged on the extraction read again; then cells on the data paths of setup endpoints under 5 ps moved to the next faster Vt (R to L, L to SL), each swap timed on the extraction and kept only where the endpoint gains and hold at the cell's output stays at 3 ps or more; then cells moved to the next slower Vt (SL to L, L to R) on the data paths of hold endpoints under 3 ps, where the setup slack at the cell's output is at least 10 ps before the swap and 5 ps after it; the stage stops if a cell changes layout or a net its pins |
| `make eco` | timing ECO on the swapped database, off by default (`ECO_ROUNDS=0` passes the database on unchanged, since a round's full reroute does not fit the 5-hour build); with `ECO_ROUNDS=1` it passes the database on at once when nothing misses, or when setup alone misses unless `ECO_FOR_SETUP=1`, and otherwise repairs slew, setup (Vt swaps, then sizing, each call judged on the extraction and undone when it loses) and hold on extracted parasitics, legalizes the new and resized cells, routes the changed nets globally and then every signal net again along the kept guides |
| `make final`, `make gds` | fillers, final database, DEF, netlist, SPEF, and the GDS |
| `make signoff` | everything above from a clean checkout, `signoff run` in full, then `make own-checks` |
| `make own-checks` | `scan-sim` (scan shift through all 16 chains), `xcheck` (four-state reset check) and `reports` (utilization, SLVT share, which fails when the final database's cells are over 25% SLVT, clock insertion and skew, and the bus plan, which it also writes to `doc/bus_plan.rst`) on the final netlist and database |
| `make rtl-icarus` | the RTL with the SRAM simulation models elaborated in Icarus Verilog with `-g2005` and `-g2012`, failing on any error; Icarus refuses a name used before its declaration (IEEE 1800-2017, 6.5) |
| `make test-rtl-icarus` | `make rtl-icarus` on a copy of the RTL whose intake declares `i_waive` at the end of its module (`tests/cases/declared_late.py`), which it must refuse |
| `make handoff` | abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode and GDS in `build/handoff` (doc/integration.rst, Hand-off views) |
| `make handoff-check` | the LEF and Liberty under a small top against the flat block's port timing at SS and FF |
| `make pin-order` | `doc/thru_pin_order.csv` from the final database, stopping if a through-bus bit leaves at another height than it enters |
| `make test-pin-order`, `make test-handoff-check` | the two checks above on the bad inputs of `tests/cases`, which they must reject |
| `make test-slvt-share` | the SLVT share report on a copy of the final database with every cell that has an SLVT twin moved to it (`tests/cases/slvt_over.tcl`), which it must fail |
| `make test-eco-vt` | the `eco_vt` stage on the routed database with a resized buffer and with a moved pin (`tests/cases/eco_vt_*.tcl`), which it must refuse |
| `make test-route-markers` | the marker report on an unreadable line, which it must refuse |
| `make scan-links`, `make test-scan-order` | each scan link's clock arrivals, hold slack and buffers; the scan order on a chain with an open scan input, which it must refuse |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | `signoff run --only design,bench` |

The flow runs on 8 threads (`NUM_CORES` in flow/config.mk), since its results repeat
exactly only at a fixed thread count.

Each stage writes its database to `build/` and runs again only when the content of
its inputs or settings changes. `build/` may be a link to a cache folder.
