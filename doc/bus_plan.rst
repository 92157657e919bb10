Bus plan
========

The long buses of ``ilf`` join the pins on five edges of the L, the luma SRAMs
in the west leg, the chroma and deblocked-above SRAMs in the upper arm, and the
pipeline, which runs from the northwest corner to the inner corner of the L.
Stations are plain registers that cut a bus into segments, and every segment
must close in one ``core_clk`` cycle (952 ps). The handshake crossings between
``core_clk`` and ``hclk`` are the exception and carry no station. This note
gives each bus with its stations and the reasons for them, then the measured
segments. The figures come from the routed layout of run r11, the layout of
the present RTL with the spare-cell clusters (Design plan, Spare cells), whose
units the placer puts by the plan (Design plan, Logic placement).

Buses and stations
------------------

Row collectors
^^^^^^^^^^^^^^

Each row port keeps its two-entry buffer (``g_port[n].u_row_port``) against its
pins and offers the granted port's beats to its own station in
``u_row_collect``. The west chain runs from station 0 to station 3 up the west
edge, and the north chain from station 7 to station 4 along the north edge.
Both chains end at the northwest corner, where the skid buffer of ``deblock_v``
(``skid_q``) takes the beat from whichever end holds it. With one station per
port a link spans a quarter of its edge, and a beat from the farthest port
passes four stations. The beats have no fixed latency budget, because the
scheduler counts transfers from the last-beat flags.

The last beat has its own path with a budget of 4 cycles, counted from the edge
that accepts the last beat at the pin. It takes 3 of them:

* the row port's ``last_beat`` flag, loaded one edge after the beat enters the
  port buffer,
* the event station ``u_row_collect.last_beat[n]``,
* the counter ``u_scheduler.received[n]``.

The chains advance on the skid buffer's ready, which comes from the skid count
flops, so it reaches all eight station clock gates within the cycle.

Line store
^^^^^^^^^^

The line-store read has a budget of 6 cycles from the scheduler to
``deblock_h``. Counted from the edge that loads the step into stage 0 of the
sequencer (``u_deblock_v.tag_q``) it takes 5:

* the address register ``read_address_q`` (stage 1),
* the address station ``station_address_q`` (stage 2), whose output addresses
  the banks,
* the data station ``luma_station_q`` or ``chroma_station_q`` (stage 4),
* the filter input register ``u_deblock_h.above_q`` (stage 5).

Counted from the edge that takes the header into the skid buffer, the same read
uses all 6 cycles, so no segment can take a second station. The address
station was placed in the plan halfway from the sequencer to the farthest bank,
which is luma bank 19 in the west leg or chroma bank 9 in the upper arm. The
data station halves the way back to ``deblock_h`` near the inner corner.

The write side has no budget. ``deblock_h`` (``next_q``) and the left context
load a one-word write buffer per bank group (``g_luma_pending``,
``g_chroma_pending``), which goes into its banks in the next free cycle, at most
three cycles later. These buffers are the write stations.

Deblocked above
^^^^^^^^^^^^^^^

The read is issued at stage 5 (``above_address_q``) and passes the address
station ``above_station_address_q`` (stage 6), the banks, the data station
``above_station_q`` (stage 8) and ``above_data_q`` (stage 9). The line register
``above_line_q`` then feeds ``sao`` and the left context. The data must meet
its block in stage 9, which fixes both address stages. Writes are assembled in
``above_word_q`` and held in the write buffer ``above_write_data_q``.

Output stream and row counters
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``sao_block_q`` pushes into the two-entry output buffer of ``axis_out``, whose
head drives ``m_axis_*`` directly. The buffer lies along the notch's
north-facing edge under its pins, since the stream leaves 542 ps inside the
block, and the handshake pins stand in the middle of the data pins, so that
the ``m_axis_tready`` tree reaches at most half the buffer's length. The
slot-done event is registered in ``axis_out`` (``slot_output_*``) and added
into ``ref_progress``, whose registers drive the pins on the upper arm's east
edge and stand against them, since the counters leave 402 ps inside. The
slot-done register stands with the counters, between the stream and the
counters of the upper rows.

AHB-Lite
^^^^^^^^

The ``hclk`` registers of ``ahb_regs`` sit at the west leg's south edge beside
their pins, with the ``hclk`` side of both crossings. Configuration and START
cross to ``core_clk`` through ``u_start_cdc`` into the pending configuration
and from there into the scheduler's ``cfg_*`` registers. Status and the eight
counts cross back through ``u_status_cdc`` into the ``FILTERED`` registers.
The first placement puts the core side of the configuration crossing with the
scheduler and that of the status crossing with the row counters, so that the
crossings, rather than the register stages around them, span the way between
the south edge and the upper arm (Results below give where they ended). A
crossing carries no
station, because its data must be stable when the request arrives. The
constraints bound each crossing to one core period (952 ps) without clock
latency.

Measurement
-----------

