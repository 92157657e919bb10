Interface
=========

The in-loop filter ``ilf`` takes reconstructed 4x4 blocks from the eight row
cores of one decoder, applies HEVC deblocking and SAO, and streams the filtered
blocks to the frame-store writer. Everything the block shows at its ports and
registers is fixed here. Internal structure is in the plan (``doc/plan.rst``).

All samples are 10 bits, 4:2:0. Block coordinates are in 4x4 luma units
(``bx``, ``by``). A picture is ``W`` x ``H`` luma samples with ``W`` and ``H``
multiples of 8, ``W`` at most 4096 and ``H`` at most 4096. The CTU size is
``S`` = 16, 32 or 64. ``N`` = ceil(W / S) CTU columns and ``R`` = ceil(H / S)
CTU rows. ``B`` = S / 4 block columns in a CTU.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.05 GHz. Row ports, scheduler, pipeline, output stream, row counters.
   * - ``hclk``
     - in
     - Any frequency from 262.5 to 400 MHz, with ``core_clk`` at 1.05 GHz,
       asynchronous to it. AHB-Lite registers and ``irq``.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released through a two-flop
       synchronizer on ``core_clk``.
   * - ``hresetn``
     - in
     - Active low, asserted asynchronously, released through a two-flop
       synchronizer on ``hclk``.

Minimum reset length: ``core_rst_n`` must stay low for at least 16
``core_clk`` cycles and at least 4 ``hclk`` cycles, whichever is longer, with
both clocks running. ``hresetn`` must stay low for at least 4 ``hclk`` cycles
and at least 16 ``core_clk`` cycles. These lengths cover the two-flop release,
the one-cycle synchronous clear of the pipeline, and the three-flop path that
tells the other domain that this one is in reset, so that the crossing
handshakes of the other side are cleared too.

A reset of one domain alone does the following.

``core_rst_n`` alone
  Every row port drops ``row<n>_ready`` at the first ``core_clk`` edge after
  the reset is asserted. ``row<n>_ready`` is low through the fourth
  ``core_clk`` edge after ``core_rst_n`` rises, so the first beat can move at
  the fifth. ``m_axis_tvalid`` is low over the same time. The scheduler,
  pipeline, line-store state, counters and ``ref_progress<n>`` return to
  zero, and a picture in progress is abandoned. The row cores must restart
  the picture from its first transfer after a new ``START``. In the ``hclk``
  domain, a start request armed before ``core_rst_n`` falls is dropped
  (``STATUS.armed`` clears), and so can be one whose write completes up to
  one ``core_clk`` cycle and three ``hclk`` cycles after the fall. A ``START``
  written later stays armed and starts its picture once the core domain is
  out of reset. ``STATUS.busy``, ``PIC_COUNT`` and the ``FILTERED`` registers
  read 0. ``INT_STATUS`` and the other register contents are kept, and the
  core domain takes ``CTRL.enable`` back without a write.

``hresetn`` alone
  All registers return to their reset values and ``irq`` is low. An AHB
  transfer in progress is abandoned. A start request that the core domain has
  not yet taken is dropped. A picture already running in the core domain
  continues with the configuration it started with, and the output stream and
  ``ref_progress<n>`` are not disturbed. Status and picture-done events of the
  core domain that occur while ``hresetn`` is asserted, or within three
  ``hclk`` cycles after it rises, are lost. ``STATUS``,
  ``PIC_COUNT`` and ``FILTERED`` read 0 during the reset and show the core
  domain's values again within eight ``hclk`` cycles after it ends. The core
  domain keeps the enable it last received, so ``CTRL.enable`` reads 0 while
  the core still grants transfers, until software writes ``CTRL`` again.

