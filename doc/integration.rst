Integration notes
=================

``ilf`` is the HEVC in-loop filter of one decoder. It takes reconstructed
blocks from the decoder's eight row cores on eight row ports, streams the
filtered blocks to the frame-store writer on a 256-bit AXI4-Stream, tells
reference fetch through eight counters which CTUs are out, and has its
registers on an AHB-Lite subordinate port. It is delivered as one hard block in
ASAP7, an L-shaped outline whose southeast notch is left to the frame-store
writer.

The contracts at the ports are fixed in Interface, and we cite its sections
rather than repeat them. Figures name their run. Those of the layout and its
hand-off views come from r11, the layout of the present RTL with spare-cell
clusters (Design plan, Spare cells). Power, IR drop and shift timing come from
the whole sign-off run on r11.

Block and hand-off views
------------------------

The block is the module ``ilf`` with the ports of Interface, section Ports. Its
outline is a box of 284.58 x 237.06 um less a notch of 113.40 x 118.80 um at
the southeast corner, whose inner corner is at (171.18, 118.80) um. The pins
stand on five edges:

- row ports 0 to 3 on the west edge, row 0 southmost,
- row ports 4 to 7 on the north edge, row 4 westmost,
- the output stream on the north-facing edge of the notch, with
  ``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready`` between
  ``m_axis_tdata[127]`` and ``m_axis_tdata[128]``,
- the row counters on the east edge of the upper arm,
- AHB-Lite, ``irq``, scan, clocks and resets on the south edge of the west leg.

Pin order gives the position of every pin of r11.

This block is the 16-lane level. The 8-lane level ``ilf_l8`` has the same
ports, pin edges and pin order on a smaller outline, at half the throughput,
and section The 8-lane level gives what differs. The RTL takes ``LANES``
from the define ``ILF_LANES`` (16 when it is not defined) and stops
elaboration at any value but 16, 8 and 4.

