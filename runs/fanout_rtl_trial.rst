Trial of duplicated decision registers (rejected)
=================================================

Global placement of the RTL at commit f9e3a94 showed the worst paths before timing
repair in four groups: the W-stage decision register of the selection driving about
2,000 loads (-907 ps into the lane record), the feedback queue after the mark plane
(-648 ps), the tracker's drain read enable behind a 256:1 lookup (-444 ps), and the
intake's retry pick ahead of the debit (-355 ps).

A trial RTL duplicated the decision registers per consumer (per-plane insert
strobes, a copy for the bank write enables, a private copy for the selection),
registered the feedback plane one-hot, looked up the drain slot one cycle ahead and
stored the debit and macro bit in each park entry. It was placed with the same
flow and settings (run ``place-t3``, working tree on top of commit 1d2a4c0):

.. list-table::
   :header-rows: 1

   * - Figure
     - f9e3a94 (run ``place-2``)
     - trial (run ``place-t3``)
   * - Standard cells after synthesis
     - 71,127
     - 83,975
   * - WNS after global placement (ps)
     - -697
     - -925
   * - WNS after placement and repair (ps)
     - -42.7
     - -223.7
   * - TNS after placement and repair (ps)
     - -14,153
     - -333,489

Synthesis kept the duplicated registers apart only by giving them differently
shaped input logic, which added 12,800 cells and deeper paths into the copies, and
the repair that follows placement fixed the original high-fanout nets better than
the trial's restructured ones. The trial was dropped and the RTL stayed at
f9e3a94 for placement. The measured gain of repair on the original RTL (from
-635.6 ps after legalization to -42.7 ps) shows that the high-fanout nets were a
buffering problem that repair solves, not a depth problem of the RTL.
