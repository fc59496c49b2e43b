Hold swaps to RVT in the Vt ECO (vt-5)
======================================

The Vt ECO's hold step moves cells on a hold-critical data path to the next slower
Vt, which keeps every route, since the kit's L, SL and R layouts share every pin
shape and obstruction. With the flow's libraries limited to L and SL, an L cell had
nowhere to go, and the step found nothing on signoff-10's 20 hold paths under 3 ps
(study vt-3). The statement of work restricts only SLVT, so the flow now loads the
R libraries and LEF as well, bars R cells from synthesis (``SYNTH_VT_TAGS``) and
from every repair (``DONT_USE_CELLS``), and lets the Vt ECO alone swap to them.

Study vt-5 ran ``flow/eco_vt.tcl`` on signoff-12's ``eco.odb`` with its extraction
(``eco_vt.spef``), with the R LEF read into the database after loading, the R
libraries at SS and FF, R barred as in the flow, the setup calls left out and a
hold margin of 10 ps (3 threads).

.. code-block:: text

   eco_vt: before, setup -67.0 ps, hold -0.2 ps, 27 slew misses
   eco_vt: 761 endpoints stay under the 10 ps hold margin
   eco_vt: hold swaps, hold -0.2 to 2.5 ps, setup -67.0 to -67.0 ps, 920 cells
   eco_vt: after, setup -67.0 ps, hold 2.5 ps, 27 slew misses, 920 cells in another Vt

Hold is read with both corners loaded, as in the stage. The swaps took the last
hold miss of signoff-10's database (-0.134 ps at FF at sign-off) to +2.5 ps without
costing setup. The swapped database was not streamed, so the GDS, DRC and LVS of
R cells beside L and SL ones are not yet seen. The study also found that the hold
step stopped on a path that starts at a port, whose pin has no database instance;
the step now ends the data path there.