No port accepts a transfer while the logic behind it is in reset.
``row<n>_ready`` and ``m_axis_tvalid`` are driven by flops and are low at
every ``core_clk`` edge at which the core domain is in reset. The core domain
enters reset at the second ``core_clk`` edge after ``core_rst_n`` falls,
through the synchronizer and the core reset register, and the two outputs
fall at the first. A beat that moves at that first edge is taken by logic
that is still running, and is then discarded with the picture that the reset
abandons. A SOFT_RESET brings both outputs low before the first edge of its
reset. The output buffer uses ``m_axis_tready`` directly, with no registered
copy. ``hreadyout`` is high with no transfer taken while the ``hclk`` domain
is in reset, from the moment ``hresetn`` falls.

A core reset or SOFT_RESET can arrive in the middle of a transfer. The block
drops what it has taken of that transfer, and the row cores must drop the rest
of it too. Each row core stops offering its open transfer, including a beat
whose valid is already high, and after the release and a new ``START`` sends
the picture again from its first transfer, header first. The block cannot tell
a stale block from a header. A row core that goes on with block 101 of its
transfer after the reset has that beat taken as a header, which sets
``INT_STATUS.header_error`` and corrupts the picture. ``ref_progress<n>``
counts from 0 again after the reset, so reference fetch restarts its bases at
0 too.

In scan test (``test_mode`` = 1) both reset synchronizers are bypassed and
every clock gate is forced open.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``row<n>_valid``
     - 1
     - in
     - ``core_clk``
     - Beat valid on row port n (n = 0..7).
   * - ``row<n>_data``
     - 272
     - in
     - ``core_clk``
     - Header or block beat.
   * - ``row<n>_ready``
     - 1
     - out
     - ``core_clk``
     - Beat accepted at a rising edge with ``row<n>_valid`` high.
   * - ``m_axis_tdata``
     - 256
     - out
     - ``core_clk``
     - Filtered block samples.
   * - ``m_axis_tkeep``
     - 32
     - out
     - ``core_clk``
     - Always ``0x3FFFFFFF`` (bytes 0 to 29 carry samples).
   * - ``m_axis_tuser``
     - 24
     - out
     - ``core_clk``
     - Block position and picture start.
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - Last beat of a slot.
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - Beat valid.
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - Beat accepted at a rising edge with ``m_axis_tvalid`` high.
   * - ``ref_progress<n>``
     - 16
     - out
     - ``core_clk``
     - Filtered CTU count of row core n, from a register.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - 
     - in
     - ``hclk``
     - AHB-Lite subordinate inputs.
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 
     - out
     - ``hclk``
     - AHB-Lite subordinate outputs.
   * - ``irq``
     - 1
     - out
     - ``hclk``
     - OR of the enabled ``INT_STATUS`` bits, from a register.
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - 
     - in
     - 
     - Scan. ``scan_en`` and ``test_mode`` are low in functional use.
   * - ``scan_out[15:0]``
     - 16
     - out
     - 
     - Scan chain outputs (0 in the RTL; the chains are stitched in layout).

Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``hclk``.

Row ports
---------

Handshake
^^^^^^^^^

A beat moves when ``row<n>_valid`` and ``row<n>_ready`` are both high at a
rising edge of ``core_clk``. Once ``row<n>_valid`` is high it stays high, with
the data unchanged, until the beat moves or a core reset drops the transfer
(see Clocks and resets). ``row<n>_ready`` may be low for any
number of cycles, and the port holds it low while another port drains. A row
core may leave gaps between beats of a transfer. It must not raise valid for a
header until it holds the whole transfer, because the header is what makes a
transfer eligible, and a granted transfer keeps the pipeline until its last
beat.

Transfers and the row-port order
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Row core n sends CTU rows n, n+8, n+16 and so on of every picture, in order. A
CTU row ``r`` is sent as ``N`` transfers, one for each CTU column ``k``. Each
transfer is one header beat followed by the block beats of its window in
raster order (block rows top to bottom, block columns left to right within a
row).

The window of transfer ``k`` covers the block columns

