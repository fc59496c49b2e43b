Clock wires that route as the tree expects (gr-a, gr-b, gr-c1, gr-c2)
======================================================================

Run signoff-6 missed hold by 151.5 ps at SS and FF on 3,030 endpoints. Its clock
tree was balanced on placement estimates, and the branches behind clock gates
arrived up to 216 ps after the register tree once routed. These runs find where the
estimate and the routes part, and judge three changes to the tree at global route.

Cause
-----

The routed database of signoff-6 (``final/torugart_psb.odb`` and its extraction)
was read net by net for the 1,615 clock nets:

* Extracted capacitance is 0.175 fF/um and resistance 21 ohm/um on the long nets,
  close to the M5 values that the tree is estimated with (0.172 fF/um,
  19.3 ohm/um). The wire model is not the fault.
* Routed clock wire is 1.33 times the half perimeter of each net's pins in all.
  74 clock nets are longer than 100 um routed, 16 longer than 150 um. The longest
  are the gate tree's delay nets (``delaynet_12_core_clk``, 281 um over 6 pins) and
  the leaves behind clock gates (``clknet_2_3__leaf__069993_``, 200 um over 12
  registers 85 um apart).
* On the worst hold path, the stages behind ``delaybuf_11`` and
  ``clkbuf_leaf_15_core_clk`` took 109 and 92 ps routed against 40 and 48 ps
  estimated. The delay of a wire grows with the square of its length, so a long net
  whose estimate is short by a third is slow by about twice.

The placer spreads the registers of one clock gate across the die, and the tree
builder gives such a gate few sinks over a wide area: its leaves and the gate tree
above them are long nets, which the register tree, with many sinks in each place,
does not have.

Runs
----

Each run takes the stitched database of signoff-7 (commit 01c8ac9; the same file,
by hash, as the stitched database of signoff-8), builds the tree with the settings
shown, and then routes globally with no repair and reads slack on global-route
parasitics (study script, not committed; the tree stage is flow/cts.tcl). Hold is
at FF, setup at SS; both are before the global-route repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree wires buffered over
     - Leaves split wider than
     - Setup after tree (ps)
     - Hold at global route (ps)
     - Hold TNS (ps)
     - Setup at global route, before repair (ps)
   * - gr-a
     - (tree builder only)
     - (slew only)
     - -30.7
     - -80.1
     - -37,826
     - -209.7
   * - gr-b
     - 70 um
     - (slew only)
     - -41.6
     - -58.1
     - -20,934
     - -180.8
   * - gr-c1
     - 70 um
     - 40 um
     - -43.5
     - -80.5
     - -18,300
     - -246.0
   * - gr-c2
     - 40 um
     - 30 um
     - -54.6
     - -50.7
     - -14,016
     - -152.7

``repair_clock_nets -max_wire_length`` found 21 tree wires over 70 um (33 buffers)
and 129 over 40 um (279 buffers). The splits took 263 leaves at 40 um and 313 at
30 um. In gr-c1 and gr-c2 the worst hold path still ended on a leaf that the
port-register balance had filled after the splits, with registers up to 40 um from
its buffer (36 to 40 ps of wire at FF). The flow therefore moves the port registers
first and splits the leaves after them (commit 13f725f); that order was not run at
global route before signoff-8.

Setup after the tree fell from -30.7 to -54.6 ps, on the four ready inputs into the
dispatches' ``pending`` registers. Their registers were within 20 ps of the mean late
arrival and so were left alone, but an input budget counts from the mean late
arrival while the register captures on its early arrival, which the SDC's derates
(0.95 and 1.05) put about a tenth lower: ``u_plane[4].u_dispatch.pending[1]``
arrived at 348.7 ps late against a mean of 365.1 ps and captured at 300.1 ps. The
flow now judges registers behind inputs on the early arrival and hangs those more
than 20 ps early behind one to three tree buffers (about 20 ps each).

What is not known
-----------------

* None of these trees was routed in detail. Signoff-8 routes the order of 13f725f.
* Global-route parasitics show the same gated branches late as signoff-6's extraction
  did, by less: on gr-a the latest register arrives 278 ps after the earliest at SS.
  They are not the extraction, and signoff-6's tree (which also moved registers
  across clock gates) is not gr-a's, so the two hold figures are not compared.
