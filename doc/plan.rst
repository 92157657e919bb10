Design plan
===========

``ilf`` is the in-loop filter of one HEVC decoder in the transcoder. The
decoder's eight row cores send it reconstructed 4x4 blocks (Main 10, 4:2:0,
pictures up to 4096 wide). The block deblocks them, applies SAO and streams the
filtered blocks to the frame-store writer, and it tells reference fetch through
eight counters how far each row core's CTUs have been written out. It is one
flat level in ASAP7 at 1.05 GHz, of about 80,000 cells and 43 SRAM macros, on
an L-shaped outline.

The RTL is frozen at commit 8f2a013, and the outline with it (Outline at RTL
freeze, below). Later changes go in as ECOs on the routed database.

Everything seen at the ports and registers is fixed in the interface notes
(doc/interface.rst), and the unit boundaries and names in doc/units.rst. This
plan gives the reasons behind those contracts and the internal design.

Filtering
---------

We implement the deblocking filter and SAO of ITU-T H.265, clause 8.7.2
(deblocking filter process) and clause 8.7.3 (sample adaptive offset process),
for 10-bit 4:2:0. The row cores do the parts that need the coding tree. They
send the boundary strength and averaged QpY of each block's left and top edge,
the bypass flags, and per CTU the slice controls and SAO parameters. The block
therefore holds no coding-tree state.

What shapes the design is how far each filter reaches across an edge.

.. list-table::
   :header-rows: 1

   * - Filter
     - Edges
     - Samples read each side
     - Samples changed each side
   * - luma deblocking
     - 8x8 grid
     - 4 (decisions read lines or columns 0 and 3 of each 4-sample segment)
     - up to 3
   * - chroma deblocking
     - 16x16 luma grid, bS 2 only
     - 2
     - 1
   * - SAO edge offset
     - all samples
     - 1 deblocked neighbour in the class direction
     - the sample itself
   * - SAO band offset
     - all samples
     - none
     - the sample itself

The standard filters every vertical edge of the picture before any horizontal
edge. We get the same result CTU by CTU because a horizontal-edge segment only
reads vertically filtered samples of its four columns, and SAO only reads
fully deblocked samples.

Row-port order and slot window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A row core sends CTU row r as one transfer per CTU column k, and keeps the last
block column of each CTU back for the next transfer. The vertical CTU edge at
x = S k then lies inside transfer k with all the samples it reads, and the last
block column of transfer k (x = S k + S - 8 to S k + S - 5) can be deblocked
completely. SAO on its right-hand samples still needs the held-back column, so
it is kept deblocked in the left context and given SAO in the next slot.

The work done for one transfer is a slot. The slot of transfer k outputs the
block columns from the second left of CTU k to the third left of CTU k+1
(x = S k - 8 to S k + S - 9). It outputs the bottom block row of CTU row r-1
first, because that row can be finished only now. The CTU edge below it is
filtered with row r's block row 0, and its SAO needs row r's first line. Then
follow the block rows of row r except the bottom one, which goes to the line
store for the next row's slots. The last picture row outputs its bottom block
row as well. At S = 64 a full slot therefore outputs 16 block rows of 16
columns, 256 blocks. The exact windows, including the first and last column of
a row, are in the interface notes.

Each slot writes the line store and the deblocked-above store only over its
output window. The two columns to the right of the window still hold row r-1's
data, which the next slot of row r reads.

Scheduling
----------

The scheduler keeps, for each row port, the picture row it holds, ``received``
(transfers drained in that row) and ``completed`` (slots of that row that have
output their last beat and whose last line-store and deblocked-above write is
done). Both restart at each new picture row.

* Transfer c+1 of row r completes CTU (r, c). It is eligible when its header
  waits in the port register and row r-1 has completed slot c + lag + 1 or has
  finished its row. Transfer 0 needs row r-1's slot ``lag``. Row 0 has no such
  condition.
* Row r-1 is held by port (r-1) mod 8. A port that already holds a later row
  has finished row r-1. The rows are tracked per port because a picture-wide
  count on port (r-1) mod 8 also counts the earlier rows that port sent (see
  R2 in the design review).
* Among eligible transfers the oldest picture row wins. Two transfers of one
  row are never eligible together, so no tie remains.
* The draining port keeps its grant, ahead of any older row and with no gap,
  for the next transfer of its row when that transfer is eligible and its
  header has reached the port by the edge at which the last block leaves the
  port. While the pipeline stalls, that edge can come some cycles after the
  last block's handshake. Otherwise the port gives its turn back, and the
  pick, which is reloaded every cycle, is granted once the last beat of the
  draining transfer has reached the pipeline. A row change then leaves up to
  seven idle cycles at the pipeline input (Control units, section Open
  points).
* A new picture starts only when the last slot of the previous one has output
  its last beat and a START is armed. The new picture's configuration is
  applied at that point. This keeps row 0 of the new picture from overwriting
  lines that the old last row still reads.

