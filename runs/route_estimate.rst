Global-route estimate against the extraction (rc-1)
===================================================

The global route stage repairs setup on parasitics that ``estimate_parasitics
-global_routing`` builds from the global routes with the platform's ``setRC.tcl``.
On signoff-9 the worst setup path read -38.9 ps there and -107.3 ps on the
extraction of the routed block. Study rc-1 compares the two net by net on
signoff-12's databases (commit 127182f, flow as 2fed2f3): ``global_route.odb``
with the guides it carries, estimated again, against ``routed.odb`` read with
``eco1.spef`` (the extraction of ``eco_extract.tcl``). Both are the same netlist,
since ``routed.odb`` is the global route after detailed routing only. Each session
read the parasitics before the SDC, as the ECO does, and loaded SS and FF. Slack
figures are the worst of the two corners, and every path examined is at SS.

Where the two part
------------------

Per um of routed wire the extraction is close to the platform's values. The
values below are least-squares fits over the 99,376 nets with wires, of each
net's SPEF capacitance and summed resistance against its routed length per layer
(from the routed DEF), its cuts per via layer and its pin count.

.. list-table::
   :header-rows: 1

   * - Layer
     - C estimate (fF/um)
     - C extraction (fF/um)
     - R estimate (ohm/um)
     - R extraction (ohm/um)
     - Routed length (um)
   * - M2
     - 0.185
     - 0.155
     - 46.2
     - 29.7
     - 170,832
   * - M3
     - 0.154
     - 0.151
     - 36.3
     - 31.3
     - 260,397
   * - M4
     - 0.189
     - 0.196
     - 20.3
     - 18.0
     - 280,419
   * - M5
     - 0.172
     - 0.164
     - 19.3
     - 19.0
     - 161,923
   * - M6
     - 0.176
     - 0.191
     - 11.9
     - 11.9
     - 243,341
   * - M7
     - 0.147
     - 0.159
     - 12.5
     - 12.5
     - 37,157

The fit gives 17.5 to 17.7 ohm per cut on V1 to V3, 12.2 ohm on V4 and V5 and
8.6 ohm on V6, against the platform's 17.2, 11.8 and 8.2 ohm. The difference is
the number of cuts. The detailed routes carry 1.64 times the V1 to V3 cuts of
the global routes (1,143,686 against 696,100), 2.58 times the V4 and V5 cuts
(182,588 against 70,883) and 2.94 times the V6 and V7 cuts (15,405 against
5,237). The 5,729 nets longer than 50 um with most of their length on M4 to M7
show the same ratios. Routed length over guide length is 1.01 to 1.04 in the
median for nets over 10 um, so the routes do not detour. Only nets of 17 loads
or more reach 1.08.

On the estimate's own terms (guide length per layer, the global routes' cuts),
the extra cuts fall on the layer lengths. Fitted over the 6,752 nets of 50 um or
more with the vias held at the platform's values, the extraction gives, per um
of guide:

.. list-table::
   :header-rows: 1

   * - Layer
     - C fit to the estimate (fF/um)
     - C fit to the extraction (fF/um)
     - R fit to the estimate (ohm/um)
     - R fit to the extraction (ohm/um)
   * - M2
     - 0.184
     - 0.160
     - 46.2
     - 31.3
   * - M3
     - 0.154
     - 0.166
     - 36.4
     - 36.4
   * - M4
     - 0.190
     - 0.211
     - 20.3
     - 21.5
   * - M5
     - 0.172
     - 0.173
     - 19.3
     - 18.6
   * - M6
     - 0.176
     - 0.203
     - 11.9
     - 15.6
   * - M7
     - 0.147
     - 0.171
     - 12.6
     - 12.2

The fit to the estimate returns the platform's values within 1%, so the method
holds. Net by net, the median ratio of extraction to estimate on the 5,729 long
upper-layer nets was 1.10 for total capacitance and 1.10 for the resistance from
the driver to the worst load. Nets under 5 um (70,123) read the other way, at 0.56
of the estimated capacitance, and carry little delay. The resistance ratio grows
with fanout: 1.09 at 5 to 8 loads, 1.12 at 9 to 16 and 1.21 at 17 or more.