* ``B*k - 1`` to ``B*k + B - 2`` for 0 < k < N-1,
* ``0`` to ``B - 2`` for k = 0 (when N > 1),
* ``B*k - 1`` to ``W/4 - 1`` for k = N-1 (when N > 1),
* ``0`` to ``W/4 - 1`` when N = 1,

and the block rows ``B*r`` to ``min(B*r + B, H/4) - 1``. Each row core thus
holds back the last block column of every CTU and sends it at the head of the
next transfer. Blocks outside the picture are never sent.

Example: W = 1920, S = 64, B = 16, N = 30. Transfer 0 of a full CTU row has
15 x 16 = 240 blocks, transfers 1 to 28 have 256, transfer 29 has
17 x 16 = 272.

Block beat
^^^^^^^^^^

Sample ``i`` of a group occupies bits ``[base + 10*i + 9 : base + 10*i]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 159:0
     - ``luma``
     - 16 luma samples, raster order (i = 4*y + x).
   * - 199:160
     - ``cb``
     - 2x2 Cb samples, raster order (i = 2*y + x).
   * - 239:200
     - ``cr``
     - 2x2 Cr samples, raster order.
   * - 241:240
     - ``bs_left``
     - Boundary strength of the block's left edge (0, 1, 2).
   * - 243:242
     - ``bs_top``
     - Boundary strength of the block's top edge.
   * - 250:244
     - ``qp_left``
     - QpY of the left edge, (QpQ + QpP + 1) >> 1, two's complement.
   * - 257:251
     - ``qp_top``
     - QpY of the top edge, as above.
   * - 258
     - ``bypass``
     - This block is not filtered by deblocking or SAO (pcm with
       pcm_loop_filter_disabled_flag, or cu_transquant_bypass_flag).
   * - 259
     - ``bypass_left``
     - The same flag of the left neighbour block.
   * - 260
     - ``bypass_top``
     - The same flag of the top neighbour block.
   * - 271:261
     - reserved
     - Zero.

``bs_left`` and ``bs_top`` are 0 where the edge is not on the 8x8 luma grid,
is a picture edge, or is not filtered across a slice or tile boundary.
``qp_left`` and ``qp_top`` are don't-care where the boundary strength is 0.
The block applies chroma filtering only where the boundary strength is 2 and
the edge lies on a multiple of 16 luma samples. Each block's own boundary
strength, QP and bypass flags decide its two chroma lines of an edge. This
equals the standard's rule (one decision for each four chroma lines) when, as
in every conforming stream, bS 2, QP and the bypass flags are constant over
each aligned 8x8 luma area. A ``bypass`` flag keeps the samples of its block
unchanged by both filters on that side of every edge.

Header beat
^^^^^^^^^^^