Because ``completed`` waits for the last write, no slot reads a line-store
column that an unfinished slot of the row above has still to write, and no
rule about slots in flight is needed.

A row core must raise valid for a header only when it holds the whole
transfer. The header makes the transfer eligible, and a granted transfer keeps
the pipeline until its last beat. A row core that streams a CTU as it decodes
it would hold the pipeline for about 2,000 cycles, because with eight row
cores sharing the filter's rate each one takes about 8 x 260 cycles a CTU.
Meanwhile seven other ports may hold complete transfers. The block cannot
enforce this rule, since holding whole transfers at the ports would take
8 x 273 beats x 272 bits, about 594 kbit. It is an integration rule for the
row cores (S3 in the design review).

The scheduler's ordering over the line store is checked in two Murphi models
before its RTL, one at message level and one cycle by cycle with a slot in
flight. ``make model`` runs them. Their scope, what they leave out and the
rules they fixed are in doc/model.rst.

Row counters
------------

``ref_progress<n>`` counts the CTUs of row core n whose samples have all been
accepted on the stream. The bottom block row of CTU (r, c) leaves in slot c+1
of row r+1, so the count of a row advances with the slots of the row below,
which come from the next row core. The last picture row has no row below, and
its count advances with its own slots. Two decisions were taken on the second
review of this plan.

* The last row's counts are held back until the same core's previous row
  (R-9) has been counted in full. Otherwise a count could cover a CTU while an
  earlier one of the same core is missing. For example, at 1920x1080, S = 64
  and lag 1, let core 1 stop after transfer 8 of row 9. Row 10 can still run
  to transfer 7, row 11 to transfer 6 and so on, so row 16 drains transfers 0
  and 1. Transfer 1 of row 16 raises core 0's count from 38 to 39, while
  CTU (8, 8), the 39th CTU of core 0, is not out (S1).
* The count runs modulo 2^16 from reset over all pictures and does not restart
  at a picture. Reference fetch keeps the count at which each picture began
  and compares against that base. A count that restarts at each picture
  drops to 0 at the barrier, and a value near 0 can then belong to either
  picture. A fetch that still waits for CTUs of the old picture waits forever,
  and a fetch for the new picture that reads the old picture's last count
  takes unwritten CTUs as written (S2). No port is added. One picture has at
  most 8,192 CTUs a core (4096x4096 at S = 16), so the difference to the base
  is exact until the count has moved 2^16 past it, eight such pictures.

The exact counting rule and its timing are in the interface notes. The
AHB-Lite ``FILTERED`` registers read the same counts through a handshake.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``row_port`` (x8)
     - input register and skid buffer at the pins, header capture, beat count,
       last-beat pulse on a separate path
   * - ``row_collect``
     - west (ports 0-3) and north (ports 4-7) station chains, merged at the
       northwest corner
   * - ``scheduler``
     - per-port counters, lag compare and pick, slot descriptor, line-store and
       left-context addresses, picture barrier
   * - ``left_context``
     - deferred block column and its left neighbour column, per row port
   * - ``deblock_v``
     - vertical-edge decisions and filters, luma and chroma
   * - ``strip_delay``
     - one block row of vertically filtered samples for the horizontal edges
   * - ``deblock_h``
     - horizontal-edge decisions and filters, with row r-1 from the line store
       at the CTU's top edge
   * - ``line_store``
     - luma, chroma and deblocked-above banks with their stations
   * - ``sao``
     - edge and band offset for Y, Cb and Cr, one block row behind
       ``deblock_h``
   * - ``axis_out``
     - output skid buffer, stream beat, slot-done events for the counters
   * - ``ahb_regs``
     - AHB-Lite subordinate, register map, configuration shadow, handshakes
   * - ``row_counters``
     - ``ref_progress<n>`` registers at the east edge

The pipeline advances on a single enable. The enable needs the next beat of
the draining port (or the end of the slot) and room in the output skid buffer.
Clock-gate enables are derived from it, and SRAM read data that are in flight
when it drops are caught in hold registers. ``LANES`` is the number of luma
samples filtered a cycle, and is 16, 8 or 4 (section Lanes below).
The pipeline units are described in doc/pipeline.rst and the
control units in doc/control.rst.

Lanes
-----

``LANES`` is set at build time by the define ``ILF_LANES`` (16 when it is not
defined), since the top is built with no parameter override. The accepted
values are 16, 8 and 4, the divisors of a 16-sample block beat that keep a beat
whole in 1, 2 or 4 cycles. Any other value stops elaboration with a message
that names them. Each value is a level of its own with its own layout and
sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANES``
     - Design file
     - Sign-off configuration
     - Scope
   * - ``ilf``
     - 16
     - ``design.json``
     - ``signoff/ilf.toml``
     - release 1.0, laid out and signed off
   * - ``ilf_l8``
     - 8
     - ``designs/ilf_l8.json``
     - ``signoff/ilf_l8.toml``
     - derivative, laid out on an outline of its own
   * - ``ilf_l4``
     - 4
     - ``designs/ilf_l4.json``
     - ``signoff/ilf_l4.toml``
     - function checks only, not laid out

