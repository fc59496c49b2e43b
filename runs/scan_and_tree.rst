Scan stitching and the first clock tree (stitch-1, stitch-2, cts-1)
===================================================================

These runs took place-4's database (RTL 2e3df56, 8 threads) through scan stitching
and the clock tree. Slack is at the slow corner for setup and the fast corner for
hold, with the flow SDC, whose test controls are free and whose scan ports are
timed at the core period.

Stitching
---------

stitch-1 stitched 16 chains by location: equal-count strips across the die, each
walked south to north. The last flop of each strip lay at the north edge, so every
``scan_out`` net ran about 150 um back to the test ports at the south-west, straight
from an SDFHx1 output. The clock-tree run that followed reported:

::

   Startpoint: u_plane[6].u_dispatch.pending[0]$_SDFF_PP0_
   Endpoint: scan_out[14] (output port clocked by core_clk)
     2   58.45  733.63  274.62  274.62 ^ ...QN (SDFHx1_ASAP7_75t_L)
                                 -276.15   slack (VIOLATED)

and setup repair stayed at -280 ps on ``scan_out[14]`` for 456 iterations, so the
run was stopped. stitch-2 walks each strip north along its west half and back south
along its east half, so both ends of a chain lie at the south edge, and runs
``repair_design`` on the new links (276 buffers in 136 nets). The stitched database
then stands at -49.6 ps, against -33.7 ps placed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 14
     - core_clk
     - 785 to 790 each
   * - 15
     - ahb_clk
     - 316

Each synchronizer's second stage follows its first stage in the chain, so no chain
ends on a first stage. No chain changes clock, so no lockup latch is placed.
signoff's structure and crossings checks pass on the stitched netlist (10 of 10
crossing items).

Hold repair
-----------

cts-1 built the tree, hung the 40 macro clock pins on the nearest leaf buffers of the
register tree (2 to 14 um away) and repaired setup, then hold with a 15 ps margin at
both corners together:

::

   final |   3 |   715 |   87 |   5 |   99 | +0.1% |  -8.130 | -10380.1 | -59.6 | 10 | u_pipe.u_feedback.conn\[3\]\[0\]$_DFFE_PN_/D
   [INFO RSZ-0046] Found 6662 endpoints with hold violations.
   final |   0 | 16055 |   0 | +5.4% | -36.145 | -332.143 | u_pipe.u_select.w_word[23]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 16055 hold buffers.
   cts: wns -72.8 ps, tns -1075.0 ps

Of the 16,055 hold buffers, 9,774 sat on scan links (SI pins). A link is a direct
wire from one flop's QN to the next one's SI, so with a 15 ps margin nearly every
link took a buffer. The hold buffers on ``plane0_ready`` also cost the setup slack
of its input path, which became the worst path at -72.8 ps.

Hold is now repaired in two passes (``flow/repair.tcl``): functional paths first,
with the SI pins set false for hold and the 15 ps margin, then the scan links with
a margin of 4 ps. Case analysis on ``scan_en`` does not remove the SI pins' hold
checks, so the first pass names the pins. The figures of the two-pass run are those
of the ``make signoff`` run in the table of runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - stitch-2
     - cts-1
   * - Setup WNS (ps)
     - -49.6
     - -72.8
   * - Hold WNS (ps)
     - not run
     - -36.1
   * - Hold buffers
     - none
     - 16,055 (9,774 on scan links)
   * - Area change
     - not recorded
     - +5.4%