SAO fields of one colour component (31 bits, offset ``c``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - c+1:c
     - ``type``
     - 0 not applied, 1 band offset, 2 edge offset, 3 reserved (as 0).
   * - c+6:c+2
     - ``position``
     - Band position (0 to 31) for band offset, edge class (0 to 3) in bits
       c+3:c+2 for edge offset.
   * - c+30:c+7
     - ``offset[0..3]``
     - Four 6-bit two's-complement offsets, ``offset[j]`` at
       c+12+6*j:c+7+6*j. Band offset: bands position to position+3
       (mod 32). Edge offset: edge categories 1 to 4.

The header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``ctu_x``
     - CTU column k of this transfer.
   * - 15:8
     - ``ctu_y``
     - CTU row r.
   * - 16
     - ``picture_start``
     - 1 on transfer 0 of row 0, otherwise 0.
   * - 17
     - ``deblocking_disabled``
     - slice_deblocking_filter_disabled_flag of CTU (r, k).
   * - 21:18
     - ``beta_offset_div2``
     - slice_beta_offset_div2 of CTU (r, k), two's complement.
   * - 25:22
     - ``tc_offset_div2``
     - slice_tc_offset_div2 of CTU (r, k), two's complement.
   * - 30:26
     - ``cb_qp_offset``
     - pps_cb_qp_offset, two's complement.
   * - 35:31
     - ``cr_qp_offset``
     - pps_cr_qp_offset, two's complement.
   * - 43:36
     - ``sao_avail``
     - SAO may use samples of the neighbour CTU of (r, k): bit 0 left, 1 above,
       2 right, 3 below, 4 above-left, 5 above-right, 6 below-left,
       7 below-right. 0 where the neighbour lies outside the picture or
       across a slice or tile boundary that SAO may not cross.
   * - 51:44
     - ``sao_avail_above``
     - The same for CTU (r-1, k). Zero when r = 0.
   * - 82:52
     - ``sao_y``
     - SAO of CTU (r, k), luma.
   * - 113:83
     - ``sao_cb``
     - SAO of CTU (r, k), Cb.
   * - 144:114
     - ``sao_cr``
     - SAO of CTU (r, k), Cr.
   * - 175:145
     - ``sao_above_y``
     - SAO of CTU (r-1, k), luma. Zero when r = 0.
   * - 206:176
     - ``sao_above_cb``
     - SAO of CTU (r-1, k), Cb.
   * - 237:207
     - ``sao_above_cr``
     - SAO of CTU (r-1, k), Cr.
   * - 271:238
     - reserved
     - Zero.

A vertical edge takes the slice fields (``deblocking_disabled``, the beta
and tc offsets and the chroma QP offsets) of the CTU holding its right side,
and a horizontal edge those of the CTU holding its lower side. For edge
offset, bits c+6:c+4 of ``position`` are ignored. Offsets must lie in -31 to
31; the block adds whatever value it is given. Deblocking of
an edge whose lower or right CTU has ``deblocking_disabled`` set is skipped.
SAO is not applied to a sample of a ``bypass`` block, nor to a sample whose
edge-offset neighbour lies outside the picture or in a neighbour CTU that the
``sao_avail`` bits of the CTU holding the sample mark unusable (for the
bottom block row of CTU row r-1, ``sao_avail_above``).

A header whose ``ctu_x`` and ``ctu_y`` are not the transfer that the port
expects next sets ``INT_STATUS.header_error`` within ten ``hclk`` cycles after
the port takes it. The transfer is then processed as the expected one.

Output stream
-------------

The stream is AXI4-Stream, 256 bits. ``m_axis_tvalid`` and the payload stay
unchanged until the beat is accepted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``m_axis_tdata``
     - 239:0
     - The block's filtered samples, in the layout of the block beat.
   * - ``m_axis_tdata``
     - 255:240
     - Zero.
   * - ``m_axis_tuser``
     - 9:0
     - ``bx``, block column.
   * - ``m_axis_tuser``
     - 20:10
     - ``by``, block row.
   * - ``m_axis_tuser``
     - 21
     - 1 on the first beat of a picture.
   * - ``m_axis_tuser``
     - 23:22
     - Zero.
   * - ``m_axis_tlast``
     - 
     - 1 on the last beat of a slot.

A slot is the work done for one transfer. The slot of transfer ``k`` of CTU
row ``r`` outputs the block columns ``B*k - 2`` to ``B*k + B - 3`` (from 0
when k = 0, and to ``W/4 - 1`` when k = N-1), over the block rows

* ``B*r - 1`` (the bottom block row of CTU row r-1), when r > 0,
* ``B*r`` to ``B*r + h - 2``, where ``h`` is the number of block rows of CTU
  row r,
* ``B*r + h - 1`` as well, when r = R-1,

in raster order, the row of CTU row r-1 first. Every block of the picture is
output exactly once. Slots of one CTU row come out in column order; slots of
different rows interleave in the order the scheduler grants them.

Row counters
------------

``ref_progress<n>`` counts, modulo 2^16, the CTUs of row core n whose every
sample has been accepted on the stream, from reset on and over all pictures.
It does not restart at a picture. Reference fetch keeps the count at which a
picture began for each core (the CTUs of that core in earlier pictures) and
compares against that base, so a count never has to be read as belonging to
one picture or the next.

Within one core, CTUs are counted in the order row n, n+8, ... of a picture,
and within a row in column order. CTU (r, c) with r < R-1 is counted when the
slot of transfer c+1 of row r+1 has output its last beat (the slot of
transfer N-1 also counts CTU N-1). CTU (R-1, c) of the last row is counted
with its own slots in the same way, but its counts are held back until the
same core's previous row (R-9) has been counted in full, so that the count
never covers a CTU while an earlier one is missing. The register updates one
cycle after the accepting edge of the slot's last beat.

The ``FILTERED`` registers read the same counts through a handshake and may
lag by up to eight ``hclk`` cycles. Each read returns a count that
``ref_progress<n>`` has held.

Scheduling rules seen at the ports
----------------------------------

* One row port drains at a time. After a port has taken a header, its
  ``row<n>_ready`` stays low until the scheduler grants that transfer, so
  block beats of two ports never move in the same cycle.
* Transfer c+1 of row r (c+1 < N) is granted only when row r-1 has written
  everything of its slot ``c + lag + 1`` to the stores and that slot's last
  beat has been accepted on the stream (or row r-1 has finished its row),
  where ``lag`` is the ``LAG`` register. Transfer 0 of row r needs
  row r-1's slot ``lag`` in the same way. Row 0 has no such condition.
* The draining port keeps its grant, ahead of any older row, for the next
  transfer of its CTU row when that transfer is eligible and its header has
  reached the port by the edge at which the last block leaves it. While the
  pipeline takes a beat every cycle, that is the edge after the last block's
  handshake. While the pipeline stalls, that edge can come some cycles
  later. Otherwise the oldest eligible row wins.
* A new picture starts only after every slot of the previous one has output
  its last beat and a start request is armed.

AHB-Lite registers
------------------

The block decodes the whole 4 KiB window ``haddr[11:0]``, so every address
reaches at most one register and nothing aliases (Address Decode and Aliases,
section "The Rules", rules 3 and 4). Only word accesses (``hsize`` = 2) at
aligned addresses are accepted. An access to a hole, a non-word or unaligned
access, a write to a read-only register, and a write of an illegal value all
take the two-cycle ERROR response (``hreadyout`` low with ``hresp`` high, then
both high) and change nothing. Reads of write-only registers return 0 with
OKAY. A write to PIC_WIDTH, PIC_HEIGHT, CTU_SIZE or LAG takes one wait state
while its value is checked, then completes with OKAY or the two-cycle ERROR,
because the write data arrive only in the data phase. Every other transfer
completes with zero wait states. IDLE and BUSY transfers get OKAY and do
nothing.

.. list-table::
   :header-rows: 1

   * - Region
     - Base
     - Last
     - Content
   * - identification and control
     - 0x000
     - 0x00F
     - ID, CTRL, START, SOFT_RESET
   * - picture configuration
     - 0x010
     - 0x01F
     - PIC_WIDTH, PIC_HEIGHT, CTU_SIZE, LAG
   * - status and interrupt
     - 0x020
     - 0x02F
     - STATUS, INT_STATUS, INT_ENABLE, PIC_COUNT
   * - hole
     - 0x030
     - 0x03F
     - ERROR
   * - row progress
     - 0x040
     - 0x05F
     - FILTERED0 to FILTERED7
   * - hole
     - 0x060
     - 0xFFF
     - ERROR

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x494C4601
     - Block identification.
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] ``enable``: the scheduler grants transfers only while set. A
       write reaches the scheduler within eight ``hclk`` cycles while the
       core domain is out of reset, so clearing the bit stops new grants
       within that time. A transfer that is granted, or whose header the
       draining port has already taken to follow on, still drains.
   * - 0x008
     - START
     - WO
     - 
     - Writing 1 to [0] arms one picture with a copy of the picture
       configuration taken at the write, also while the core domain is in
       reset. The picture starts once the core domain is out of reset. A
       write while a start is armed is dropped and sets
       ``INT_STATUS.start_overrun``. Writing 0 does nothing.
   * - 0x00C
     - SOFT_RESET
     - WO
     - 
     - Writing 1 to [0] resets the core domain as ``core_rst_n`` does, for 16
       ``core_clk`` cycles. ``row<n>_ready`` and ``m_axis_tvalid`` fall at
       the fourth or fifth ``core_clk`` edge after the write completes, and
       ``row<n>_ready`` rises again 17 ``core_clk`` cycles after it fell. A start request
       armed before the write is dropped. A write in the first cycles after
       ``hresetn`` or during a core reset waits and takes effect once the
       ``hclk`` side sees the core domain out of reset, unless the ``hclk``
       side first sees ``core_rst_n`` fall, which then stands for it. In scan
       test (``test_mode`` = 1) the write has no effect.
   * - 0x010
     - PIC_WIDTH
     - RW
     - 0x780
     - [12:0] luma width W, 8 to 4096, a multiple of 8.
   * - 0x014
     - PIC_HEIGHT
     - RW
     - 0x438
     - [12:0] luma height H, 8 to 4096, a multiple of 8.
   * - 0x018
     - CTU_SIZE
     - RW
     - 0x6
     - [2:0] log2 of S: 4, 5 or 6.
   * - 0x01C
     - LAG
     - RW
     - 0x1
     - [1:0] lag in CTUs, 1 to 3.
   * - 0x020
     - STATUS
     - RO
     - 0x0
     - [0] ``busy``: a picture is running. [1] ``armed``: a start request is
       waiting.
   * - 0x024
     - INT_STATUS
     - RW1C
     - 0x0
     - [0] ``picture_done``, [1] ``header_error``, [2] ``start_overrun``.
   * - 0x028
     - INT_ENABLE
     - RW
     - 0x0
     - [2:0] enables for the bits of INT_STATUS.
   * - 0x02C
     - PIC_COUNT
     - RO
     - 0x0
     - [15:0] pictures completed since reset.
   * - 0x040 + 4n
     - FILTEREDn
     - RO
     - 0x0
     - [15:0] ``ref_progress<n>`` as seen from ``hclk``.