Timing
------

The worst path of the extraction is ``ld_conn[0]`` through the fanout tree to
``lg_record[15]``. Its loss is spread over the tree's long nets, where the
extraction's larger resistance shows as slew at the loads:

.. list-table::
   :header-rows: 1

   * - Wire into
     - Net length (um), loads
     - Wire delay, platform RC (ps)
     - Wire delay, corrected RC (ps)
     - Wire delay, extraction (ps)
     - Slew at the load (ps)
   * - ``fanout7854/A``
     - 181, 11
     - 43.9
     - 47.3
     - 60.3
     - 135 / 145 / 183
   * - ``_083747_/B2``
     - 180, 1
     - 52.0
     - 66.0
     - 80.0
     - 203 / 239 / 279
   * - ``wire6396/A``
     - 156, 1
     - 46.1
     - 51.8
     - 58.3
     - 141 / 158 / 177

The capture clock of this endpoint arrives 17 to 23 ps earlier on the extraction
and the launch clock 22 to 28 ps earlier, which gains the path about 5 ps. The
clock nets read less capacitance on the extraction (``clknet_0_core_clk_regs``
12.8 fF against 17.4 fF), which was not traced further.

Correction
----------

``flow/layer_rc.tcl`` sets the fitted values after ``setRC.tcl`` where the
extraction reads higher: M3 C 0.1658 fF/um, M4 21.49 ohm/um and 0.2105 fF/um, M6
15.55 ohm/um and 0.2029 fF/um, M7 0.1707 fF/um. M2 and M5 read at or under the
platform's values, and keep them because short nets are already overestimated.
M5 is also the layer of the tree stage's clock wire estimates (``CLOCK_RC_LAYER``). Every stage that sources
``setup.tcl`` lists the file as an input. A second set that kept the layer values
and multiplied each via's resistance by the cut ratio was also timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform RC
     - Layer fit (committed)
     - Via ratio
     - Extraction
   * - Worst setup slack (ps)
     - -40.9
     - -44.5
     - -88.6
     - -107.3
   * - TNS (ps)
     - -176.5
     - -3,434.1
     - -10,399.9
     - -4,819.2
   * - Endpoints under 0 ps
     - 20
     - 203
     - 331
     - 211
   * - Slack of ``lg_record[15]`` (ps)
     - +12.6
     - -42.0
     - -70.4
     - -107.3
   * - Worst 200 endpoints of the extraction, mean slack change (ps)
     - -45.8
     - -10.9
     - +15.4
     -
   * - Same, median / 10th percentile (ps)
     - -45.1 / -79.6
     - -5.4 / -36.0
     - +6.6 / -10.3
     -

The layer fit brings the estimate's TNS and failing count to the extraction's,
while the via ratio makes most paths pessimistic by about 15 ps. Neither reaches
the worst slack within 10 ps. After the layer fit, 26 of the worst 200 endpoints
are ``lg_record[*]`` with a mean change of -42.2 ps (worst -65.3 ps). The other 174
have a mean of -6.3 ps, a 10th percentile of -18.6 ps and a worst of -40.3 ps.

A setup margin of 20 ps at the global route's repair covers 90% of the extraction's
worst endpoints outside the ``ld_conn`` tree. The tree needs a fix on its own
nets, since its loss comes from the extra cuts and stubs of nets with many loads,
which a layer value cannot carry: its nets on M5 to M7 by ``-resistance_aware``
global routing or a layer range of their own, or a fanout term in the estimate.

Not done
--------

The stage was not run with the new values, so the routed result of a repair on
them is not known, and the 20 ps margin is a proposal that has not been run.
``-resistance_aware`` and ``-use_cugr`` were not tried. The Elmore delays that
the study computed from each SPEF are wire-only and use a spanning tree where the
global routes close a loop. They read lower on the extraction for most nets,
against the timer, and are not used above. The stage reads its SDC on the tree
stage's estimates and reported -38.9 ps, while this study read it after the
parasitics and got -40.9 ps for the same database.
