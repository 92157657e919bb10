r07 and r08: placement regions for the units
=============================================

In r06 the placer had the macros, the pins and soft blockages in the pin
channels, and nothing for the logic. The hclk registers of ``ahb_regs`` went
to the upper arm, 344 and 404 um from their pins, the output buffer to the
inner corner with the stream pins up to 85 um east of it, and collector
station 5 stood 53 um from its port. Seven bus segments had under 100 ps of
setup slack, the thinnest 79 ps.

The fix gives the placer the plan's places in flow/regions.tcl (Design plan,
Logic placement). The placer closes a region that holds cells to every other
cell (its message GPL-9040), so a region can hold only registers of its own
and must leave room for the rest of the design. The first try, with a region
for all of ``deblock_v``, left the other cells 220% of the rows outside the
regions and stopped. Regions of two to four times their members' area fit.

r07: members fixed through the timing-driven placement
------------------------------------------------------

The regions served the quick first placement, and their members were then
fixed in place (FIRM) for the timing-driven placement and released before
repair. The placement looked good with ideal clocks (core_clk +30.7 ps), but
the rows beside the fixed registers filled with their logic, hold and repair
buffers. In 10 um bins of the placed DEF the fullest reached 88% (the
northwest corner, the skid buffer with ports 3 and 4), and 10 bins exceeded
75%, where r06 peaked at 66%. Global routing met with +11.7 ps and 41.6 ps of
port skew, and detailed routing still had 589 violations after 8 iterations
and 12 minutes, where r06 reached 0 after 5 iterations. The run was stopped.
Larger regions (ports 20 um deep, skid buffer 30 x 35 um) made it worse at
placement, 92% in the fullest bin and 27 bins over 75%, and were not routed.

r08: the regions as the start of the timing-driven placement
------------------------------------------------------------

The regions now serve the first placement only and are removed after it. The
timing-driven placement goes on from those places (``-incremental``), so the
units start where the plan puts them and the logic spreads as it needs. The
fullest bin is 68%. The output stream's handshake pins were also moved to the
middle of its data pins, since ``m_axis_tready`` enables every bit of the
buffer that lies along them.

.. list-table:: Flow figures, slow corner for setup
   :header-rows: 1

   * - Stage
     - r06
     - r08
   * - placement, core_clk (ideal clocks)
     - +30.6 ps
     - +21.4 ps
   * - global route, core_clk setup
     - +29.1 ps
     - +67.0 ps
   * - final, core_clk setup
     - +49.0 ps
     - +76.9 ps
   * - final, hold slow and fast
     - +22.8 and +10.1 ps
     - +20.7 and +9.8 ps
   * - final, port skew core_clk and hclk
     - 20.7 and 5.7 ps
     - 26.4 and 8.7 ps
   * - final, cells and cell area
     - 125,921, 20,955.5 um2
     - 126,013, 21,251.6 um2
   * - router violations
     - 0
     - 0
   * - detailed routing
     - 5 iterations
     - 12 minutes, 0 violations

r06_units.png and r08_units.png draw the placed cells of the two layouts by
unit (``scripts/unit_map.py``): row ports red, collector stations orange,
scheduler yellow, left context brown, ``deblock_v`` green, strip delay dark
green, ``deblock_h`` cyan, line store blue, ``sao`` violet, ``axis_out`` pink,
``ahb_regs`` white, row counters pale green, other cells grey, SRAMs dark.

Unit places, medians of the registers that carry the unit's name in the placed
DEF (um):

.. list-table::
   :header-rows: 1

   * - Unit
     - r06
     - r08
   * - ``u_scheduler``
     - 114, 214
     - 119, 221
   * - ``u_deblock_v``
     - 31, 141
     - 32, 149
   * - ``u_axis_out``
     - 136, 119
     - 242, 124
   * - ``u_row_counters``
     - 282, 188
     - 279, 179

``u_deblock_v`` keeps its place. Only its skid buffer has a region, in the
northwest corner where the chains meet (station 3 and 4 to the skid buffer
10 and 34 um). The rest of the unit lies between the ports of the west leg,
the left-context SRAMs and the strip-delay SRAMs, as before, because a region
for all of it left too little room outside.

Bus segments
------------

From the bus plan's tables of both routed layouts (``make bus-plan``),
segments under 130 ps in either:

.. list-table::
   :header-rows: 1

   * - Segment
     - r06 slack (distance)
     - r08 slack (distance)
   * - ``row7`` pins to port 7
     - 79 ps (13 um)
     - 129 ps (21 um)
   * - port 5 to station 5
     - 81 ps (53 um)
     - 134 ps (35 um)
   * - output buffer to stream pins
     - 81 ps (85 um)
     - 152 ps (23 um)
   * - slot done to counters
     - 94 ps (156 um)
     - 116 ps (32 um)
   * - ``row4`` pins to port 4
     - 94 ps (9 um)
     - 162 ps (11 um)
   * - ``row6`` pins to port 6
     - 95 ps (6 um)
     - 77 ps (33 um)
   * - ``m_axis_tready`` to the output buffer
     - 98 ps (156 um)
     - 78 ps (30 um)
   * - counters to ``ref_progress`` pins
     - 160 ps (4 um)
     - 102 ps (9 um)
   * - ``above_word_q`` to the write buffer
     - 340 ps (7 um)
     - 121 ps (9 um)
   * - handshake destination to pending configuration
     - 193 ps (8 um)
     - 123 ps (5 um)
   * - AHB-Lite pins to registers
     - 362 ps (344 um)
     - 629 ps (20 um)
   * - registers to AHB-Lite pins
     - 261 ps (404 um)
     - 641 ps (59 um)

Five of the seven thin segments of r06 gained 22 to 71 ps. Two lost about
20 ps: ``m_axis_tready`` now reaches a buffer spread along 100 um of pins
rather than one packed at the inner corner, and the port 6 registers stand
east of the middle of their pins. The thinnest segment is 77 ps against 79 ps
in r06, and two segments are under 100 ps against seven.

Not checked here: hold and the fast corner per segment, and the sign-off
extraction. r08 was first made at 7 threads for placement and 8 for routing;
the scripts of fca2481 at 8 threads from a clean build folder gave the same
final DEF (SHA-256 81e424b9).
