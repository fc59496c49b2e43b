Global-route estimate against the routed extraction on signoff-14 (gx-1)
========================================================================

The global route stage of signoff-14 ended at -7.5 ps of setup at SS on its own
estimate (``estimate_parasitics -global_routing`` with the layer RC of
``flow/layer_rc.tcl``), and the extraction of the routed database read -27.4 ps
before the Vt ECO. The two stood 19.9 ps apart, against 2.9 ps in signoff-13. Study gx-1 timed
the same netlist both ways from release 1.1's build folder. ``global_route.odb``
was estimated again as ``flow/global_route.tcl`` of fb6def6 does it (placement
estimates, SDC, global-route estimate), and ``routed.odb`` was read with
``eco_vt.spef`` before the SDC, as ``flow/eco_vt.tcl`` does. ``tap_balanced.odb``,
estimated from the guides it carries, gives the tap balance's own view. Every
session loaded SS and FF and ran on one or two threads. The sessions return the
build's figures, -7.53 ps and TNS -46.3 ps on the estimate (the stage's report
reads -46.2 ps), -27.41 ps and hold -22.29 ps on the extraction, and -242.2 ps on
the tap balance's database.

Two endpoints
-------------

The two worst slacks belong to different endpoints. The flow leaves the test
controls open (``psb_test_free``), and the extraction's worst path runs from
``test_mode`` through its fanout tree to ``u_cdc.cfg_init_credit[8]``, which read
+5.3 ps on the estimate. Sign-off holds ``test_mode`` at 0, so this path is not in
sign-off's -20.8 ps. The estimate's worst endpoint, ``lx_joint_choice[17]`` in the
selection loop, goes from -7.5 to -20.8 ps. Of the 19.9 ps, 13.3 ps are therefore
the estimate's error on the functional endpoint, and 6.6 ps the test-control path
that the extraction puts below it.

Each change of slack splits into the launch clock, the capture clock, the data
path and the library setup time. Figures are extraction less estimate, in ps at
SS, with the sign that they add to the slack.

.. list-table::
   :header-rows: 1

   * - Endpoint (start)
     - Slack, estimate / extraction
     - Port reference
     - Clock
     - Data
     - Setup
   * - ``u_cdc.cfg_init_credit[8]`` (``test_mode``)
     - +5.3 / -27.4
     - -17.2
     - +4.9
     - -20.4
     - -0.1
   * - ``u_plane[5].u_dispatch.fill[1]`` (``plane5_ready``)
     - -3.2 / -15.1
     - -17.2
     - +3.7
     - +1.5
     - +0.1
   * - ``lx_joint_choice[17]`` (``ls_plane[0]``)
     - -7.5 / -20.8
     - none
     - -2.0
     - -11.1
     - -0.3

Port paths start at the clock arrival of a reference register that the SDC picks
nearest the mean arrival (``at_mean_arrival``). The stage reads its SDC on
placement estimates, where it picked ``u_pipe.u_select.x_beats[53]``. On the
global routes that register arrives at 415.7 ps, 16.4 ps before the mean late
arrival of the 12,958 ``core_clk`` registers (432.1 ps). The extraction's SDC picks
``u_pipe.u_feedback.near_floor[16]`` at 420.6 ps, 0.8 ps after its mean (419.8 ps).
So every input-port path reads 17.2 ps better on the estimate than its clocks
explain, and every output-port path as much worse. The clock column of the port
paths is the capture register against the mean.

Over the extraction's worst 200 endpoints the estimate is 17.5 ps optimistic on
average (median 14.5 ps, 10th percentile 37.9 ps). The 86 test-control paths
among them read -24.1 ps on average, the 15 input-port paths -9.1 ps and the 99
register paths -13.0 ps (median -9.4 ps, 72 of them within 20 ps).

Data path
---------

