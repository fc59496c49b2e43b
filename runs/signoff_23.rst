Release sign-off of signoff-22's database at 25e8e33 (signoff-23)
==================================================================

Commit 25e8e33 moves one declaration in ``rtl/psb_intake.v``: ``reg i_waive;`` stood
45 lines after the debit waiver's ``assign i_debit = ... & {9{~i_waive}};``, which
IEEE 1800-2017 section 6.5 forbids. Icarus Verilog 13.0 stopped on it with three
errors (``Unable to bind wire/reg/memory `i_waive'`` ... ``Check for declaration after
use``), so no simulation model of the RTL could be built there. Verilator and Yosys's
``read_verilog``, which the bench and synthesis use, accepted the file, and Yosys
joined the gate to the ``i_waive`` register. With the declaration moved, the RTL with
the SRAM models elaborates in Icarus with ``-g2005`` and ``-g2012`` without a message,
and Yosys's ``read_slang`` without ``--allow-use-before-declare`` builds it with no
error or warning; on the RTL before the move it gave ``identifier 'i_waive' used before
its declaration``. ``make rtl-icarus`` fails on the RTL of b2964bc with the three errors.

Synthesis of 25e8e33's RTL
--------------------------

``make synth`` of a clean checkout of 25e8e33 into an empty folder
(``/var/cache/torugart-psb/rs/build``, 352 s) wrote ``abc.constr`` and ``stations.tcl``
equal to signoff-22's, and another netlist:

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - signoff-22 (1f01019)
     - 25e8e33
   * - cells
     - 78,719
     - 78,421
   * - flops, clock gates
     - 13,302, 101
     - 13,302, 101
   * - SLVT cells
     - 11,494 (14.6%)
     - 11,190 (14.3%)
   * - macros
     - 8 + 16
     - 8 + 16

The declaration's place changes the order in which Yosys meets the intake's logic,
and the mapping that follows. The release database therefore cannot be rebuilt by
``make`` at 25e8e33, and it is signed off at that commit on the equivalence of its
netlist to the RTL.

Sign-off
--------

A clean checkout of 25e8e33 (``/work/rc``), with ``build`` linked to signoff-22's build
folder (``/var/cache/torugart-psb/rb/build``), ran ``signoff run
signoff/torugart_psb.toml --release -j 8 --out build/signoff/signoff-23`` (2,398 s).
It gave **SIGNOFF PASS**: 29 checks pass, five are not applicable (frozen, antenna,
rebuilt, levels, faults), and the record check passes against ``runs/signoff.csv``.
Of its inputs, only ``rtl/psb_intake.v`` differs from those of signoff-22's release
sign-off, and every figure of the report is the same but the RTL simulation time
(8.427 s against 8.421 s).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 280 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  rtl          7 of 7 items passed, 1268 s
   PASS  gatesim      24 of 24 items passed, 1684 s
   PASS  mutants      2 of 2 items passed, 2383 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS torugart_psb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check compares the final netlist with 25e8e33's RTL, with ``scan_en`` and
``test_mode`` at 0:

.. code-block:: text

   outputs    1132 of 1132 outputs proved equal to the RTL
   registers  13387 of 13403 registers' next states proved equal to the RTL
   clocks     13354 of 13354 registers' clocks and edges proved equal to the RTL
   resets     13354 of 13354 registers' resets and sets proved equal to the RTL
   macros     2936 of 2936 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The 16 points left to the random runs are the intake's ``entry[i].blockers[i]`` bits,
as in signoff-22. The equiv check proves the final netlist against the synthesized one
(13,302 registers, 1,132 outputs). The bench, coverage (100% of lines, 99.3% of
branches), mutants (28 of 30 and 19 of 20, the others proved equivalent) and gatesim
(12 runs on each netlist, from every start) ran on 25e8e33's RTL and bench.

Own checks
----------

``make own-checks REPORT_RUN=signoff-23`` in the same checkout (883 s) passed: all 16
chains shift in the final netlist (13,302 flops), the reset X-check passes, the SLVT
share is 8.0% of the final database's cells (14.6% of the netlist's), utilization is
60.85%, and the floorplan check passes. The bus plan that it wrote names signoff-23;
``doc/bus_plan.rst`` keeps signoff-22, the run that made the database, and is otherwise
the same.
