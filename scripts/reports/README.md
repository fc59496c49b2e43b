# Report scripts

These scripts measure what sign-off does not: utilization, the SLVT share, the
clock tree's insertion delay and skew at each corner, and the plan of the
block's long buses. Each one reads a database and writes a short text table to
`$REPORT_DIR/NAME.txt` (default `build/reports`). A script exits with status 1
and writes no table when an input is missing or unreadable, or when the
database lacks what the report needs (placement, a clock tree, the bus's ports
or registers).

The scripts take the flow's settings from the environment, so they are normally
run from make, which exports `flow/config.mk`.

| Script | Reads | Writes |
|---|---|---|
| `utilization.tcl` | `REPORT_DB`, `FLOORPLAN_DB` (default `$BUILD_DIR/floorplan.odb`), `NETLIST` | `utilization.txt` |
| `slvt_share.tcl` | `REPORT_DB`, `NETLIST` | `slvt_share.txt` |
| `clock_tree.sh DATABASE [SPEF]` | runs `clock_tree.tcl` once per corner | `clock_tree.txt`, and `clock_tree_slow.txt` and `clock_tree_fast.txt` with their logs |
| `scan_links.tcl` | `REPORT_DB`, `REPORT_SPEF`, `REPORT_CORNER` (default `fast`) | `scan_links_CORNER.txt` with each link's row in `scan_links_CORNER.tsv` |
| `bus_plan.tcl` | `REPORT_DB`, `REPORT_SPEF`, `REPORT_RUN`, `BUS_PLAN_DOC` | `bus_plan.txt`, and the table in `BUS_PLAN_DOC` |
| `route_markers.tcl` | `REPORT_DB` (the global route's database), `MARKER_FILES` (the detailed router's reports) | `route_markers.txt` |

`NETLIST` defaults to `$SYNTH_DIR/$DESIGN.v`. `REPORT_SDC` defaults to
`constraints/func.sdc`, the functional mode that sign-off times.

## Parasitics

Timing uses the SPEF when one is given. Without it, a database with detailed
routes is extracted with the platform's rules, one with global routes is
estimated from them, and a placed database is estimated from placement. The
header of each table says which was used. The clocks are propagated once the
database holds a clock tree and are ideal before it.

## Clock tree

Each corner is timed in a session of its own, with the slow (SS) or the fast
(FF) libraries alone. The insertion delay of a sink is the late rise arrival of
its clock, with the setup derate of 5%. Register sinks exclude clock gates and
the macros, whose clock pins (`rclk` and `wclk` of each bank, `clk` of each
tracker) are reported by kind. The skew of a group is its largest less its
smallest insertion delay. The table also gives `report_clock_skew`'s worst pair
for setup and hold, which includes the clock uncertainty and CRPR.

## Bus plan

A bus is found by tracing the netlist from named ports, registers or macro pins
of the RTL, through combinational cells, to the next registers, ports or macros.
Registers that match a bus's station pattern are passed and counted as
stations. A forward trace keeps only the branches that reach the bus's ends, so
scan connections drop out. Each row of the table is explained below it by the
start, station and end groups that the trace found.

| Bus | Traced |
|---|---|
| through-bus, three rows | `thru_in` to `u_thru_west`, `u_thru_west` to `u_thru_east`, `u_thru_east` to `thru_out` |
| through-bus, whole | `thru_in` to `thru_out`, through both stations |
| bank address tree | back from `raddr_in` and `ren_in` of the bank macros |
| gather | forward from `rdata_out` of the bank macros, through the `u_bank` gather registers, to `u_select` |
| write-back | back from `waddr_in`, `wdata_in`, `wmask_in` and `wen_in` of the bank macros |
| dispatch | back from `plane*_data` and `plane*_valid`, through the `u_dispatch` skid entries and port registers |
| reissue offer | forward from the trackers' `rq_` registers to `u_intake` |
| reissue grant | forward from `u_intake.grant` to the trackers |

Wire lengths come from decoding each net's routed wire segment by segment on a
routed database, from the router's own per-layer figures on a globally routed one,
and from the half-perimeter of each net's pins on a placed one, which has no
layers. Repeaters are the buffers and inverters on the bus, counted by the step
that placed them, which the instance name gives: port buffers and slew repair
(`input`, `output`, `wire`, `fanout`, `load_slew`, `scan_port_`), setup repair
(`rebuffer`, `split`, `clone`) and hold repair (`hold`). Inverters that remain
from synthesis (`_N_`) are logic and are not counted, and any other name stops the
report. The worst slack is the worst setup path at the slow corner from the bus's
launching registers or ports to its capturing ones, stage by stage.

With `BUS_PLAN_DOC` set (make sets `doc/bus_plan.rst`), the table is also written
as reStructuredText for doc/integration.rst, and `REPORT_RUN` names the run of the
database in it, for example `make reports REPORT_RUN=signoff-5`.

## Route markers

`make route-markers` sorts the markers of each detailed-routing pass
(`detail_route_drc*.rpt`, written after every pass) by layer and by region: the
station slabs, over a macro, within 3 um of a macro's edge, in a cluster of hold
buffers (4 or more within 3 um), and the rest of the logic. A line that is not
part of a marker stops the report, and `make test-route-markers` shows that it
does.

## Scan links

A scan link runs from a register's `QN`, a lockup latch or a `scan_in` port
buffer through buffers to the next `SI` pin. Two registers are on one leaf when
their clock pins share a net. The arrival difference is the early rise arrival
of the capture register's clock less the launch register's, so a positive value
means a later capture. The link length is the Manhattan distance from the `QN`
pin to the `SI` pin. Hold buffers are the resizer's, named `hold*`.