``make handoff`` writes the views of the final layout to
``build/ilf/handoff/``, and the GDS beside the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/ilf/final.gds``
     - The routed layout with the cells' layouts merged in. The SRAMs have no
       layout in the kit and stay empty boxes of their LEF size.
   * - LEF
     - ``ilf.lef``
     - The abstract, a block macro of 284.58 x 237.06 um with every pin.
       Every layer from the wells to Pad is obstructed over the west leg and
       the upper arm, and the notch is left free.
   * - Liberty
     - ``ilf_slow.lib``, ``ilf_typical.lib``, ``ilf_fast.lib``
     - Timing models of the final layout with its parasitics, at SS (0.63 V,
       100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Setup and hold of the
       inputs, late and early clock-to-output of the outputs, and the checks
       and insertion delay of both clocks.
   * - netlist
     - ``ilf.v``
     - The final netlist with scan chains, spare cells, clock tree, repair and
       ECO cells.
       Taps and fill are left out.
   * - SPEF
     - ``ilf_slow.spef``, ``ilf_typical.spef``, ``ilf_fast.spef``
     - Parasitics extracted from the routed wires.
   * - SDC
     - ``ilf.sdc``
     - The block's constraints as timed in the layout flow.
   * - scan chains
     - ``scan_chains.txt``
     - One line a scan flop with its chain, position from ``scan_in``, clock
       and instance (see Scan).

The kit has one set of extraction rules, so the three SPEF files come from one
extraction and are identical. Every corner sees the same wires.

Each Liberty model is written in a session of its own, from the constraints
without their ``set_driving_cell``, because the chip brings its own drivers.
The arcs therefore start at the block's pins. Inputs that the block ignores
(for example ``hwdata[31:13]``) and outputs that are constant (for example
``m_axis_tkeep``) have no arcs.

The SRAMs have one typical timing view, which serves every corner with a 10%
derate, and their power is a stated figure. The following rest on those views
and are estimates:

- the paths through the SRAMs in the Liberty models,
- the power of 258.5 mW on the sustained 1080p workload (r11), about three
  quarters of it in the SRAMs (192.8 mW of 257.1 on r08),
- the static IR drop (see Power).

No port arc passes through an SRAM. The core-clock ports are registered next
to their pins, and the AHB-Lite ports reach only the registers of ``ahb_regs``.

The SDC and the constraints of the Liberty models hold ``test_mode`` at 0 and
time ``scan_en`` for hold alone, as the layout flow does. The views therefore
describe functional timing and contain no timing of scan shift (see Scan). The
port delays in ``ilf.sdc`` name reference registers of the netlist, so the file
serves with the netlist and not with the Liberty models. The Liberty models
give each output a late and an early clock-to-output arc. The early one
carries an ``sdf_cond``, and a timer that takes the least and the greatest of
parallel arcs reads them as intended.

Clocks
------

``core_clk`` runs at 1.05 GHz (0.952 ns) and ``hclk`` at any frequency from
262.5 MHz (3.81 ns) to 400 MHz (2.5 ns), with the domains of Interface,
section Clocks and resets. The two clocks are asynchronous and need no phase
relation. Both must run while either reset is asserted.

The Liberty models time everything from the block's clock pins, so their arcs
contain the block's own clock tree. They give its insertion delay as the
minimum and maximum clock tree path. The chip's tree should reach the block's
clock pin earlier than the chip's own flops, so that the block's port
registers and the chip's flops take the same edge. Timing at the ports gives
the range that this lead must keep.

.. list-table:: Clock figures of the Liberty models, 40 ps transition at the clock pin (r11)
   :header-rows: 1

   * - Clock and corner
     - Minimum period (ps)
     - Minimum pulse width, high and low (ps)
     - Insertion delay, minimum (ps)
     - Insertion delay, maximum (ps)
   * - ``core_clk`` slow
     - 876.3
     - 153.7, 133.4
     - 235.2
     - 397.8
   * - ``core_clk`` typical
     - 642.0
     - 95.5, 112.7
     - 179.0
     - 312.4
   * - ``core_clk`` fast
     - 545.4
     - 77.1, 101.8
     - 148.6
     - 263.1
   * - ``hclk`` slow
     - 1382.3
     - 111.3, 94.5
     - 159.5
     - 181.0
   * - ``hclk`` typical
     - 956.4
     - 71.4, 69.6
     - 125.2
     - 145.2
   * - ``hclk`` fast
     - 717.6
     - 50.0, 54.0
     - 104.1
     - 123.4

Row cores
---------

Row core n sends CTU rows n, n+8, n+16 and so on of every picture, in order,
on row port n. Each CTU row goes as one transfer per CTU column, a header beat
followed by the block beats of the transfer's window in raster order. A row
core keeps the last block column of each CTU back and sends it at the head of
the next transfer, so transfer k covers the block columns ``B*k - 1`` to
``B*k + B - 2``. Interface, section Transfers and the row-port order, gives
the first and last windows of a row. At 1920 wide and S = 64 the transfers of a
full CTU row have 240, 256 (transfers 1 to 28) and 272 blocks.

A row core must raise valid for a header only when it holds the whole
transfer. The header makes the transfer eligible, and a granted transfer
keeps the filter's pipeline until its last beat. A core that sent a CTU while
decoding it would hold the pipeline for about 2,000 cycles while the seven
other ports wait. Each row core therefore needs a buffer of at least one
transfer, at most 273 beats of 272 bits (74,256 bits) at S = 64.

The handshake allows gaps between beats (Interface, section Handshake), but
the throughput does not. The block meets 260 cycles a 64x64 CTU only at one
beat a cycle (258.65 cycles at 1920x1080 in the testbench's sustained workload,
with no gaps and no stalls, Testbench, section Throughput). Every gap cycle in
a granted transfer costs the whole filter a cycle, so once granted, a row core
must send its beats in consecutive cycles. It keeps the grant, ahead of any
older row and with no idle cycle, for the next transfer of its CTU row when
that transfer is eligible and its header has reached the port by the edge at
which the last block leaves the port. While the pipeline takes a beat every
cycle, the header must therefore follow the last block directly. While the
pipeline stalls, that edge can come some cycles after the last block's
handshake (Interface, section Scheduling rules seen at the ports). A transfer
of another port is granted only once the draining transfer's last block has
reached the pipeline, which leaves up to seven idle cycles at the pipeline
input, even when its header has waited in its port since 8 cycles before the
draining transfer's last beat. With a row change at every slot the block
takes 262.74 cycles a 64x64 CTU at 1920x1080 and 16 lanes, 4 to 6 idle cycles
a change, which misses the 260 of the requirement (Testbench, section
Throughput). At 8 and 4 lanes it stays within 520 and 1,040 (515.96 and
1,030.36). At 16 lanes a row core should therefore offer its next header as
soon as its last block is accepted whenever it holds that transfer, so that
the grant stays on its port.

The block grants transfer c+1 of row r only when row r-1 is far enough ahead
(Interface, section Scheduling rules seen at the ports), with the margin set
by the ``LAG`` register. A row core may run ahead of that and simply waits at
``row<n>_ready``, which may stay low for any number of cycles.

The header carries the CTU position and the slice and SAO fields of the CTU
and of the CTU above, and each block beat its boundary strengths, QPs and
bypass flags (Interface, sections Header beat and Block beat). The block holds
no coding-tree state, so the row cores compute these. A header whose position
is not the one that the port expects sets ``INT_STATUS.header_error``, and the
transfer is processed as the expected one.

Frame-store writer
------------------

Each beat carries one filtered 4x4 block:

- ``m_axis_tdata[239:0]``, the samples in the layout of the block beat, and
  zeros in ``m_axis_tdata[255:240]``,
- ``m_axis_tkeep``, always ``0x3FFFFFFF``,
- ``m_axis_tuser``, the block column ``bx`` in bits 9:0, the block row ``by``
  in bits 20:10, and bit 21 set on the first beat of a picture,
- ``m_axis_tlast``, set on the last beat of a slot.

Interface, section Output stream, gives the exact windows. A slot is the work
done for one transfer. It outputs the block columns ``B*k - 2`` to
``B*k + B - 3``, first the bottom block row of the CTU row above and then the
block rows of its own CTU row except the bottom one, which the last CTU row
outputs as well. Slots of one CTU row come out in column order, and slots of
different rows interleave in the order in which the scheduler grants them.
The writer must therefore place each block by its ``tuser`` position and not
by its place in the stream. Every block of a picture comes exactly once.

``m_axis_tvalid`` and the payload hold until the beat is accepted. The output
buffer has two entries and takes ``m_axis_tready`` directly, with no register,
and the pipeline stops when the buffer is full. At full rate the stream
carries a block almost every cycle (256 blocks a 64x64 CTU in 258.65 cycles),
so each cycle with ``m_axis_tready`` low costs the filter about one cycle. The
260-cycle requirement leaves 1.35 cycles a 64x64 CTU at 1920x1080 for row-core
gaps and stream stalls together when the row cores hold their next transfer,
and nothing when rows change at every slot (Row cores, above). The writer must
therefore accept one beat a cycle sustained, 30 bytes of samples at 1.05 GHz.

Reference fetch
---------------

``ref_progress<n>`` counts, modulo 2^16, the CTUs of row core n whose every
sample has been accepted on the stream, from the core reset on and over all
pictures. Reference fetch keeps, for each core, the count at which a picture
began and compares against that base. CTU (r, c) of a picture N CTUs wide is
out once::

    (ref_progress<r mod 8> - base) mod 2^16  >  N * floor(r / 8) + c

The count of a CTU row advances with the slots of the row below, and the last
CTU row's counts wait until the same core's previous row is counted in full
(Interface, section Row counters). A count can therefore step by more than
one. It updates one cycle after the edge that accepts the slot's last beat.

The difference to a base is exact until the count has moved 2^16 past it. A
core has at most 8,192 CTUs in a picture (4096x4096 at S = 16), so bases of up
to eight such pictures can be held at once.

Note that the count says the stream accepted the beats, not that the
frame-store writer has stored them. Where the writer can hold accepted beats,
reference fetch must also wait for the writer.

``ref_progress<n>`` is driven by a register on ``core_clk``. A fetch unit on
another clock needs a crossing of its own, because a count can change in
several bits at once. The ``FILTERED`` registers give the same counts on
``hclk``, up to eight ``hclk`` cycles late. A core reset sets every count to
0, and the bases start again at 0 with the next picture.

AHB-Lite registers and interrupt
--------------------------------

The block is an AHB-Lite subordinate on ``hclk``. The bus gives it a 4 KiB
region through ``hsel``, and the block decodes the whole of ``haddr[11:0]``
with the map of Interface, section AHB-Lite registers, so no register aliases.
Writes to PIC_WIDTH, PIC_HEIGHT, CTU_SIZE and LAG take one wait state while
the value is checked, and holes, non-word or unaligned accesses, writes to
read-only registers and illegal values take the two-cycle ERROR response. The
bus must pass ERROR and wait states back to the manager.

For each picture, software writes the picture configuration and then START,
which arms the picture with a copy of the configuration. The picture starts
once the previous one has output its last beat and ``CTRL.enable`` is set. One
START can be armed while a picture runs.

``irq`` is an active-high level from a register on ``hclk``. It is the OR of
the ``INT_STATUS`` bits (``picture_done``, ``header_error``,
``start_overrun``) that ``INT_ENABLE`` enables, and it falls when software
clears those bits by writing 1 to them. It is low while ``hresetn`` is
asserted.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on their own clock. Each must stay low for at least 16
``core_clk`` cycles and at least 4 ``hclk`` cycles with both clocks running,
which is 15.2 ns at the rated clocks (Interface, section Clocks and resets,
and the Design plan, section Resets). After the pin rises the domain stays in
reset for two more cycles of its own clock, and the core domain for one more
through its reset register. In scan test ``test_mode`` bypasses both
synchronizers.

.. list-table::
   :header-rows: 1

   * - Event
     - At the block
     - What the chip must do
   * - ``core_rst_n``
     - ``row<n>_ready`` and ``m_axis_tvalid`` low from the first ``core_clk``
       edge after the pin falls. The picture is abandoned, and every
       ``ref_progress<n>`` returns to 0. A START armed before the ``hclk``
       side sees the reset is dropped, and a later one stays armed.
       ``STATUS.busy``, ``PIC_COUNT`` and ``FILTERED`` read 0. ``INT_STATUS``
       and the other registers keep their contents.
     - Restart the row cores (below), take the picture on the stream as cut
       off, restart the bases of reference fetch at 0, and write START again.
       START needs no wait after the reset.
   * - SOFT_RESET write
     - The core domain is reset as by ``core_rst_n`` for 16 ``core_clk``
       cycles. Ready and valid are already low at its first edge. A START
       armed before the write is dropped.
     - As for ``core_rst_n``. The block gives the row cores no signal, so
       software clears them at the write.
   * - ``hresetn``
     - All registers return to their reset values and ``irq`` is low. An AHB
       transfer in progress and an armed START are dropped. A running picture
       goes on with its configuration, and the stream and the counters are
       not disturbed. Core events during the reset and the three ``hclk``
       cycles after it are lost.
     - Write ``CTRL`` again (``CTRL.enable`` reads 0 while the core still
       grants transfers), and ``INT_ENABLE`` and the picture registers. Read
       ``PIC_COUNT`` to find pictures whose ``picture_done`` was lost. Row
       cores, writer and reference fetch carry on.

On a core reset or a SOFT_RESET the row cores must drop the transfer in
progress, even with a beat offered, and after software writes START again send
the picture from its first transfer, header first. The block cannot detect a
row core that was not restarted. After the reset every port expects a header,
so a core that goes on with block 101 of its old transfer has that beat taken
as a header and the rest counted as a new transfer. The exact behaviour of
each reset at the ports is in Interface, section Clocks and resets.

Timing at the ports
-------------------

The constraints give each interface a budget outside the block. The budgets
count from the mean clock arrival at the block's port registers, and the setup
uncertainty (30 ps on ``core_clk``, 75 ps on ``hclk``) comes out of the room
inside. Every port also has a minimum delay of 0 outside, and the hold
uncertainty is 8 ps. In shift mode every budget is 1.0 ns at the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Period less budget
   * - row ports
     - ``row<n>_valid``, ``row<n>_data`` in, ``row<n>_ready`` out
     - ``core_clk``
     - 430 ps in and out
     - 522 ps
   * - output stream
     - ``m_axis_t*`` out, ``m_axis_tready`` in
     - ``core_clk``
     - 380 ps in and out
     - 572 ps
   * - row counters
     - ``ref_progress<n>`` out
     - ``core_clk``
     - 520 ps
     - 432 ps
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` out
     - ``hclk``
     - 1.2 ns in and out
     - 1.3 ns
   * - scan, chains 0 to 14
     - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``core_clk``
     - 430 ps in and out
     - 522 ps
   * - scan, chain 15
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``hclk``
     - 1.2 ns in and out
     - 1.3 ns

The resets have no budget. They are asynchronous at the pins, and inside the
block each is bounded to one period of its own clock up to its synchronizer.
The Liberty models still carry a setup arc on each reset pin (-112.9 ps on
``core_rst_n`` and -63.2 ps on ``hresetn`` at slow, r11), which a chip that
releases its resets asynchronously need not meet.

Liberty arcs
^^^^^^^^^^^^

The tables below give the Liberty figures of a few ports of each interface
at 40 ps transition on the clock and data pins and 4 fF on outputs, the load
of the constraints (every output allows at least 92.16 fF). They were read
from the r11 models with ``scripts/liberty_arcs.tcl``, which prints every arc
of the named ports at that operating point, for example::

    tclsh scripts/liberty_arcs.tcl build/ilf/handoff/ilf_slow.lib \
        'row0_data[0]' row7_valid core_clk

The arcs count from the block's clock pin, so they contain the insertion
delay. The tables take the chip's tree to lead the clock pin by the maximum
insertion delay. An input then takes its setup arc plus that delay inside the
block, and an output its clock-to-output less that delay. The margin is the
period less the budget, less that inside share, and the setup uncertainty is
still to come out of it.

.. list-table:: Setup and late clock-to-output at slow, insertion delay 397.8 ps on core_clk and 181.0 ps on hclk (r11)
   :header-rows: 1

   * - Port
     - Arc
     - Liberty (ps)
     - Inside share (ps)
     - Period less budget (ps)
     - Margin (ps)
   * - ``row0_data[0]``
     - setup
     - -115.3
     - 282.5
     - 522
     - 239.5
   * - ``row7_valid``
     - setup
     - -81.8
     - 316.0
     - 522
     - 206.0
   * - ``row3_ready``
     - clock to output
     - 595.2
     - 197.4
     - 522
     - 324.6
   * - ``m_axis_tdata[0]``
     - clock to output
     - 592.8
     - 195.0
     - 572
     - 377.0
   * - ``m_axis_tvalid``
     - clock to output
     - 565.2
     - 167.4
     - 572
     - 404.6
   * - ``m_axis_tready``
     - setup
     - 76.0
     - 473.8
     - 572
     - 98.2
   * - ``ref_progress0[0]``
     - clock to output
     - 515.0
     - 117.2
     - 432
     - 314.8
   * - ``haddr[0]``
     - setup
     - 260.5
     - 441.5
     - 1300
     - 858.5
   * - ``hrdata[0]``
     - clock to output
     - 591.0
     - 410.0
     - 1300
     - 890.0

Hold is tightest at the fast corner. There an input's hold arc must stay
under the lead, since the chip may launch from a flop on the same edge with no
delay, and an output's early clock-to-output must exceed it. The 8 ps hold
uncertainty is still to come out of the margin. At slow every margin below is
larger.

.. list-table:: Hold and early clock-to-output at fast, insertion delay 263.1 ps on core_clk and 123.4 ps on hclk (r11)
   :header-rows: 1

   * - Port
     - Arc
     - Liberty (ps)
     - Margin (ps)
   * - ``row0_data[0]``
     - hold
     - 163.6
     - 99.5
   * - ``row7_valid``
     - hold
     - 143.0
     - 120.1
   * - ``row3_ready``
     - early clock to output
     - 317.1
     - 54.0
   * - ``m_axis_tdata[0]``
     - early clock to output
     - 322.4
     - 59.3
   * - ``m_axis_tvalid``
     - early clock to output
     - 308.8
     - 45.7
   * - ``m_axis_tready``
     - hold
     - 175.1
     - 88.0
   * - ``ref_progress0[0]``
     - early clock to output
     - 299.9
     - 36.8
   * - ``haddr[0]``
     - hold
     - 26.5
     - 96.9
   * - ``hrdata[0]``
     - early clock to output
     - 209.2
     - 85.8

Lead of the chip's clock
^^^^^^^^^^^^^^^^^^^^^^^^

A lead of the full maximum insertion delay meets setup and hold at every
port and corner on both clocks. Setup is tightest on ``m_axis_tready`` at
slow, which keeps 98.2 ps in the setup table above and 68.2 ps once the 30 ps
setup uncertainty is taken out. Hold is tightest on ``core_clk`` at fast, with
10.5 ps to spare (``ref_progress6[13]``) once the 8 ps uncertainty is taken
out. The budgets count from the mean arrival at the port registers, which the
models do not give. It lies earlier, since the layout's timing counts from it
and passes. The chip's tree must therefore lead the block's clock pin by an
amount within the range below, taken over every port arc of the r11 models at
the operating point above. The least lead is the greatest hold arc plus 8 ps,
and the greatest lead the least early clock-to-output less 8 ps. Setup at the
rated periods allows a wider range at every corner, with the setup
uncertainty taken out.

.. list-table:: Lead of the chip's tree over the block's clock pin that meets hold at every port (r11)
   :header-rows: 1

   * - Clock and corner
     - Least lead (ps)
     - Greatest lead (ps)
   * - ``core_clk`` slow
     - 306.4 (``scan_in[7]``)
     - 450.0 (``ref_progress6[13]``)
   * - ``core_clk`` typical
     - 228.7 (``scan_in[7]``)
     - 337.1 (``ref_progress6[13]``)
   * - ``core_clk`` fast
     - 189.8 (``scan_in[7]``)
     - 273.6 (``ref_progress6[13]``)
   * - ``hclk`` slow
     - 96.6 (``hwdata[1]``)
     - 314.1 (``irq``)
   * - ``hclk`` typical
     - 85.3 (``hwdata[1]``)
     - 224.8 (``irq``)
   * - ``hclk`` fast
     - 78.5 (``hwdata[1]``)
     - 173.3 (``irq``)

Power
-----

The block has one supply, VDD and VSS at 0.7 V typical. Its supply pins are
the M9 straps themselves, 13 for each net, 1.2 um wide at a pitch of 21.6 um,
with VDD and VSS alternating every 10.8 um. The eight western straps of each
net run the full height of the west leg and the upper arm, and the five over
the upper arm east of the notch run only its height. Pin order, section
Supplies, gives their positions. Below them lie M8 straps at a pitch of 5.4
um, thin M5 straps at 10.8 um that pick up the rails, and the M1 and M2 rails.

The chip must connect every strap. The IR drop below was computed with the
supply held at each strap, so a grid that feeds only a few of them gives a
larger drop. The abstract obstructs every layer over the L, so no chip wire
may cross the block. The block draws about 369 mA at the 258.5 mW of the
sustained 1080p workload (r11, estimate).

.. list-table:: Static IR drop at TT, 0.7 V, on the sustained 1080p workload (r11, estimate)
   :header-rows: 1

   * - Net
     - Drop in the block
     - Limit
     - Left for the chip's grid
   * - VDD
     - 2.32% (16.2 mV)
     - 3% (21 mV)
     - 0.68% (4.8 mV)
   * - VSS
     - 1.79% (12.6 mV)
     - 3% (21 mV)
     - 1.21% (8.4 mV)

Where the chip holds the same 3% from its supply to the cells, its grid may
drop at most the last column up to the straps.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are clocked by ``core_clk`` and chain 15 by ``hclk``. In shift,
``scan_en`` and ``test_mode`` are high and the tester drives both clocks at
100 MHz in phase. In functional use both are low. ``test_mode`` also bypasses
the reset synchronizers and forces every clock gate open.

.. list-table:: Scan chains (r11)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - At ``scan_out``
   * - 0, 3, 6, 9, 12
     - ``core_clk``
     - 2,171
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``core_clk``
     - 2,172
     - as shifted in
   * - 15
     - ``hclk``
     - 456
     - as shifted in

Every scan flop inverts, so a chain of odd length returns the stream inverted.
The 33,031 flops, 472 of them spare flops, take 2,172 shift cycles to load,
21.7 us at 100 MHz. ``scan_chains.txt`` in the hand-off lists every flop in
its chain. The shift check of Own checks, section Scan shift, passed on the
r11 final netlist.

``scan_en`` is static in functional use and must be held at 0 there. The
Liberty models time it for functional clocks, with a setup arc of 2,855.6 ps
on ``core_clk`` at slow (r11), the delay of its tree to the 33,031 scan
enables. A functional timing of the chip would report it as a violation
unless ``scan_en`` is held by case analysis. ``test_mode`` has no arcs in the
models, which hold it at 0. Shift timing is not in the hand-off. The sign-off
run times shift mode at 10 ns with 1.0 ns budgets on the scan ports and on
``scan_en``, which is left free there, so the tree from ``scan_en`` to every
scan enable is timed for the edge after each change, the capture edge
included. The tester must therefore change ``scan_en`` within 1.0 ns after a
clock edge, and the next edge must follow a whole 10 ns period later.
In the sign-off checks on r11 (``--only slack,electrical``) the worst setup
slack of shift mode is +5.716 ns at SS, on the path from ``scan_en`` to the
scan enable of ``u_row_counters.ref_progress[90]``, which the tree reaches
4.23 ns after the clock edge, the 1.0 ns budget included. Hold in shift mode is met
at every corner, as in functional mode.

The 8-lane level
----------------

``ilf_l8`` is the same RTL built with ``ILF_LANES`` = 8 (Design plan,
section Lanes). Its ports, register map, reset behaviour, pin edges, pin
order and layers, clocks, constraints, supplies and scan chains are those of
``ilf``, and everything above holds for it except what this section gives.
Figures are from l8-r04, its present layout (run records in runs/), read
from its hand-off models as at 16 lanes.

* Outline: a box of 280.80 x 233.82 um less a notch of 112.32 x 117.18 um at
  the southeast, whose inner corner is at (168.48, 117.18) um. The LEF is a
  block macro of that size.
* Pins: the pins keep the edges, layers and order of ``ilf``, and their
  positions follow the shorter edges. doc/port_order_ilf_l8.rst gives every
  pin, and ``make port-order-same LEVEL=ilf_l8`` holds the order to that of
  ``ilf``.
* Throughput: a block beat takes 2 cycles in the filters, so the block
  accepts one beat and sends one block every 2 cycles at most. The sustained
  1920x1080 workload takes 517.04 cycles a 64x64 CTU (258.52 at 16 lanes),
  against 520. The stream and row-port handshakes are unchanged, and every
  port still may be stalled in any cycle.
* Latencies: the last beat of a CTU reaches the scheduler's counter in 3
  cycles, and a line-store read reaches the horizontal-edge filter in 4
  cycles of the edge that issues it, header reads included (own checks on
  the final netlist).
* Hand-off views: ``make handoff LEVEL=ilf_l8`` writes them to
  ``build/ilf_l8/handoff/`` under the same file names, and the GDS to
  ``build/ilf_l8/final.gds``. The cell name is ``ilf`` at both levels, so a
  chip uses one of them.

.. list-table:: Insertion delay of the 8-lane models, minimum and maximum clock tree path (l8-r04)
   :header-rows: 1

   * - Clock and corner
     - Minimum (ps)
     - Maximum (ps)
   * - ``core_clk`` slow
     - 188.5
     - 391.0
   * - ``core_clk`` typical
     - 146.5
     - 310.1
   * - ``core_clk`` fast
     - 121.9
     - 261.7
   * - ``hclk`` slow
     - 145.8
     - 169.2
   * - ``hclk`` typical
     - 112.5
     - 135.0
   * - ``hclk`` fast
     - 93.1
     - 114.4

The lead of the chip's clock over the block's clock pin is bounded as in
section Lead of the chip's clock, over every port arc of the 8-lane models.
As at 16 lanes, the maximum insertion delay lies inside the range at every
corner, so the chip's tree may lead by the full maximum insertion delay on
both clocks.

.. list-table:: Lead of the chip's tree over the block's clock pin that meets hold at every port (l8-r04)
   :header-rows: 1

   * - Clock and corner
     - Least lead (ps)
     - Greatest lead (ps)
   * - ``core_clk`` slow
     - 273.6 (``scan_in[6]``)
     - 437.5 (``ref_progress4[7]``)
   * - ``core_clk`` typical
     - 205.8 (``scan_in[6]``)
     - 329.5 (``ref_progress4[7]``)
   * - ``core_clk`` fast
     - 174.1 (``row1_data[146]``)
     - 267.5 (``ref_progress4[7]``)
   * - ``hclk`` slow
     - 89.6 (``scan_in[15]``)
     - 285.9 (``scan_out[15]``)
   * - ``hclk`` typical
     - 77.6 (``hwdata[0]``)
     - 204.2 (``scan_out[15]``)
   * - ``hclk`` fast
     - 72.0 (``hwdata[0]``)
     - 156.9 (``scan_out[15]``)

Power, IR drop and the scan chains of the 8-lane layout are in its run record.

The metal-only change ilf_eco1
------------------------------

``ilf_eco1`` is r11 with one change of the register block, made on r11's spare
cells in metal and via layers. Its layout is eco1-r03 (final DEF da67cb2a).
The chip team sees it at the registers and at ``irq`` alone:

.. list-table::
   :header-rows: 1

   * - Item
     - r11 (``ilf``)
     - eco1-r03 (``ilf_eco1``)
   * - ID
     - 0x494C4601
     - 0x494C4602
   * - ``INT_STATUS`` bit 3
     - reads 0
     - ``access_error``, RW1C, set by every transfer that takes ERROR
   * - ``INT_ENABLE`` bit 3
     - reads 0, ignores writes
     - enable of ``access_error``
   * - ``irq``
     - OR of the enabled bits 2 to 0
     - OR of the enabled bits 3 to 0

Interface, section Register change of ilf_eco1, gives the rules. Software that
enables only bits 2 to 0 sees no difference but the ID.

Ports, pins, the outline, the LEF abstract and the base layers are r11's, and
so are the clock trees: the change adds no cell and moves none. Its logic
takes 38 spare gates, and its two registers are ``hclk`` spare flops that the
tree already balanced. The clock figures and the lead range above therefore
hold for ``ilf_eco1`` as measured on r11.
The outputs ``hrdata[0]``, ``hrdata[1]``, ``hrdata[3]`` now pass new gates ahead
of their output buffers, and the hand-off models of ``ilf_eco1``
(``build/ilf_eco1/handoff``) give their arcs. The change needs new masks for
M2 to M7 and the cuts V1 to V6, whose shapes it changes on 65 nets. M8, M9,
V7, V8 and the base layers keep r11's masks.
