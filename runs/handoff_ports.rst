Input drivers in the hand-off models (ho-1)
===========================================

The function-mode SDC drives every input of the block with ``BUFx4_ASAP7_75t_L``.
``write_timing_model`` times an input's setup and hold arcs from the input delay,
so the delay of that driver into the port's net is inside the arc. A top that
instantiates the model drives the pin again, into the pin capacitance that the
model gives, which is the whole net of the port. The model therefore counts the
driver twice at every data input, and the error grows with the pin capacitance.

On signoff-14's views ``make handoff-check`` failed at SS on the three inputs of
largest pin capacitance among the 788 input pins (the median is 0.91 fF). Each
late and early difference equals the delay of the top's driver into the model's
pin, read from the model view's path report (study ho-1), so nothing but the
driver differs. At ``fb_valid`` the flat path reaches the
port 25.1 ps after the input delay, and the model's setup arc of 128.2 ps is that
path less the capture clock plus the flop's setup time, driver included.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin (fF)
     - Late, flat / model (ps)
     - Early, flat / model (ps)
     - Top's driver, late / early (ps)
   * - ``fb_data[63]``
     - 10.20
     - 507.3 / 491.6
     - -280.6 / -264.9
     - 15.7 / 15.7
   * - ``fb_valid``
     - 11.27
     - 497.8 / 480.6
     - -234.5 / -218.9
     - 17.2 / 15.6
   * - ``plane4_ready``
     - 11.99
     - 458.2 / 441.8
     - -245.3 / -227.1
     - 16.4 / 18.2

The ports' own timing is not the cause. The flat tables that ho-1 wrote on the
same database are identical to signoff-14's, and only the models changed. The
ports have long wires to their first cell (10.7 fF of wire at ``fb_valid``),
which the model cannot describe except as a lumped load.

Fix
---

``flow/handoff.tcl`` writes each corner's model in two sessions. The first writes
``model_<corner>.sdc``, the function-mode SDC without the clock ports' driving
cells, which the check still times both views on. It then reads the transition
that the driving cell makes at each data input of the flat block and writes
``model_<corner>_arcs.sdc`` with every driving cell replaced by
``set_input_transition`` (rise and fall, min and max). It stops if a data input
has no driving cell. The second session writes the model from that file. With
the inputs ideal (no driving cell, no transition), the check also passed at SS,
but the model was optimistic for setup at almost every input (-6.9 to -2.1 ps
late at all but ``fb_valid``, ``thru_in`` at -2.2 to -2.1 ps), so that variant
was not taken.

.. code-block:: text

   handoff: build/handoff/model_slow.sdc, and build/handoff/model_slow_arcs.sdc with the transitions of 786 inputs

   ports           kind                        count  late flat-model ps  early flat-model ps  late derated-model ps
   fb_valid        input                       1      7.2 to 7.2          -7.5 to -7.5         -36.5 to -36.5
   thru_in[*]      input                       576    0.0 to 0.0          -0.5 to -0.5         -27.6 to -24.9
   1886 ports compared, 0 errors

   error: thru_in[7]: late slack 675.5 flat, 635.5 model
   1886 ports compared, 1 error
   test-handoff-check: the shifted model was rejected

Results
-------

Study ho-1 took signoff-14's ``final/`` folder, wrote the views with
``make handoff-views NUM_CORES=2`` and ran ``make handoff-check`` and
``make test-handoff-check``. Figures are the flat block's slack less the model's
over the 1,886 compared data ports. The tolerance stays at 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14 views
     - ho-1 views
   * - SS, inputs late (ps)
     - 1.1 to 17.2
     - 0.0 to 7.2
   * - SS, inputs early (ps)
     - -18.2 to -1.1
     - -7.5 to -0.2
   * - SS, outputs late (ps)
     - -9.2 to -0.5
     - -9.2 to -0.5
   * - SS, errors
     - 6 on 3 ports
     - none
   * - FF, inputs late (ps)
     - 0.6 to 8.6
     - 0.0 to 4.1
   * - FF, inputs early (ps)
     - -8.8 to -0.6
     - -4.5 to -0.1
   * - FF, outputs late (ps)
     - -13.6 to -0.5
     - -13.6 to -0.5
   * - FF, errors
     - none
     - none
   * - ``make test-handoff-check``
     - rejected for another reason (7 errors)
     - rejected at ``thru_in[7]``, 1 error

The output pins of both models (1,148 each) are unchanged from signoff-14's. The
abstract LEF and the model's SDC came out identical to signoff-14's, apart from
the order of the macro derates. ``make test-handoff-check`` needed no change,
since with the real errors gone it again counts exactly the shifted port. The new
driving-cell test stopped the session when the driving cell of ``fb_valid`` was
taken out of a copy of the function-mode SDC:

.. code-block:: text

   handoff: the driving cells of model_slow.sdc are on 785 ports, not on the 786 data inputs

Open
----

At ``fb_valid`` the model still times the data 7.2 to 7.5 ps late at SS and 3.8
to 4.5 ps at FF, so a top reads hold there up to 7.5 ps better than the flat
block has it. The top lumps the port wire onto its driver while the arc holds
the wire's delay as well. The views were written at 2 threads, not the flow's 8.
Release 1.1's own hand-off folder was not written again, so its models still
count the driver twice.