Unused bits read 0 and ignore writes. A write with a reserved field nonzero
is legal; the value checks cover only PIC_WIDTH, PIC_HEIGHT, CTU_SIZE and
LAG.

Where requests meet
-------------------

``INT_STATUS``
  When a W1C write and a new event hit the same bit in one cycle, the bit
  stays set.

Configuration during a picture
  PIC_WIDTH, PIC_HEIGHT, CTU_SIZE and LAG may be written at any time. A
  picture uses the copy taken at the START write that armed it.

START and the picture barrier
  The core domain takes the armed request when no picture is running. When
  it is idle and out of reset, it takes a START within eight ``hclk`` cycles
  of the write. ``STATUS.armed`` clears within nine ``hclk`` cycles after the
  take. A START is taken whether or not ``CTRL.enable`` is set, and the
  picture then waits for the enable. ``STATUS.busy`` rises within nine
  ``hclk`` cycles of the picture's start and falls within nine ``hclk``
  cycles after its last beat, unless the next picture is already armed, in
  which case it may stay high. ``INT_STATUS.picture_done`` sets within nine
  ``hclk`` cycles after the picture's last beat is accepted, once for every
  picture, and ``PIC_COUNT`` counts it.

START and a core reset
  A core reset drops only a start request armed before it, that is, before
  the SOFT_RESET write or before the ``hclk`` side has seen ``core_rst_n``
  fall (see Clocks and resets). A START written during the reset stays armed,
  ``STATUS.armed`` reads 1, and the request is sent once the ``hclk`` side
  sees the core domain out of reset. Software may therefore write START right
  after a SOFT_RESET write or after ``core_rst_n`` rises, with no wait.