A step is one cycle with ``pipe_enable`` high at every value, and every unit
that acts once a step (the output push, the line-store and left-context
writes, the strip delay, the tag pipeline) keeps that meaning. What changes
with ``LANES`` is stated here once.

.. list-table::
   :header-rows: 1

   * - Item
     - 16 lanes
     - 8 lanes
     - 4 lanes
   * - core cycles a step, and a block beat in the filters
     - 1
     - 2
     - 4
   * - block rate of the input and output streams
     - one a cycle
     - one in 2 cycles
     - one in 4 cycles
   * - throughput goal, cycles a 64x64 CTU
     - 260
     - 520
     - 1,040
   * - filter kernels (luma and chroma edge, SAO lanes)
     - all
     - one half, shared over 2 cycles
     - one quarter, shared over 4 cycles
   * - line-store read issued by the step entering stage
     - 0
     - 3
     - 4
   * - cells after synthesis (synthesis's count, 16 lanes as released)
     - 88,390
     - 82,680
     - 79,555

These do not change: the ports and their timing budgets, the pin plan and
pin order, the register map, the 43 memories and their sizes (they follow
the picture width and line counts, not the lanes), the clocks and modes, and
the cycle budgets of the requirements, which are counted in ``core_clk``
cycles at every value. The last beat of a CTU at a row port reaches the
scheduler's counter in at most 4 cycles, a line-store read reaches the
horizontal-edge filter in at most 6 cycles from the edge that issues it, and
the lag compare and issue pick take one cycle. The goal figure
``ctu_cycles_at_16_lanes`` is the measured cycles a CTU times ``LANES`` / 16,
at most 260 at every value. The cell count falls with the shared kernels, so
each laid-out level derives its own outline (Outline at RTL freeze).

Memories
--------

All 43 macros are single-port SRAMs except the three strip-delay register
files (one read and one write port). The capacities below are for a picture
4096 wide, that is 1,024 block columns.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organization
     - Needed
     - Provided
   * - luma line store
     - 20 x ``fakeram7_256x32``
     - 4 groups of 5 banks, 160 bits (one 4x4 block) an address, block column
       mod 4 selects the group
     - 1,024 columns x 4 lines x 4 samples x 10 bits = 163,840 bits
     - 20 x 8,192 = 163,840 bits
   * - chroma line store
     - 10 x ``fakeram7_256x32``
     - 2 groups of 5 banks, a 4x2 Cb and a 4x2 Cr block (two block columns) an
       address
     - 1,024 columns x 2 lines x (2 Cb + 2 Cr) x 10 bits = 81,920 bits
     - 10 x 8,192 = 81,920 bits
   * - deblocked above
     - 5 x ``fakeram_256x64``
     - 320 bits (four block columns) an address
     - 1,024 columns x (4 luma + 2 Cb + 2 Cr) x 10 bits = 81,920 bits
     - 5 x 16,384 = 81,920 bits
   * - left context
     - 5 x ``fakeram7_256x32``
     - 160 bits an address, 32 addresses a row port
     - 16 block rows (S = 64) x (240 + 80) bits = 5,120 bits a port, 40,960
       in all
     - 5 x 8,192 = 40,960 bits
   * - strip delay
     - 3 x ``fakeregfile_64x64``
     - 192 bits an entry, 64 entries
     - up to 17 blocks x (160 luma + controls) a block row
     - 64 entries

The line stores hold, per block column, the bottom four luma lines and bottom
two chroma lines of the last CTU row to pass that column, vertically filtered
only. The deblocked-above store holds the fully deblocked line just above them
(luma line S-5 and chroma line S/2-3), which SAO needs for the first of those
lines. The left context holds, for each block row of the row port's current
CTU row, the deferred block column (240 bits, deblocked but without SAO, and
block row 0 from before the top CTU-edge filter, since that edge is filtered
again in the next slot) and the deblocked sample column left of it (80 bits).

Each row port also keeps in registers the previous header's SAO and slice
fields for its row and the row above (about 230 bits), the deblocked column
left of the window in row r-1's bottom block row (80 bits), and the three
deblocked-above samples (luma, Cb, Cr) left of the window, which the row's
previous slot has overwritten (30 bits).

* The fakeram macros have no bit write mask. The output window starts two
  block columns into a four-column deblocked-above address, so the first and
  last address of a window are only half written. The other half, written by
  the previous slot or still to be read by the next one, must be kept. Only
  the middle macro of the five holds part of both halves, so only that macro
  is read and merged before the write.
* The strip-delay entry carries luma and the block's edge controls. The chroma
  of the delayed block row (at most 17 x 80 bits) is kept in registers in
  ``deblock_h``, because the 192-bit entry is filled by the 160 luma bits and
  the controls.
* A line-store column is read by row r before row r writes it.
* The fakeram and fakeregfile models have typical timing only, so macro timing
  carries the 10% typical-view derate and the figures that depend on it are
  estimates. The kit's behavioural models are not used (the fakeram models
  OR a write into the old word and the fakeregfile model has other ports than
  its LEF). The models written for the project are in ``models/``.