The data-path part is the residual that study rc-1 found (runs/route_estimate.rst).
The routes do not detour: over the 295 wires of the 50 paths the routed length is
0.77 to 0.89 of the guide length, and wire capacitance is within 5% of the
estimate in each fanout class. The detailed routes carry 1.7 to 2.0 times the cuts
of the global routes, and the wire delay of nets with many loads grows with them.

.. list-table::
   :header-rows: 1

   * - Loads
     - Wires
     - Wire delay, estimate / extraction (ps, mean)
     - Length, guide / routed (um)
     - Cuts, global / detailed
   * - 1
     - 131
     - 1.34 / 1.52
     - 1,293 / 1,142
     - 621 / 1,025
   * - 2 to 4
     - 72
     - 4.88 / 5.68
     - 2,200 / 1,955
     - 867 / 1,685
   * - 5 to 8
     - 31
     - 8.97 / 10.30
     - 1,744 / 1,526
     - 849 / 1,580
   * - 9 to 16
     - 33
     - 13.81 / 16.37
     - 2,220 / 1,895
     - 1,181 / 2,407
   * - 17 or more
     - 28
     - 12.17 / 13.21
     - 2,346 / 1,816
     - 1,752 / 3,352

In the selection loop, four fanout nets carry 9.7 of the 11.1 ps: ``net7996`` (16
loads, 130 / 120 um on M2 to M5, 48 / 85 cuts, +2.8 ps), ``net7993`` (24 loads, 78 /
57 um on M2 to M4, 55 / 121 cuts, +2.9 ps), ``_038306_`` (15 loads, 43 / 32 um, 35 /
76 cuts, +2.8 ps) and ``_037907_`` (8 loads, +1.1 ps). On the ``test_mode`` tree one
net carries 15.0 of the 20.4 ps: ``net9557``, 15 loads over 212 / 197 um, half of it
on M4, 62 / 133 cuts, 64.5 against 79.4 ps from driver to load.

Clock tree
----------

On the extraction every register's clock arrives earlier than on the estimate, by
12.3 ps on average (late arrivals, 432.1 against 419.8 ps). The estimate puts
more wire on the clock nets than the detailed routes do, so each stage of the tree
drives a larger load.

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Nets
     - Length, guide / routed (um)
     - Wire capacitance, estimate / extraction (fF)
     - Output arrival change (ps)
   * - trunk and H-tree
     - 61
     - 4,791 / 4,283
     - 832 / 784
     - -6.8 (-11.7 to -0.8)
   * - tap delay buffers
     - 85
     - 190 / 64
     - 33 / 12
     - -11.4 (-16.6 to -4.9)
   * - taps and their siblings
     - 160
     - 6,043 / 4,715
     - 1,032 / 832
     - -10.0 (-17.0 to -1.8)
   * - leaf buffers
     - 726
     - 15,856 / 10,355
     - 2,251 / 1,766
     - -11.9 (-22.0 to -1.9)
   * - clock gates
     - 763
     - 16,724 / 12,176
     - 2,499 / 2,200
     - -12.0 (-22.2 to -2.8)

Per um of routed wire the extraction reads 0.171 to 0.183 fF, more than the
estimate's 0.142 to 0.174 fF per um of guide, so the excess is guide length on
short nets and not the layer values. Along the clock paths of the 50 endpoints,
the arrival changes by -3.3 to -12.1 ps up to the tap, -3.9 to +0.3 ps through the
tap and -1.8 to 0 ps through the leaf. Launch and capture move together, so the
clock costs the register paths among the 50 between -8.6 and +3.8 ps (-2.0 ps in
the selection loop, launched under ``h_0_2_3_split0_split0_split0`` 5.9 ps earlier
and captured under ``h_2_0_0_split0_split0`` 7.6 ps earlier).

