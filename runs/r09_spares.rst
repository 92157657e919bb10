r09: ilf with spare cells
=========================

r09 is the layout of ``ilf`` for release 1.2: release 1.0's synthesized netlist
(d9a86778), constraints and outline, laid out by the present flow with the
spare-cell stage on (doc/plan.rst, Spare cells). Final DEF SHA-256 7216d7d1,
routed DEF 1dc502e2, 127,044 cells. It replaces r08 as the layout that the
scripts of main build. r08 stays buildable from release 1.0's commit.

Spare stage
-----------

The stage makes the clusters after the first placement of the stitch stage,
legalizes them among the placed cells and fixes them. Its report
(``build/ilf/reports/spares.txt``)::

    clusters            236 (cluster width 6.642 um)
    spare NAND2x1          472
    spare NOR2x1           472
    spare INVx1            472
    spare BUFx2            236
    spare AOI22x1          236
    spare OAI22x1          236
    spare XOR2x1           236
    spare TIEHIx1          236
    spare TIELOx1          236
    spare SDFHx1           472
    spare area          423.2 um2 (2.35% of the other standard cells, 18021.5 um2)

The share is taken against the cells at the stitch stage, before the tree and
repair; against the 20,834 um2 of standard cells at sign-off it is 2.0%. 12
clusters (24 flops) lie in the register unit's ``hclk`` region and take
``hclk``; the other 448 flops take ``core_clk``. The first try, at a coarse
pitch of 13.5 um, placed 144 clusters (258 um2, 1.4%), because many grid
points fall on SRAMs and their channels; 10.8 um gave the 236 of the plan.
Legalizing the clusters moved placed cells by 2.4 um at most. The stitch
stage then cut the chains with the spare flops in them: chains 0 to 14 hold
2,171 or 2,172 flops (2,141 or 2,142 in r08) and the ``hclk`` chain 447 (423).

Flow
----

Slack of ``core_clk`` at the slow corner, and hold at the fast corner, from
the flow's stage reports (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - r08 setup
     - r09 setup
     - r08 hold
     - r09 hold
   * - clock tree
     - +28.7
     - +3.5
     - 
     - 
   * - global route, after repair
     - +67.0
     - +17.3
     - +5.0
     - +5.0
   * - final (after the ECO stage)
     - +76.9
     - +17.2
     - +9.8
     - +10.0

Detailed routing ended with 0 violations (2,861 after its first iteration).
r09 has 1,031 more cells than r08 and 75.6 um2 more cell area: the spares add
3,540 cells and 423 um2, and the tree and repair added 2,509 fewer cells.

The worst path of sign-off is the one of r08, from ``m_axis_tready`` through
its AND and the buffer tree to the output buffer's registers, but with 71 ps
less slack. Its data path carries four hold cells (150 ps), and its capture
clock arrives 39 ps before the register clock that the input's budget counts
from. The fixed clusters change the placement around them, and with it the
trees and the repair. We did not move the clusters away from the output
buffer, because the path keeps positive slack at every corner and a new
placement would move every other figure as well.

Record
------

``signoff run signoff/ilf.toml --only placement,routing,slack,power --record``
on r09 (37 minutes on 8 cores) wrote the eight figures of those checks into
runs/signoff.csv. The other rows of ``ilf`` (bench cycles and window, synthesized
cells, endpoints, exceptions, maximum delays) come from checks that r09 did
not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - Why
   * - setup_slack_ns
     - 0.089679
     - 0.018694
     - the ``m_axis_tready`` path, above
   * - hold_slack_ns
     - 0.008808
     - 0.009718
     - a new tree and hold repair at the same margins
   * - cell_area_um2
     - 20758.6
     - 20834.2
     - 423 um2 of spares, less repair
   * - power_mw
     - 257.072
     - 257.498
     - 472 more clocked flops, and the spares' leakage
   * - wire_length_um
     - 1.48623e+06
     - 1.47947e+06
     - a new placement
   * - die_area_um2, core_area_um2, period_ns
     - 67462.5, 66340.5, 0.952
     - the same
     - frozen outline and clock

Release run
-----------

``make signoff-run LEVEL=ilf SIGNOFF_ARGS=--release`` on r09, in the working
checkout with the record written above, was made twice and finished neither
time.

The first attempt stopped after 6,242 s. Scratch folders of earlier work had
filled the disk, and the constraint audit of both modes could not write its
files::

    ERROR sdc          0 of 1 items passed, 6192 s
    ERROR exceptions   0 of 1 items passed, 6192 s
    ERROR constrained  0 of 1 items passed, 6192 s
    ERROR clocks       0 of 1 items passed, 6192 s
    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints,
            exceptions, max_delays_ns, timed_endpoints
    OSError: [Errno 28] No space left on device

Every other check had passed, and both goals. The scratch folders were
removed (83 GB free) and the run made again. The second attempt passed, by
4,303 s, lock, size, placement, design, structure, bench, coverage, equiv,
crossings, frozen, lvs, grid, parasitics, electrical, slack, corners, rtl,
power, gatesim, macros, ir, mutants, routing and drc (antenna and rebuilt not
applicable), and was still in the audit when the session ended, which stopped
it. The audit's sdc, constrained and exceptions checks passed on r09's placed
DEF in the early run (``--early build/ilf/placed.def``: constrained 19 of 19,
sdc 21 of 21, exceptions 3 of 3, 136,300 timed endpoints). A whole run to its
end is the next step for ``ilf``.

Figures of the finished checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0)
     - r09
   * - setup func SS / TT / FF (ps)
     - +89.7 / +210.8 / +253.5
     - +18.7 / +181.0 / +266.8
   * - hold SS / TT / FF (ps), both modes
     - +20.5 / +14.6 / +8.8
     - +19.4 / +14.7 / +9.7
   * - shift setup SS / TT / FF (ns)
     - +8.337 / +8.528 / +8.631
     - +8.366 / +8.551 / +8.641
   * - least output slack (ps)
     - +134.9 (``ref_progress2``)
     - +144.9 (``ref_progress3``)
   * - recovery SS (ps)
     - +574
     - +628.8
   * - static IR drop VDD / VSS (estimate)
     - 1.53% / 1.98%
     - 1.51% / 2.49%
   * - power, sustained 1080p at TT (estimate)
     - 257.1 mW
     - 257.5 mW

VSS drop rose by half a point, still under the 3% limit. We have not looked
for its cause; the grid is unchanged, so the draw at the cells near the
worst VSS point moved with the new placement.

Own checks
----------

``make check-own`` on r09 passed in 8 minutes 27 seconds: the floorplan and
scan check (outline, start utilization, keep-outs, macros, pins, layers, scan
chains) on the placed and the final DEF and its bad cases, SLVT 6.5% of
127,044 cells, the four-state reset check on the RTL and the synthesized
netlist, last beat 3 cycles, line-store read 5 and header read 6 cycles on
the RTL and the final netlist with the bad case failing, and the scan shift
through 16 chains (2,684 shift cycles, 0 wrong bits).

A clean clone of fced828 with an empty HOME built the same synthesized
netlist, routed DEF (1dc502e2), final DEF (7216d7d1), scan chains and hand-off
views byte for byte.