Throughput
----------

The requirement is one 64x64 CTU per 260 cycles, sustained, at 16 lanes. At
16 lanes the pipeline takes one beat a cycle and the stream carries one block
a cycle. The figures below are for 1920 wide (30 CTU columns).

Transfer 0 of a row has 240 blocks, transfers 1 to 28 have 256 and transfer 29
has 272, so with the header a transfer is 257 beats on average. A slot takes
at least as many cycles as it has input beats, and at least one more than it
has output blocks, since the header takes a cycle. That costs cycles in two
places.

* The last slot of a row outputs 18 block columns from 17 input columns, 288
  blocks against 273 beats, which adds 16 cycles to each row but the first.
* The last picture row outputs its bottom block row as well. A full last
  row then outputs 272 blocks a slot against 257 beats.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles a CTU, 1920x1088
     - Cycles a CTU, 1920x1080
   * - input beats
     - 257.0
     - 255.1
   * - last slot of each row
     - 0.5
     - 0.5
   * - last picture row's extra block row
     - 0.9
     - 0.9
   * - slots, from the windows
     - 258.4
     - 256.5
   * - row changes, measured with a row change at every slot (5.15 cycles
       a slot at 16 lanes, make bench-row-change)
     - 5.2
     - 5.2
   * - pipeline fill and drain at the picture barrier (estimate, 50 cycles a
       picture)
     - 0.1
     - 0.1
   * - total
     - 263.7
     - 261.8

The 1080-line picture is cheaper because its last CTU row is 56 lines high.
The 1088-line picture, whose 17 rows are all full, is the worst case at this
width and leaves 0.5 cycle a CTU. A wider picture spreads the row-end cost
over more CTUs (4096x2176 gives 257.7 before row changes).

``ctu_cycles`` is measured over whole pictures, so row changes and the picture
barrier are in it. Its row cores always hold their next transfer and change
rows about once a CTU row, so its 258.65 contains little of the row-change
cost. The run of ``make bench-row-change`` releases every next header 16 steps
after the last block beat. The draining port then never keeps its grant, and
the pick changes rows at every slot. Over the 298 slots of 1920x1080 between
the last beats of slots (4, 0) and (12, 29) it measures 262.74 cycles a slot at
16 lanes, where the slots' beats and blocks take 257.59. Each row change leaves
4 to 6 cycles idle, 5.15 on average, and the requirement is missed by 2.74
cycles a CTU. The scheduler grants a new port only once the owner has released
its turn and the chains are empty (``bus_free``), and the pick and grant
registers and the collector stations then add their cycles before the header
reaches the pipeline. At 8 and 4 lanes the same run gives 515.96 and 1,030.36
cycles (257.98 and 257.59 at 16 lanes), within 520 and 1,040, because the row
change falls within the longer steps. The miss at 16 lanes is listed in
signoff/pending as ``ilf_row_change_ctu_cycles``. Meeting 260 there needs a
pick and grant that overlap the draining transfer.

The requirement is stated for 64x64 CTUs. Smaller CTUs carry more headers and
row ends for the same area, about 261 cycles per 64x64 luma samples at S = 32
and 274 at S = 16.

Fixed latencies
---------------

Two paths have fixed budgets and one loop must close in a cycle, so distance
cannot be bought back with extra stages. Stages are counted after the starting
edge, which is the edge that accepts the last beat at the pin and the edge at
which the scheduler issues the read.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
     - Limit
   * - last beat at a row port to ``received[n]``
     - port register, collector station, counter
     - 3
     - 4
   * - scheduler to ``deblock_h``, farthest line-store bank
     - address register, address station, SRAM, data station, filter input
       register
     - 5
     - 6
   * - lag compare and pick over eight rows
     - counters and compare, pick register
     - 1
     - 1

The last-beat pulse has a separate path to ``received[n]``, which the pipeline
enable does not stall (R8 in the design review). The latency bench measures
both paths on the final netlist between the registers named in doc/units.rst.
Measured from the edge that loads the address register to the edge that loads
the filter input register, the line-store path reads 4 cycles, one less than
its stage count.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.05 GHz (0.952 ns)
     - row ports, scheduler, pipeline, stores, output stream, row counters
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - AHB-Lite registers, ``irq``