The taps' balance is judged by the mean late arrival of the registers below each
tap, the named tap alone (as signoff-14's balance saw it), its split siblings, and
the tap with its siblings.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tap balance's route (``tap_balanced.odb``)
     - Stage's route (``global_route.odb``)
     - Extraction
   * - named taps, 64
     - 420.9 to 460.9 (sd 6.8)
     - 416.1 to 482.7 (sd 14.0)
     - 402.9 to 465.1 (sd 14.0)
   * - split siblings, 96
     - 375.3 to 457.0 (sd 18.8)
     - 381.6 to 462.5 (sd 21.5)
     - 365.9 to 455.7 (sd 23.6)
   * - taps with their siblings, 64
     - 394.4 to 448.1 (sd 10.9)
     - 396.4 to 470.5 (sd 16.5)
     - 380.4 to 454.0 (sd 17.5)
   * - registers below the taps, 12,958
     - 422.6 (sd 16.4)
     - 432.1 (sd 20.7)
     - 419.8 (sd 21.9)

From the stage's route to the extraction each tap's mean moved by -4.4 to -21.5 ps
(sd 3.8 ps), so the balance that the stage's route shows held through detailed
routing. It had not held from the balance's route to the stage's, because the
stage routes the balanced database afresh. There the taps' means moved by -11.5 to
+61.7 ps (sd 14.4 ps), as the trunk nets took other routes with the same pins.
``clkbuf_trunk_core_clk_h_1_2_net`` went from 81 to 152 guide boxes and from 15.4 to
66.4 ps of wire delay (63.2 ps extracted), which put taps ``h_1_2_2`` and ``h_1_2_3``
60 ps later. ``h_1_0`` went from 17.6 to 35.0 ps, the root's ``h`` net from 26.9 to
39.9 ps and ``h_0_2`` from 39.5 to 51.6 ps. With the common shift taken out, 26 of
the 64 named taps would get another number of 20 ps stages if judged on the
stage's route instead of the balance's, and 8 if judged on the extraction instead
of the stage's route.

The siblings read alike on both models (spread within a tap 15.1 ps in the median,
59.5 ps at most on the extraction). In the selection loop the launch and capture
registers arrive late at 441.8 and 432.6 ps on the extraction, 9.3 ps apart, while
the capture's early arrival is 372.2 ps. Most of the 69.6 ps between launch and
capture is therefore the early and late derating of the two paths below the root's
H-tree buffer, of which the pessimism removal returns 12.0 ps.

Fix
---

``flow/global_route.tcl`` now reads the SDC after the stage's first global-route
estimate and estimates again for the port nets (57d3894). Re-estimating
``global_route.odb`` in that order, without routing, gives:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - SDC on placement estimates (fb6def6)
     - SDC on global routes (57d3894)
     - Extraction
   * - worst setup slack (ps)
     - -7.53
     - -19.95
     - -27.41
   * - TNS (ps)
     - -46.3
     - -173.2
     - -419.5
   * - endpoints below 0
     - 15
     - 26
     - 37
   * - worst input-port path (ps)
     - -3.21
     - -19.95
     - -15.14
   * - worst test-control path (ps)
     - +5.32
     - -11.42
     - -27.41
   * - worst output-port path (ps)
     - +123.5
     - +140.3
     - +149.2
   * - hold of input-port paths at FF (ps)
     - +3.1
     - +15.1
     - +11.5
   * - hold of output-port paths at FF (ps)
     - +48.7
     - +34.6
     - +31.4
   * - worst 200 endpoints of the extraction, change of slack, mean / median / 10th percentile (ps)
     - -17.5 / -14.5 / -37.9
     - -9.0 / -4.8 / -29.0
     -
   * - of those, within 10 ps of the extraction
     - 58
     - 131
     -

The worst slack of the estimate is then 7.5 ps from the extraction's. The
remaining error is the data path of nets with many loads, which the 20 ps setup
margin of the stage covers in the selection loop (13.3 ps). The stage ended at
-7.5 ps because its repair did not reach the margin, not because the margin was
short.

The other candidates were weighed as follows:

* Layer RC of its own for the clock nets cannot be given, because the
  global-route estimate takes only ``set_layer_rc``, which the signal nets share.
  ``set_wire_rc -clock`` left the wire capacitance of
  ``clkbuf_leaf_core_clk_0_net`` at 1.1234 fF. The clock's error is mostly
  common to launch and capture, and its excess lies in the guide length.
* A larger route margin would not have changed signoff-14, whose repair ended
  short of the 20 ps it had.
* The tap balance needs the routes that the stage keeps rather than another
  parasitic model. The estimate stands within 3.8 ps (sd) of the extraction per
  tap, while the stage's own global route moved the taps by up to 61.7 ps. Either
  the stage keeps the balance session's clock routes (``tap_balanced.odb`` carries
  its guides, from which the session above reproduced -242.2 ps), or the clock
  trunk is routed so that it cannot detour. Both need a global route to check.