Events and a core reset
  A core reset keeps ``INT_STATUS``, and a ``picture_done`` or
  ``header_error`` event that the core domain raised before the reset still
  reaches it, because only ``hresetn`` clears their path. Only ``hresetn``
  therefore has a window in which core events are lost. A beat taken just
  before a core reset belongs to the picture that the reset abandons. A last
  beat that moves at the edge at which the reset brings the outputs low sets
  no ``picture_done``, and a header taken at one of the last three
  ``core_clk`` edges before the core domain enters reset sets no
  ``header_error``.

Access right after ``hresetn``
  The synchronizer holds the reset until the second ``hclk`` edge after
  ``hresetn`` rises. A transfer whose address phase ends at either of those
  two edges is not taken. It gets OKAY with no wait state and changes
  nothing.

Non-word accesses to checked registers
  A non-word or unaligned write to PIC_WIDTH, PIC_HEIGHT, CTU_SIZE or LAG
  gets the ERROR response without the value-check wait state.

Status and counter reads
  ``STATUS``, ``PIC_COUNT`` and ``FILTEREDn`` are synchronized copies and may
  lag the core domain by up to eight ``hclk`` cycles. A read returns one
  consistent value of each register.

Line store and left context
  Within the block, every line-store column is read by CTU row r before row r
  writes it, and no slot reads a column that an unfinished slot of the row
  above still has to write. Nothing of this is visible at the ports except
  the grant rule above.