The two clocks are asynchronous. CTRL, START with its configuration copy and
SOFT_RESET cross to the core through ``handshake_cdc``, and status and the
eight counts cross back the same way, so a read always sees one consistent
value. The reset state of each domain crosses through ``sync_2ff``. The
crossings are bounded by a maximum delay in the constraints, never cut by a
false path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - as above
     - 0
     - 0
   * - ``shift``
     - both 100 MHz (10 ns), from the tester
     - 1
     - 1

``test_mode`` bypasses both reset synchronizers and forces every clock gate
open through its test enable. There are 16 scan chains, 15 on ``core_clk`` and
1 on ``hclk``. They are stitched by location after a first global placement,
and no chain ends on the first flop of a synchronizer.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``hresetn``),
asserted asynchronously and released through a two-flop ``reset_sync``. All
other flops have a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. While the core domain is in reset every
clock-gate enable is forced on, so gated flops see the synchronous reset even
with ``m_axis_tready`` low. The core domain takes its reset from a register
that follows the synchronized pin reset and the SOFT_RESET count one edge
later. ``row<n>_ready`` and ``m_axis_tvalid`` are flops that fold in the
input of that register, so they are low at every edge at which the logic
behind them is in reset. At the first edge after ``core_rst_n`` falls they
still show the cycle before, and a beat that moves then is taken by logic
that is still running and is discarded by the reset. What a reset of one
domain alone does at the ports is given in the interface notes.

Each domain learns that the other is in reset through three flops and then
clears its half of each handshake from ``hclk`` to the core. The status
handshake is cleared by ``hresetn`` alone, on the core side through two flops,
so that events taken before a core reset still reach ``INT_STATUS``. The
minimum reset length follows from these depths.

.. list-table::
   :header-rows: 1

   * - Step
     - ``core_rst_n``
     - ``hresetn``
   * - this domain: core reset register, forced enables pass the clock-gate
       latch, then one synchronous clear edge
     - 3 core cycles
     - 2 hclk cycles
   * - other domain: core reset register (core only), three-flop path, then
       the clearing edge
     - 1 core and 4 hclk cycles (11.0 ns)
     - 4 core cycles (3.8 ns)
   * - longest, at the rated clocks
     - 11.0 ns
     - 5.0 ns

The core reset needs 4 hclk cycles and one core cycle, and the hclk reset
needs less. We set one minimum for both, at least 4 hclk cycles and at least
16 core cycles. The 11.0 ns are 11.5 core cycles, which we round up to 16
(15.2 ns). One length then serves both resets and the SOFT_RESET pulse,
which is counted in core cycles and stays at least 4 hclk cycles long for
any ``hclk`` down to 262.5 MHz. After the pin rises the two-flop release holds the domain in reset
for two more cycles of its clock, and the core reset register for one more
in the core domain.

Timing targets
--------------

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF (0.77 V, 0 C),
with 5% on-chip variation on cells and nets, early and late. Macros have a
typical view only and carry a 10% derate instead.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup uncertainty
     - 30 ps on ``core_clk``, 75 ps on ``hclk``
   * - hold uncertainty
     - 8 ps
   * - row ports, outside the block
     - 430 ps in and out, leaving 492 ps inside
   * - output stream, outside the block
     - 380 ps, leaving 542 ps inside
   * - row counters, outside the block
     - 520 ps out, leaving 402 ps inside
   * - AHB-Lite, outside the block
     - 1.2 ns, leaving 1.225 ns inside
   * - SLVT cells
     - at most 28% of cells

The inside figure is the period less the outside delay and the setup
uncertainty. Port delays count from the mean clock arrival at the registers.
The row ports, the stream and the counters are registered next to their
pins. The SLVT share is checked by a project script on the
synthesized and the final netlist.

Floorplan
---------

Outline
^^^^^^^

The outline is an L, a bounding box W wide and H high with W = 1.2 H, less a
notch 0.4 W wide and 0.5 H high at the southeast corner, where the frame-store
writer sits. The L's area is W H - 0.2 W H = 0.8 W H = 0.96 H^2.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 35 x ``fakeram7_256x32`` (8.36 x 42 um)
     - 12,289
   * - 5 x ``fakeram_256x64`` (16.72 x 42 um)
     - 3,511
   * - 3 x ``fakeregfile_64x64`` (8.36 x 28 um)
     - 702
   * - macros
     - 16,502
   * - standard cells, estimate at 80,000 cells
     - 11,000
   * - L at 60% utilization, 27,502 / 0.6
     - 45,837