* Balancing the siblings (fb6def6) changes the skew on both models alike and does
  not close the gap. The skew of the selection loop is mostly derating.

Not done
--------

The global route stage was not run with the change, so the repairs' result on
the new port budgets, and whether the second estimate avoids EST-0104 in the
stage, are not known. The change's figures come from signoff-14's repaired
netlist, whereas the stage reads its SDC on the netlist before repair. The
sessions read the SDC on ``global_route.odb``'s placement estimates where the
stage read it on ``tap_balanced.odb``'s. The picked register may differ, and the
slacks agree with the stage's report (TNS -46.3 against -46.2 ps). The data-path
error was not addressed, the layer RC was not fitted again, and signoff-13 was not
examined again. No global or detailed route was run. The study's scripts and
per-endpoint files stay in its build folder (``/var/cache/torugart-psb/h_gap``)
and are not committed.

The paths of the extraction's worst 50 endpoints follow, each from the startpoint
of its worst path on the extraction. Slack, launch (late arrival at the launching
register, or the port reference), capture (early arrival at the capturing
register, less the period) and data arrival read estimate / extraction in ps. Clock,
data and setup are the change of slack from each (on port paths the clock includes
the reference register's 17.2 ps), and the last column is the wire whose delay grew
most, with its guide / routed length and cuts.

=================================  ==========================  ==========  ===========  ===========  =============  =====  =====  =====  =============  =============  =================================================
Endpoint                           Start                       Slack       Launch       Capture      Arrival        Clock  Data   Setup  Launch tap     Capture tap    Largest wire change
=================================  ==========================  ==========  ===========  ===========  =============  =====  =====  =====  =============  =============  =================================================
u_cdc.cfg_init_credit[8]           test_mode                   5.3/-27.4   415.7/420.6  365.3/357.9  1416.0/1441.2  -12.3  -20.4  -0.1   reference      h_2_1_3        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_init_credit[10]          test_mode                   6.0/-25.8   415.7/420.6  365.2/357.8  1415.1/1439.5  -12.4  -19.5  +0.0   reference      h_2_1_3        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_init_credit[6]           test_mode                   7.6/-25.7   415.7/420.6  365.6/358.3  1413.8/1439.7  -12.1  -21.0  -0.1   reference      h_2_1_3        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_init_credit[0]           test_mode                   7.7/-25.5   415.7/420.6  365.5/358.1  1413.9/1439.6  -12.2  -20.8  -0.2   reference      h_2_1_3        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_init_credit[5]           test_mode                   7.0/-24.7   415.7/420.6  365.5/358.3  1414.6/1438.9  -12.1  -19.5  -0.2   reference      h_2_1_3        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_init_credit[7]           test_mode                   8.6/-24.1   415.7/420.6  365.6/358.3  1413.0/1438.4  -12.2  -20.5  -0.1   reference      h_2_1_3        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_drain_th[2]              test_mode                   21.6/-21.0  415.7/420.6  367.0/356.4  1399.3/1431.2  -15.5  -27.0  -0.2   reference      h_2_2_3s1      net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
sel.lx_joint_choice[17]            sel.ls_plane[0]             -7.5/-20.8  447.7/441.8  379.8/372.2  1441.4/1446.6  -2.0   -11.1  -0.3   h_0_2_3s0s0s0  h_2_0_0s0s0    net7993, 24 loads, 78/57 um, 55/121 cuts, +2.9
sel.lx_joint_choice[21]            sel.ls_plane[0]             -6.0/-20.4  447.7/441.8  380.1/372.7  1440.9/1447.3  -1.8   -12.3  -0.4   h_0_2_3s0s0s0  h_2_0_0s0s0    _038306_, 15 loads, 43/32 um, 35/76 cuts, +3.6
u_cdc.cfg_window_log2[4]           test_mode                   22.0/-18.8  415.7/420.6  365.1/356.0  1397.4/1428.9  -14.0  -26.6  -0.2   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_drain_th[5]              test_mode                   24.8/-17.4  415.7/420.6  365.2/356.1  1394.9/1427.7  -14.0  -28.0  -0.3   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_plane[5].u_dispatch.fill[1]      plane5_ready                -3.2/-15.1  415.7/420.6  384.0/375.4  1437.8/1441.2  -13.5  +1.5   +0.1   reference      h_3_1_3s0s0    _050664_, 11 loads, 24/17 um, 24/46 cuts, +0.4
sel.lx_joint_choice[20]            sel.ls_plane[0]             -1.4/-14.1  447.7/441.8  379.7/372.1  1436.2/1440.9  -2.0   -10.6  -0.2   h_0_2_3s0s0s0  h_2_0_0s0s0    _038306_, 15 loads, 43/32 um, 35/76 cuts, +3.5
u_intake.i_desc[16]                u_intake.entry[14].blocked  42.5/-13.0  453.7/444.9  335.1/319.9  1348.7/1388.3  -6.6   -48.5  -0.4   h_2_0_1s1      h_1_2_0s0      net9196, 10 loads, 145/139 um, 48/129 cuts, +14.6
u_cdc.cfg_drain_th[3]              test_mode                   29.5/-12.5  415.7/420.6  366.1/357.0  1390.9/1423.6  -14.0  -27.8  -0.2   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_drain_th[6]              test_mode                   32.0/-10.2  415.7/420.6  365.3/356.1  1387.8/1420.6  -14.0  -28.0  -0.3   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_drain_th[7]              test_mode                   31.5/-10.1  415.7/420.6  365.2/356.3  1388.2/1420.8  -13.7  -27.8  -0.1   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
sel.x_beats[42]                    sel.u_record[12]            -4.0/-10.0  420.5/409.8  356.0/341.1  1423.7/1414.2  -4.6   -1.1   -0.3   h_2_1_0        h_0_0_2s1      net7848, 4 loads, 112/102 um, 34/80 cuts, +7.3
u_cdc.cfg_drain_th[4]              test_mode                   32.2/-9.9   415.7/420.6  366.5/357.7  1389.9/1423.1  -13.6  -28.3  -0.2   reference      h_2_2_0s0      net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_plane[5].u_dispatch.free         plane5_ready                5.7/-7.8    415.7/420.6  391.0/382.0  1437.7/1441.9  -13.9  +0.7   -0.3   reference      h_3_1_2        _050664_, 11 loads, 24/17 um, 24/46 cuts, +0.4
g_bank[7].u_bank.gather[18]        sel.d_desc[46]              43.8/-7.7   422.7/413.3  390.3/384.9  1405.5/1450.1  +3.8   -54.0  -1.3   h_2_1_0s1      h_0_2_3s0s0s0  net6429, 8 loads, 218/200 um, 59/123 cuts, +18.3
u_plane[5].u_dispatch.pending[0]   plane5_ready                6.3/-7.2    415.7/420.6  390.9/381.9  1436.7/1440.9  -13.9  +0.6   -0.3   reference      h_3_1_2        _050664_, 11 loads, 24/17 um, 24/46 cuts, +0.3
sel.lx_alone_choice[19]            sel.ls_plane[0]             -1.5/-7.2   447.7/441.8  380.4/372.9  1442.2/1439.6  -1.9   -3.2   -0.6   h_0_2_3s0s0s0  h_2_0_0s0s0    net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
u_plane[5].u_dispatch.head[0]      plane5_ready                8.6/-5.5    415.7/420.6  384.2/375.6  1431.4/1437.0  -13.5  -0.7   +0.0   reference      h_3_1_3s0s0    net11849, 1 loads, 21/19 um, 6/14 cuts, +0.1
sel.lx_alone_choice[17]            sel.ls_plane[0]             0.5/-4.8    447.7/441.8  379.8/372.1  1440.4/1437.5  -2.0   -3.0   -0.3   h_0_2_3s0s0s0  h_2_0_0s0s0    net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
sel.lx_alone_choice[20]            sel.ls_plane[0]             -0.2/-4.7   447.7/441.8  389.6/382.0  1453.7/1450.2  -2.0   -2.4   -0.1   h_0_2_3s0s0s0  h_2_0_0s1      net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
sel.lx_alone_choice[23]            sel.ls_plane[0]             -0.8/-3.9   447.7/441.8  389.5/382.2  1454.5/1450.1  -1.7   -1.4   -0.0   h_0_2_3s0s0s0  h_2_0_0s1      net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
u_cdc.cfg_suspect_th[7]            test_mode                   38.4/-3.8   415.7/420.6  369.2/359.0  1385.7/1417.3  -15.0  -26.8  -0.4   reference      h_2_2_1        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
sel.lx_joint_choice[18]            sel.ls_plane[0]             9.8/-3.3    447.7/441.8  385.1/377.1  1431.0/1435.7  -2.3   -10.6  -0.2   h_0_2_3s0s0s0  h_2_0_0        _038306_, 15 loads, 43/32 um, 35/76 cuts, +2.9
u_cdc.cfg_suspect_th[0]            test_mode                   41.0/-3.1   415.7/420.6  365.8/355.3  1375.0/1408.5  -15.4  -28.6  -0.1   reference      h_2_2_3s1      net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_suspect_th[1]            test_mode                   41.1/-3.0   415.7/420.6  365.7/355.3  1375.0/1408.4  -15.3  -28.6  -0.1   reference      h_2_2_3s1      net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
sel.lx_alone_choice[25]            sel.ls_plane[0]             -0.3/-2.9   447.7/441.8  388.6/382.2  1452.6/1448.4  -0.8   -1.8   -0.1   h_0_2_3s0s0s0  h_2_0_0s1      net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
sel.x_beats[46]                    sel.u_record[12]            -5.3/-2.3   420.5/409.8  353.5/338.9  1422.6/1404.3  -4.3   +7.7   -0.3   h_2_1_0        h_0_0_2s1      net7848, 4 loads, 112/102 um, 34/80 cuts, +7.3
sel.lx_alone_choice[21]            sel.ls_plane[0]             1.0/-1.8    447.7/441.8  380.2/372.8  1440.6/1436.1  -1.8   -1.4   +0.4   h_0_2_3s0s0s0  h_2_0_0s0s0    net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
sel.lx_joint_choice[22]            sel.ls_plane[0]             12.8/-1.6   447.7/441.8  389.6/381.9  1433.1/1439.2  -2.1   -12.1  -0.3   h_0_2_3s0s0s0  h_2_0_0s1      _038306_, 15 loads, 43/32 um, 35/76 cuts, +3.6
u_plane[3].u_tracker.drain_ptr[8]  u_health.state[11]          31.1/-1.1   445.5/441.1  357.7/347.2  1420.5/1441.0  -6.9   -25.0  -0.4   h_0_2_3s0s0    h_0_2_1        net4090, 2 loads, 165/158 um, 35/96 cuts, +13.6
sel.lx_alone_choice[26]            sel.ls_plane[0]             1.4/-0.7    447.7/441.8  388.7/382.3  1450.7/1446.1  -0.8   -1.3   +0.0   h_0_2_3s0s0s0  h_2_0_0s1      net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
u_cdc.cfg_suspect_th[6]            test_mode                   43.4/0.5    415.7/420.6  369.6/359.4  1381.2/1413.3  -15.1  -27.2  -0.5   reference      h_2_2_1        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_intake.i_desc[47]                u_intake.entry[14].blocked  49.9/0.6    453.7/444.9  363.2/355.7  1390.5/1431.4  +0.7   -49.8  -0.2   h_2_0_1s1      h_2_1_2s0      net9196, 10 loads, 145/139 um, 48/129 cuts, +14.6
u_cdc.cfg_suspect_th[2]            test_mode                   43.5/0.7    415.7/420.6  366.1/356.9  1372.9/1406.3  -14.1  -28.6  -0.2   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_cdc.cfg_suspect_th[4]            test_mode                   44.0/1.4    415.7/420.6  369.8/359.5  1380.8/1412.7  -15.2  -26.9  -0.5   reference      h_2_2_1        net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
u_plane[5].u_dispatch.fill[0]      plane5_ready                14.8/1.5    415.7/420.6  384.0/375.3  1419.5/1424.1  -13.5  +0.3   +0.0   reference      h_3_1_3s0s0    net11849, 1 loads, 21/19 um, 6/14 cuts, +0.1
sel.lx_alone_choice[28]            sel.ls_plane[0]             3.7/2.0     447.7/441.8  389.1/383.0  1448.5/1444.0  -0.5   -1.4   +0.1   h_0_2_3s0s0s0  h_2_0_0s1      net6935, 24 loads, 89/72 um, 64/138 cuts, +8.3
sel.lx_joint_choice[23]            sel.ls_plane[0]             14.1/2.1    447.7/441.8  389.6/382.2  1431.4/1435.5  -1.7   -10.0  -0.2   h_0_2_3s0s0s0  h_2_0_0s1      net7993, 24 loads, 78/57 um, 55/121 cuts, +2.9
sel.lx_joint_choice[19]            sel.ls_plane[0]             14.2/2.6    447.7/441.8  389.7/382.3  1431.7/1435.6  -1.8   -9.8   -0.0   h_0_2_3s0s0s0  h_2_0_0s1      _038306_, 15 loads, 43/32 um, 35/76 cuts, +2.9
u_cdc.cfg_suspect_th[3]            test_mode                   45.9/3.1    415.7/420.6  365.3/356.1  1369.8/1403.2  -14.1  -28.5  -0.1   reference      h_2_2_1s0s0    net9557, 15 loads, 212/197 um, 62/133 cuts, +15.0
sel.lx_joint_choice[24]            sel.ls_plane[0]             15.6/3.3    447.7/441.8  386.4/378.3  1427.0/1430.7  -2.5   -9.6   -0.2   h_0_2_3s0s0s0  h_2_0_0        net7993, 24 loads, 78/57 um, 55/121 cuts, +2.9
u_plane[1].u_dispatch.pending[2]   sel.w_dispatched            -3.6/3.4    444.0/439.9  338.4/326.0  1404.8/1385.0  -8.6   +15.7  -0.0   h_0_2_3s0s0    h_1_1_3s0s0    net7776, 16 loads, 97/85 um, 50/115 cuts, +6.8
sel.s_view[97]                     sel.u_conn[3]               9.2/3.6     420.1/409.5  355.3/343.3  1401.7/1393.9  -1.7   -2.8   -1.2   h_2_1_2        h_0_0_2s0      net2067, 24 loads, 63/49 um, 51/101 cuts, +3.1
g_bank[7].u_bank.gather[9]         sel.d_desc[46]              52.0/4.2    422.7/413.3  355.2/345.7  1362.9/1399.7  -0.4   -46.2  -1.2   h_2_1_0s1      h_0_3_0s1      net6429, 8 loads, 218/200 um, 59/123 cuts, +18.3
=================================  ==========================  ==========  ===========  ===========  =============  =====  =====  =====  =============  =============  =================================================