A segment runs from a launch group of registers, SRAMs or input pins to a
capture group, both found by name. Registers launch at ``CLK`` and capture at
``D``, SRAMs launch at ``clk`` and capture at their other inputs, and clock
gates capture at their enable. Only pins with a path to the other end count.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - Bits
     - pins at the narrower end, the source bits of a broadcast (an address
       station to its banks) and the capture bits of a merge (banks to a data
       station)
   * - Distance
     - Manhattan distance between the centroids of the two ends' pins
   * - Wire per bit
     - routed length of every net driven inside the cone between the ends
       (the fanout of the launch pins that is also fanin of the capture pins),
       divided by the bits
   * - Layers
     - share of that length by layer, vias left out, layers under 5% not
       listed
   * - Arrival
     - data arrival of the worst bit at its capture pin, counted from its
       launch clock pin, or from the pin for an input port
   * - Slack
     - setup slack of the worst bit at the slow corner
   * - Worst path
     - launch and capture register of that bit

Whole nets count in the wire, with their branches to loads outside the
segment. A broadcast or a flag with many loads therefore shows far more wire
than distance. A crossing's arrival starts at zero on its clock pin and its
slack is taken against the 952 ps bound, and an output's slack against the
budget outside the block.

The tables are written by ``flow/bus_plan.tcl``, which the router runs like the
layout stages. It reads the stage named by ``BUS_PLAN_STAGE`` (``final`` if
unset) from ``FLOW_BUILD``, extracts parasitics from the routed wires, and
writes ``BUS_PLAN_OUT`` (``reports/bus_plan.rst`` of the build folder if
unset). ``make bus-plan`` writes them into this folder in about half a minute.
The tables below come from the final stage (after the ECO) of run r11.

Results for run r11
-------------------

Every segment meets setup at the slow corner, and the report of the final
layout stage, which times the slow and fast corners together, gives a worst
``core_clk`` setup slack of 75.7 ps for the whole block. The thinnest segments
are those below.

.. list-table::
   :header-rows: 1

   * - Segment
     - Slack (ps)
     - Distance (um)
   * - ``m_axis_tready`` to the output buffer
     - 82
     - 33, one pin to 584 register inputs
   * - counters to ``ref_progress`` pins
     - 96
     - 16
   * - line-store address station to the chroma banks
     - 117
     - 118
   * - ``row6`` pins to port 6
     - 117
     - 30
   * - ``row5`` pins to port 5
     - 119
     - 13
   * - slot done to the counters
     - 137
     - 19

Run r06, without placement regions, had seven segments under 100 ps, the
thinnest 79 ps, and r08 had two, the thinnest 77 ps
(runs/r07_r08_placement_regions.rst gives both sets). r11 has two, the
thinnest 82 ps. The median places of the registers that carry each unit's
name in the placed DEF of r11 (the die box is 284.6 x 237.1 um, the notch
starts at x = 171.2 um below y = 118.8 um) are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Median x, y (um)
   * - ``u_row_collect``
     - west and north edges
     - 18, 224
   * - ``u_scheduler``
     - northwest corner
     - 116, 218
   * - ``u_deblock_v``
     - northwest corner
     - 29, 148
   * - ``u_deblock_h``
     - near the inner corner
     - 66, 114
   * - ``u_sao``
     - towards the inner corner
     - 120, 126
   * - ``u_axis_out``
     - notch's north-facing edge
     - 242, 124
   * - ``u_row_counters``
     - upper arm's east edge
     - 279, 193

* The ``hclk`` registers of ``u_ahb_regs`` stand at their pins. The AHB-Lite
  segments run 21 um and 57 um, with 593 ps and 697 ps to spare. The
  configuration crossing spans 262 um to the scheduler's side, within its
  952 ps bound with 349 ps to spare. The core side of the status crossing
  started with the row counters but the timing-driven placement moved it
  towards the ``hclk`` side, so the counts travel 230 um to it in one core
  cycle (199 ps to spare) and the crossing itself 26 um.
* The output buffer lies along its pins. The stream pins are 25 um from it,
  and ``m_axis_tready`` reaches the buffer, spread along 80 um, with 82 ps to
  spare. It had 78 ps to spare in r08 and 98 ps in r06, where the buffer was
  packed at the inner corner.
* The address bits of the line-store address register and of its station
  stand within 50 um of the sequencer, and the bank-group bits of both near
  the inner corner. The way from the sequencer is 50 um and the way from the
  station to the banks 127 um to the luma banks and 118 um to the chroma
  banks. The longest of these segments is 127 um, against 151 um in r06.
* ``u_deblock_v`` has a region for its skid buffer only, in the northwest
  corner where the chains meet (stations 3 and 4 are 10 um and 34 um from
  it). The rest of the unit lies south of the corner, between the west-leg
  ports and the left-context and strip-delay SRAMs.

Not covered here: hold and the fast corner, coupling between the bus nets (the
extraction keeps no couplings for the timer), and the sign-off extraction. The
cycle counts of the two budgets come from simulation of the RTL and of the
final netlist (latency bench), not from these tables.

Segments
--------

.. include:: bus_plan_tables.rst