From 0.96 H^2 = 45,837 um2 we get H = 218.5 um and W = 262.2 um. The notch is
104.9 x 109.3 um, the upper arm 262.2 x 109.3 um and the west leg
157.3 x 109.3 um. The cell area is an estimate. The first synthesis replaces
it, and the outline is fixed at RTL freeze from the measured area, snapped to
the row height and site width. We expect scan flops and timing repair to add
10 to 25% to the cell area after that, which brings the utilization to 62 to
66%.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at commit 8f2a013. Its synthesized netlist has 88,390 cells
(LANES = 16) with 15,155.9 um2 of cell area by their LEF sizes. With the
16,502.6 um2 of macros, 60% utilization asks for a core L of 52,764 um2. The
die keeps four rows (1.08 um) between its edge and the core, the height is
snapped to two rows and the width to ten sites, and the box is grown in steps
of two rows until the core L holds the cells at 60%.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - bounding box, W x H
     - 284.58 x 237.06 um (67,462.5 um2), W/H = 1.200
   * - notch, southeast
     - 113.40 x 118.80 um (0.398 W x 0.501 H), inner corner at
       (171.18, 118.80)
   * - die, the L
     - 53,990.6 um2
   * - core, the L inside the margin
     - 52,868.5 um2
   * - starting utilization
     - 0.599
   * - upper arm, west leg
     - 284.58 x 118.26 um, 171.18 x 118.80 um

Each side of the box is about 8.5% longer than the estimate's, because the
netlist has 38% more cell area than the 11,000 um2 assumed. The settings hold
it as ``frozen_outline``, so that later netlists keep it, and the floorplan
check fails on any other box. After scan, the tree, repair and the ECO the routed
layout has 126,013 cells at 0.714 utilization (run r08). The pin table below
was worked on the estimate's shorter edges, so the frozen edges have more
tracks than it lists.

Outline of ilf_l8
^^^^^^^^^^^^^^^^^

The 8-lane RTL is frozen at commit 0a88fac. At 8 lanes the shared kernels
leave 82,680 cells after synthesis, with 14,312.0 um2 of cell area by their
LEF sizes, 5.6% less than at 16 lanes. The kernels themselves shrink to about
a half, but the collectors that keep three steps of results in flight take
much of that back. The outline is grown by the same rule as that of ``ilf``
(60% starting utilization of the cell and macro area, four rows of margin,
the L of 1.2:1 with the notch at the southeast).

.. list-table::
   :header-rows: 1

   * - Item
     - ``ilf_l8``
     - ``ilf``
   * - bounding box, W x H
     - 280.80 x 233.82 um (65,656.7 um2)
     - 284.58 x 237.06 um (67,462.5 um2)
   * - notch, southeast
     - 112.32 x 117.18 um, inner corner at (168.48, 117.18)
     - 113.40 x 118.80 um, inner corner at (171.18, 118.80)
   * - core, the L inside the margin
     - 51,388.1 um2
     - 52,868.5 um2
   * - starting utilization
     - 0.600
     - 0.599

The pin edges, the pin order along each edge, the macro arrangement and the
placement regions are those of ``ilf``, placed by the same scripts on the
smaller outline. ``flow/settings_ilf_l8.tcl`` reads the settings of ``ilf``
and sets only the frozen box. The fixed macro arrangement needs a box of
about 263.5 x 219.5 um, so the 8-lane outline has room for it on every side.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Pins
     - Pin layer tracks
   * - west (ports 0-3, row 0 southmost)
     - 218.5
     - 1,096
     - 4,552 on M4
   * - north (ports 4-7, row 4 westmost)
     - 262.2
     - 1,096
     - 5,462 on M5
   * - notch, north-facing (output stream)
     - 104.9
     - 315
     - 2,185 on M5
   * - upper arm, east (``ref_progress<n>``)
     - 109.3
     - 128
     - 2,277 on M4
   * - west leg, south (AHB-Lite, ``irq``, scan, clocks, resets)
     - 157.3
     - 125
     - 3,277 on M5

A row port has 274 pins (valid, 272 data, ready). No edge uses more than a
quarter of the tracks of one pin layer, so the pins fit with room for their
input buffers and port registers in strips along the edges.

Macro placement
^^^^^^^^^^^^^^^

The placement follows the data. The sketch shows the intent, not the exact
positions.

::

   y=H  +-- north pins: row ports 4 5 6 7 ---------------------------+
        | scheduler, collectors meet                                 |
   port | left context    strip delay       chroma line store,      | ref_
   3, 2 | deblock_v                         deblocked-above          | progress
        |                deblock_h   sao   axis_out                  |
  y=H/2 |                            +---- stream pins --------------+
   port | luma line store            |
   1, 0 |                            |  notch (frame-store writer)
        |                            |
   y=0  +-- AHB-Lite, irq, scan -----+
        x=0                          x=0.6 W                       x=W

* The west and north collectors meet at the northwest corner, where the
  scheduler, the left-context macros and ``deblock_v`` sit.
* The pipeline runs from there towards the inner corner of the L
  (``deblock_v``, strip-delay macros, ``deblock_h``, ``sao``) and ends in
  ``axis_out`` along the notch's north-facing edge.
* The luma line store fills the west leg with its pins facing the pipeline.
  The chroma line store and the deblocked-above macros sit in the east part of
  the upper arm. Both groups lie within the five stages of the line-store
  path from the scheduler to ``deblock_h``, which sits near the inner corner.