Scheduler ties
  Two transfers of the same CTU row cannot both be eligible. Between rows the
  oldest row wins, so no tie remains.

Register change of ``ilf_eco1``
-------------------------------

The level ``ilf_eco1`` is the layout of ``ilf`` with one change of the
register block, made in metal and via layers on spare cells. Everything else
at the ports and registers stays as above. Software tells the two apart by
the revision in ``ID[7:0]``.

.. list-table::
   :header-rows: 1

   * - Register
     - ``ilf``
     - ``ilf_eco1``
   * - ID
     - 0x494C4601
     - 0x494C4602
   * - INT_STATUS
     - [2:0]
     - [3] ``access_error`` added, RW1C, reset 0
   * - INT_ENABLE
     - [2:0]
     - [3] added, the enable of ``access_error``, reset 0
   * - ``irq``
     - OR of the enabled bits [2:0]
     - OR of the enabled bits [3:0]

``INT_STATUS.access_error`` is set by every transfer that takes the two-cycle
ERROR response, whatever the reason: an access to a hole, a non-word or
unaligned access, a write to a read-only register, or a write of an illegal
value to PIC_WIDTH, PIC_HEIGHT, CTU_SIZE or LAG. The bit is set at the
``hclk`` edge that ends the first ERROR cycle, so a read in the transfer that
follows the erroring one returns it set. ``irq`` follows one cycle later, as
for the other bits. Transfers that complete with OKAY leave the bit as it
is, including reads of write-only registers and writes of a legal value.

Where requests meet on the new bit:

W1C write and a new error in one cycle
  A W1C write of 1 to bit 3 completes in its data phase, and the next transfer
  cannot take ERROR before its own data phase. An erroring transfer whose
  first ERROR cycle falls in the same cycle as the clearing write's data phase
  is therefore not possible from one manager, but the rule of ``INT_STATUS``
  holds for it as for the other bits: the event wins and the bit stays set.

Error on a write to INT_STATUS or INT_ENABLE
  A non-word or unaligned write to INT_STATUS or INT_ENABLE takes ERROR and
  changes neither register, so it sets bit 3 and clears nothing.

First cycle after ``hresetn``
  A transfer whose address phase ends at one of the first two ``hclk`` edges
  after ``hresetn`` rises is not taken (see above). It gets OKAY, so it does
  not set the bit even where its address would take ERROR.

IDLE and BUSY transfers
  These get OKAY and never set the bit, whatever their address and size.

``hresetn`` during an ERROR response
  The reset clears both bits and ends the response. The bit reads 0 after the
  reset whether or not it was set before.