* ``row_counters`` sit at the upper arm's east edge and ``ahb_regs`` at the
  west leg's south edge.
* Macros stand flush to an edge or in columns with channels on their pin side.
  The fakeram pins are all on one short edge, on M4, and need about 50 ps of
  hold at all corners, so the channels leave room for a few hold buffers on
  each input.

The east part of the upper arm, above the notch, is the densest region. Its
15 macros (7,022 um2) take 61% of its 11,466 um2, beside the stream and
counter registers.

Logic placement
^^^^^^^^^^^^^^^

The placer is given the plan's places for the registers of the units that sit
at the pins or where buses meet. After flat synthesis only registers and a few
named cells keep their unit's name, so the regions hold registers and the
logic between them follows by wire length.

.. list-table::
   :header-rows: 1

   * - Region
     - Members
     - Place
   * - ``ahb_regs``
     - the ``hclk`` registers of ``ahb_regs``, with the ``hclk`` side of both
       crossings
     - west leg's south edge, east of row port 0, 30 x 30 um
   * - row port n
     - port register and collector station n
     - the port's stretch of its edge, 20 um deep
   * - skid buffer
     - ``deblock_v`` skid buffer
     - northwest corner, where the two chains meet, 30 x 35 um
   * - scheduler
     - the scheduler, with the core side of the configuration crossing
     - east of the left-context SRAMs, under the north ports
   * - address station
     - line-store address station
     - inner corner of the L, where the farthest luma and chroma banks are
       about equally far
   * - ``axis_out``
     - output buffer
     - along the notch's north-facing edge, under the deblocked-above SRAMs
   * - row counters
     - ``ref_progress`` registers, the slot-done event of ``axis_out`` and the
       core side of the status crossing
     - upper arm's east edge, 5 um deep

The placer closes a region that holds cells to every other cell. The regions
therefore serve a first, quick placement only, and the timing-driven placement
starts from its result with the regions removed. Keeping the members fixed
through the timing-driven placement instead was tried (run r07) and crowded the
rows around them to 92%, beyond what the router could clear.

The stream's handshake pins stand in the middle of the data pins, because
``m_axis_tready`` enables every bit of the output buffer, which lies along the
data pins.

Spare cells
^^^^^^^^^^^

From release 1.2 the layout of ``ilf`` carries spare cells, so that a change of
function after tape-out needs new metal and via masks only. The spares stand in
clusters. A cluster is one row of 15 cells, 6.64 um wide (1.79 um2):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
     - any small function
   * - BUFx2
     - 1
     - a stronger driver or a delay
   * - AOI22x1, OAI22x1
     - 1 each
     - a mux with inverted data, an AND-OR of two terms
   * - XOR2x1
     - 1
     - parity, comparators, polarity swaps
   * - TIEHIx1, TIELOx1
     - 1 each
     - ties the spare inputs now, constants of a change later
   * - SDFHx1
     - 2
     - new register bits

The flops are SDFHx1, the kind that nearly every register has after the scan
swap (29,371 of the 32,547 scan flops of release 1.0's final layout). The gates are of drive x1 in RVT,
strong enough for a few hundred microns of wire at ``hclk`` or for a local
change at ``core_clk``. The ASAP7 library has no two-input mux, so the
AOI22/OAI22 pair and the XOR stand in for one.

The clusters stand on two grids. A coarse grid of 10.8 um covers the standard-cell
area of both arms, so that no logic is more than about 8 um from a cluster.
A fine grid, rows 5.4 um apart with clusters side by side, covers the
register unit's ``hclk`` region and the regions of the scheduler and the row
counters, where a change of control is most likely. A grid point whose cluster
would touch a macro, its pin channel, a soft blockage or the core edge is left
out. The flow places 236 clusters (3,540 cells, 423 um2, 2.0% of the 20,759 um2
of standard cells in release 1.0's layout), 12 of them in the register
unit's ``hclk`` region.

Each spare flop's clock pin is joined at creation to the clock of its area:
``hclk`` inside the register unit's ``hclk`` region and ``core_clk`` elsewhere.
The tree builder then balances them with the other flops, so no register is
unclocked and a change of a register of either domain has a flop of its clock
at hand. The clusters are made after the first placement and before the chains
are cut, so the spare flops are stitched like every other flop and a change
moves only their D inputs. Spare gate inputs are tied to the cluster's tie
cells, outputs are left open, and the gates, ties and tie nets are kept from
optimization. The clusters are fixed in place before the timing-driven
placement, which works around them. The scripts find them by the name prefix
``spare_``.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A change of function after tape-out is made on the signed-off database of
``ilf`` and keeps its cells, places and fill. The RTL and scripts of the base
stay as they are. The change's RTL and bench are a patch in eco/, which make
applies to a copy of the sources, and the change is a level of its own with
its own sign-off configuration (``ilf_eco1`` is the first).

The new logic is written once more as a small module whose inputs are base
nets and whose outputs replace base connections (eco/ilf_eco1_delta.sv), and
synthesis maps it onto the gate kinds of a cluster. The change script takes
each input from a base net (a register's QN, a port behind its buffers and hold
cells, or the nearest buffered copy of a signal), moves each output's load
pin onto the new logic, and puts every new cell on the nearest free spare of
its kind, a register only on a spare flop of its clock. Nets whose pins
changed are routed again whole, with every other net held as fixed metal, on
the base's signal layers M2 to M7. M8, M9 and the cuts to them carry only the
supply and keep the base's masks. The base's final DEF checksum is committed
with the change, which make checks before the change is made. The final
netlist is proved equal to the patched RTL, and the patched RTL's own
synthesis is the change's synthesized netlist for sign-off.

Power
^^^^^

M8 and M9 carry the power straps, with stacked vias down to the M1 rails and
to the macros' M4 pins. Signals stay on M1 to M7. Static IR drop must stay
within 3% on each rail, 21 mV at the 0.7 V typical corner at which it is
checked. The macros alone draw 56.8 mW at the stated powers (35 x 1.2 mW,
5 x 2.0 mW, 3 x 1.6 mW), 81 mA. The cell power comes from the sustained
workload run. The strap pitch is chosen in the power-grid script and its drop
recorded in ``runs/``.

Bus plan
--------

Long buses are pipelined by stations, which are plain registers placed along
the route. The lengths below are Manhattan distances between the planned unit
positions, for checking the plan. The bus plan gives the routed delay and
slack of every segment of the final layout. Long runs use M6 (horizontal) and M7 (vertical), and
M4 and M5 near the pins and macros. The router chooses each net's layers, so
the bus plan records the routed layers with the delays.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Stations
     - Segments (planned length, um)
     - Layers
   * - west collector, ports 0-3 to the northwest corner
     - 272 + 6
     - one at each port
     - port 0 to 1 (55), 1 to 2 (55), 2 to 3 (55), 3 to merge (25)
     - M7, M5
   * - north collector, ports 7-4 to the northwest corner
     - 272 + 6
     - one at each port
     - port 7 to 6 (65), 6 to 5 (66), 5 to 4 (65), 4 to merge (25)
     - M6, M4
   * - last-beat pulses, each port to ``received[n]``
     - 8 x 1
     - one on each
     - port 7 to station (110), station to scheduler (110)
     - M6, M7
   * - line-store address, west leg
     - about 20
     - one
     - scheduler to station (90), station to farthest luma bank (90)
     - M7, M5
   * - line-store address, upper arm
     - about 20
     - one
     - scheduler to station (115), station to farthest chroma bank (110)
     - M6, M4
   * - line-store read data, luma
     - 160
     - one
     - farthest bank to station (115), station to ``deblock_h`` (115)
     - M6, M7
   * - line-store read data, chroma
     - 160
     - one
     - farthest bank to station (95), station to ``deblock_h`` (85)
     - M6, M7
   * - line-store write data, luma and chroma
     - 160 each
     - one each
     - ``deblock_v`` to station (100), station to farthest bank (100 to 110)
     - M6, M7
   * - deblocked above, write and read
     - 320
     - none
     - ``deblock_h`` to macros (125), macros to ``sao`` (100)
     - M6, M7
   * - output stream
     - 315
     - ``axis_out`` registers at the pins
     - ``sao`` to the far end of the notch edge (up to 100)
     - M6, M5
   * - row counters
     - 20 in, 128 out
     - ``row_counters`` registers at the pins
     - ``axis_out`` to ``row_counters`` (110)
     - M6, M7
   * - AHB-Lite to the core, configuration and status
     - about 60
     - none, a handshake crossing
     - ``ahb_regs`` to scheduler (235)
     - M7, M6
   * - counts to AHB-Lite
     - 128
     - none, a handshake crossing
     - ``row_counters`` to ``ahb_regs`` (335)
     - M6, M7

No segment on a core-clock path is longer than about 125 um. That leaves most
of the 0.952 ns cycle to the wire once flop overheads and the macros'
clock-to-output (0.218 ns typical, 0.240 ns with the derate) are taken. The
crossings carry no station, because a handshake's data must be stable when its
request arrives. Their maximum delay is set in the constraints.

Verification
------------

The reference model filters whole pictures and writes the expected blocks and
the row-core beats of each case (doc/verification.rst). The self-checking
testbench drives the row ports from those files with random gaps and stalls,
checks every output block by position, the scheduling rules, the counters and
the resets at the ports, and measures ``ctu_cycles`` in the sustained run
(doc/testbench.rst). A separate bench measures the two fixed latencies on the
final netlist. Each finding of the design review names the run that covers it
(doc/design_review.rst).
