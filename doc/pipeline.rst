Filter pipeline
===============

The pipeline takes one transfer at a time from the collector and turns it into
one output slot. It is built from seven units: ``deblock_v``, ``strip_delay``,
``deblock_h``, ``line_store``, ``left_context``, ``sao`` and ``axis_out``. All
of them run on ``core_clk`` and advance together on one enable,
``pipe_enable``, which ``deblock_v`` drives. These notes describe the design
at ``LANES`` = 16, where a step is one core cycle, and section Fewer lanes
gives what changes at 8 and 4.

Steps
-----

A step is one cycle with ``pipe_enable`` high. ``deblock_v`` holds the slot
sequencer, which turns each transfer into a fixed list of steps:

* one header step, which takes the header beat,
* ``h`` input rows (the block rows of the transfer) of ``sw`` steps each, the
  first ``ww`` of which take one block beat each, in window order,
* for the last picture row only, one drain row of ``sw`` steps that take no
  beat.

``ww`` is the window width of the transfer in block columns. ``sw`` is
``ww`` + 1 for the last transfer of a CTU row and ``ww`` otherwise, and never
less than 8. The extra step of the last transfer outputs the picture's last
block column, whose right neighbour does not exist. The minimum of 8 only
applies at S = 16 and at the first transfer of a row at S = 32; it gives the
strip delay and the left-context port the spacing they need, and costs
nothing at S = 64. At S = 64 a middle transfer is 257 steps, the last
transfer of a row 1 + 16 x 18 steps and a slot of the last picture row 1 + 17
x 16 steps.

Between slots, when no header is waiting but steps of a finished slot are
still inside the pipeline, the sequencer issues idle steps that carry no data
so that the tail drains. A gap in the middle of a transfer never produces an
idle step. It holds ``pipe_enable`` low instead, because the stores rely on
every row of a slot having exactly ``sw`` steps.

``pipe_enable`` is high when the output buffer has room and the sequencer can
move: it needs a beat if the next step takes one, a header or a slot still
in flight between slots, and nothing during the drain row or the idle steps
at row ends. It is formed from flops only (the input skid, the sequencer
state, the output buffer count) and drives the clock gates of every pipeline
register. While ``rst_n`` is low every clock-gate enable is forced on.

At S = 64 and 1920 x 1080 the slots of a CTU row take 30 x 257 + 16 steps,
and the 17th CTU row, of 14 block rows, outputs 15 block rows a slot. A
simulation of the pipeline units alone, with a driver that grants the next
transfer as soon as the lag rule allows and never stalls the output, measured
256.6 cycles per CTU over the picture, before the scheduler's own cost of row
changes.

``LANES`` is a parameter of ``deblock_v``, ``deblock_h``, ``line_store`` and
``sao``. At 8 and 4 lanes a step takes 2 or 4 core cycles (Fewer lanes).

Block positions
---------------

Within slot (r, k) the step (i, j) of an input row takes the block at column
``x = X0 + j`` and row ``y = B r + i``, where ``X0`` = ``B k - 1`` (0 when k =
0). The block that leaves the pipeline for that step is the one left of it,
at column ``x - 1`` and row ``y - 1``, because its SAO needs the deblocked
right neighbour and the deblocked row below. So the output lags the input by
one block column and one block row in addition to the block column that the
row cores hold back. No block leaves for the steps at j = 0 when k = 0, for
input row 0 when r = 0, and for the steps past the last output column.

Stage table
-----------

Stage n holds the step that was issued n steps earlier. Every unit takes the
step's tag at the stages it needs from the bus ``stage_tag``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Content
   * - skid
     - ``deblock_v``
     - two-entry input skid buffer; ``beat_ready`` comes from its count
   * - 0
     - ``deblock_v``
     - sequencer register: tag, beat; line-store read address is formed
   * - 1
     - ``deblock_v``, ``line_store``
     - previous block (the p side of the vertical edge); ``read_address_q``
   * - 2
     - ``line_store``
     - luma and chroma read address station; the banks are read at its end
   * - 1 to 3
     - ``deblock_v``
     - vertical-edge kernels (analysis, decision, first sum)
   * - 3
     - ``deblock_h``
     - strip-delay read issued at the end of the stage
   * - 4
     - ``deblock_v``, ``line_store``
     - held q result of the previous pair; line-store data station
   * - 5
     - ``deblock_v``, ``deblock_h``
     - vertically filtered block (``vertical_block``), or in the header step
       the rerun block; ``above_q``, the p side from the line store or the
       strip delay
   * - 6 to 8
     - ``deblock_h``
     - horizontal-edge kernels
   * - 9
     - ``deblock_h``, ``line_store``, ``left_context``
     - horizontally filtered block (``horizontal_block``), deblocked-above
       line (``above_line``), left-context entries; stores are written from
       here
   * - 10
     - ``sao``
     - three-column window with the lines above and below, and the SAO
       fields of the window's CTU
   * - 11
     - ``sao``
     - offset choice inside ``sao_lane``
   * - 12
     - ``sao``
     - output block (``sao_block``); pushed into the output buffer at the end
       of the stage

From the edge that takes a beat into stage 0 to the edge that pushes the
block left of it into the output buffer there are 13 steps. The output buffer
adds one cycle and the input skid one cycle at full rate.

Line-store latency
^^^^^^^^^^^^^^^^^^

Every line-store read of a slot is issued by the sequencer, when the step of
its block column enters stage 0. The header step issues the read of the
deferred column B k - 2, and the steps of input row 0 the window columns. The
read then passes ``u_line_store.read_address_q`` (stage 1), the address
station (2), the bank, the data station (4) and ``u_deblock_h.above_q`` (5).

.. list-table::
   :header-rows: 1

   * - From the edge that
     - To the edge that loads ``above_q``
   * - loads ``read_address_q``
     - 4 cycles
   * - loads the step into stage 0
     - 5 cycles
   * - accepts the header beat into the skid buffer, sequencer waiting
     - 6 cycles

The last row is the case that the six-cycle budget is measured on when the
scheduler loads ``slot_row`` in the same edge as the pipeline accepts the
header (``beat_valid``, ``beat_ready`` and ``beat_header``). A descriptor
loaded earlier, while the header is still in the collector stations, adds
those cycles. The farthest bank has no spare cycle for a second station on
this count.

Fewer lanes
-----------

At 8 and 4 lanes (``PHASES`` = 16 / ``LANES`` = 2 or 4) a step still is one
cycle with ``pipe_enable`` high, and the stage table, the tag and every unit
that acts once a step are as above. The filter kernels are shared across the
cycles of the step instead.

* A phase counter in ``deblock_v`` (``g_phases.phase_q``) runs from 0 to
  ``PHASES`` - 1 and waits in its last phase until the step can be taken.
  ``pipe_enable`` is the 16-lane enable (``step_ready``) in the last phase.
  ``phase_advance`` is high in every cycle that is not a stall, a stall being
  a cycle of the last phase without the step. The core reset clears the
  counter, so a reset in any phase starts the next step at phase 0.
* Each kernel (luma edge, chroma edge, SAO lanes) takes group g of its work in
  phase g: 4 / ``PHASES`` lines of the luma segment, 4 / ``PHASES`` of the
  four chroma (component, line) pairs in one chroma kernel, and 24 /
  ``PHASES`` SAO samples (lane s takes sample ``PHASES`` s + g). Its inputs
  come from step registers that hold still for the whole step.
* The kernel registers and the collectors (``group_collect``) run on a clock
  gate enabled by ``phase_advance``. A stall therefore freezes the stream,
  and every timing relation is that of the stall-free schedule.
* ``group_collect`` delays group g by ``STAGES`` (``PHASES`` - 1) +
  ``PHASES`` - 1 - g cycles, so that the whole step's result is at the
  consumer register (``held_q`` and ``vertical_q``, ``block_q`` and
  ``next_q``, ``sao_block_q``) at the same step edge as at 16 lanes.
* The luma decision of a segment reads lines 0 and 3. Their terms are formed
  once a step from the whole segment and enter the kernel's analysis
  register in every phase, beside the group's own lines.

.. list-table::
   :header-rows: 1

   * - Kernel
     - 16 lanes
     - 8 lanes
     - 4 lanes
   * - luma edge, lines a cycle
     - 4
     - 2
     - 1
   * - chroma edge kernels, pairs a cycle each
     - 2 kernels, 2
     - 1 kernel, 2
     - 1 kernel, 1
   * - SAO lanes
     - 24
     - 12
     - 6

The line-store read must still reach ``above_q`` within 6 core cycles of the
edge that issues it. Below 16 lanes it is issued later and its path advances
in every cycle that is not a stall, so the 16-lane stations are kept.

.. list-table::
   :header-rows: 1

   * - Edge (stall-free)
     - 8 lanes
     - 4 lanes
   * - issue: the step enters stage 3 (8 lanes) or 4 (4 lanes) and
       ``read_address_q`` loads from the tag of the stage before
     - 0
     - 0
   * - address station (``station_address_q``), valid for one cycle
     - 1
     - 1
   * - bank read (a stall delays it, the valid holds)
     - 2
     - 2
   * - data station (``luma_station_q``, ``chroma_station_q``), selected by
       the station's group
     - 3
     - 3
   * - ``u_deblock_h.above_q``, at the step entering stage 5
     - 4
     - 4

The data station loads once a step in a fixed phase (0 at 8 lanes, 2 at 4)
and ``above_q`` takes it at the end of that step, one step before the next
read's data arrives. The header step issues its read in the same way, so a
header read also takes 4 cycles. Counted from the scheduler's descriptor, a
read takes 12 cycles at 8 lanes and 22 at 4, because the step spends two or
three steps in the stages before the one that issues it. The budget counts
from the read's issue, as at 16 lanes, where the read is issued by the
sequencer's stage 0 and the descriptor is loaded with the header.

Tag
---

``stage_tag`` is ``logic [12:0][66:0]``, index n for stage n. Bit fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``busy``
     - The step belongs to a slot (header, block or padding step).
   * - 1
     - ``header``
     - Header step. Downstream units load their copy of the slot fields
       here, and the left context and line store treat it as the deferred
       column of input row 0.
   * - 2
     - ``block``
     - A block beat was taken (i < h and j < ww).
   * - 3
     - ``emit``
     - A block leaves the pipeline for this step.
   * - 4
     - ``output_last``
     - It is the last block of the slot (TLAST).
   * - 5
     - ``output_first``
     - It is the first block of the picture.
   * - 6
     - ``slot_last``
     - Last step of the slot.
   * - 7
     - ``row_first``
     - i = 0.
   * - 8
     - ``row_last``
     - i = h - 1, the last input row.
   * - 9
     - ``row_drain``
     - i = h, the drain row of the last picture row.
   * - 10
     - ``col_first``
     - j = 0.
   * - 11
     - ``col_last``
     - j = ww - 1, the last window column.
   * - 12
     - ``col_before_last``
     - j = ww - 2.
   * - 17:13
     - ``row``
     - i.
   * - 22:18
     - ``col``
     - j.
   * - 32:23
     - ``x``
     - Block column of the input, X0 + j.
   * - 43:33
     - ``y``
     - Block row of the input, B r + i.
   * - 46:44
     - ``port``
     - Row port of the slot.
   * - 47
     - ``first_col``
     - k = 0.
   * - 48
     - ``last_col``
     - k = N - 1.
   * - 49
     - ``first_row``
     - r = 0.
   * - 50
     - ``last_row``
     - r = R - 1.
   * - 58:51
     - ``slot_row``
     - r.
   * - 66:59
     - ``slot_col``
     - k.

``slot_header`` is the header beat's bits 237:0, loaded when the header step
enters stage 0 and held until the next one. A unit that needs header fields
later copies them when the header step reaches its stage. The shortest slot
is longer than the 12 stages, so the copy always sees its own slot.

Stores
------

Strip delay
^^^^^^^^^^^

The strip delay holds one block row of the slot, one entry per step column j.
Stage 3 reads entry j and stage 9 writes it, so a read always sees the row
above. For an input row of odd index the entry receives the vertically
filtered block unchanged, and for an even row the q result of the horizontal
edge, which is final. The read therefore gives either the p side of the next
edge or a finished block for the output.

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Content
     - Storage
   * - 159:0
     - luma, block layout
     - three ``sram_64x64_1r1w`` (bits 191:0)
   * - 160
     - ``bypass`` of the block
     -
   * - 161
     - ``bypass_left`` of the block (the deferred column's flag at j = 0)
     -
   * - 191:162
     - zero
     -
   * - 271:192
     - chroma, block layout
     - flop file of 18 entries

Read and write of one entry are at least one step apart because every row
has at least 8 steps. The longest row has 18 steps (the last transfer of a
row at S = 64), so the chroma file has 18 entries for the 64 addresses of
the macros. Its read selects an entry by the full 6-bit address and returns
zero for addresses 18 and above, which never occur.

Line store
^^^^^^^^^^

The line store keeps, for every block column, the bottom block row of the last
CTU row that wrote it, vertically filtered only, and the deblocked line above
it.

.. list-table::
   :header-rows: 1

   * - Banks
     - Word
     - Address
   * - ``g_luma[5 g + b]``
     - bank b holds bits 32 b + 31 : 32 b of the luma block of column x with
       x mod 4 = g
     - x / 4
   * - ``g_chroma[5 g + b]``
     - Cb and Cr of columns 2 m and 2 m + 1 (Cb of 2 m in bits 39:0, Cb of
       2 m + 1 in 79:40, Cr in 119:80 and 159:120), m mod 2 = g
     - x / 4
   * - ``g_above[b]``
     - four columns of 80 bits (luma line S - 5 in bits 39:0, Cb then Cr of
       line S/2 - 3 in 59:40 and 79:60), column x mod 4 at 80 (x mod 4)
     - x / 4

Reads happen in input row 0 of a slot. The luma and chroma banks are read for
the column of every step, and for column B k - 2 in the header step, which
feeds the rerun of the CTU-edge filter for the deferred column. The
deblocked-above banks are read in the header step (except at k = 0, which
has no deferred column) and whenever the column starts a new word. Writes
happen in the last input row for the columns of the output window: the
window columns up to the last output column and, from the left context, the
deferred column B k - 2. A deblocked-above word is written
when its last column arrives. The first and last word of a window hold two
columns that belong to other slots, so those are merged from the words read
in input row 0. The previous slot of the same row writes the first word late
in its last input row, which can be after this slot has read it. When the
last word written has that address and port, its two columns are taken
instead of the read ones. No other row can write that word in between,
because the lag rule keeps row r + 1 at least two transfers behind.

Every bank group has a one-word write buffer. Reads take the bank when they
need it and a buffered write goes in the next free cycle, which is at most
three cycles later. The write buffers drain whether or not ``pipe_enable`` is
high, so every bank output goes through a hold register (``read_hold``) that
catches data read just before the enable drops.

A buffer must drain before its group is loaded again. The deblocked-above
buffer is loaded at the end of each word and at the last output column,
which can be only two steps apart (columns B k + B - 5 and B k + B - 3).
Its reads are therefore never on two steps in a row. The header read of a
slot at k = 0 would be, because it comes right before the read of column 0,
and it is not issued: that slot has no deferred column. With it, a slot at
k = 0 that follows a middle slot of another row with no idle step held the
write of column B k + B - 5 until the next load and lost it (S = 32, under
output stalls). The assertion ``pending_overflow`` checks every buffer.

``slot_written`` pulses once the slot's last step has left stage 9 and every
write buffer is empty.

Left context
^^^^^^^^^^^^

The left context keeps, for each row port, what the next transfer of that row
needs from the current one. The five banks give each port 32 addresses of 160
bits, two per block row i of the CTU row:

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Content
   * - 32 p + 2 i
     - 159:0
     - luma of the deferred column B k + B - 2. For i = 0 it is taken before
       the CTU-edge filter, for the last input row after the vertical
       filter, otherwise deblocked.
   * - 32 p + 2 i + 1
     - 79:0
     - chroma of the deferred column, deblocked
   * -
     - 159:80
     - right sample column of column B k + B - 3 (luma 4 lines in 119:80,
       Cb and Cr of both chroma lines in 159:120), deblocked

The entry of row i is read at the end of stage 6 (odd address) and stage 7
(even address) of step (i, 0), and appears at stage 9 as ``deferred_fresh``.
Each read is decided one step ahead, so the bank address comes from a flop. It moves to ``deferred_held`` for
the whole of the next row, where it is the SAO centre column. The rows of a
slot are written after their data pass stage 5 or stage 9. Writes wait in
four one-word buffers (two fed at stage 5, two at stage 9) and go in cycles
without a read, whether or not ``pipe_enable`` is high, so the bank output has
a hold register as in the line store. Per row at most two reads and four
writes meet the port, which the minimum of 8 steps a row covers.

Per port, registers hold the rest:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - previous header
     - 221
     - header bits 237:17 of the port's last transfer (slice and SAO fields
       of CTU k - 1 and of the CTU above it)
   * - left column
     - 80
     - right sample column of block (B k - 3, B r - 1), deblocked
   * - left above
     - 30
     - the deblocked-above sample (luma, Cb, Cr) of column B k - 3, which the
       previous slot has overwritten
   * - rerun controls
     - 11
     - ``bs_top``, ``qp_top``, ``bypass_top`` and ``bypass`` of block
       (B k - 2, B r)
   * - deferred chroma p0
     - 40
     - Cb and Cr of chroma line S r / 2 - 1 of column B k - 2 after the
       CTU-edge filter

The deferred column's luma at the CTU top edge is not stored after the
filter. The header step reruns the luma edge filter with the p side from the
line store and the q side from the left context, which gives the row above
and block row 0 of the deferred column again. Chroma keeps its filtered p0
line in the port register instead, so the chroma filter needs no rerun.

Output buffer
^^^^^^^^^^^^^

``axis_out`` has a two-entry buffer. ``output_room`` is high while it holds
fewer than two blocks, which is all the pipeline needs because a step pushes
at most one. The buffer pops on ``m_axis_tvalid`` and ``m_axis_tready`` at the
port, so no registered copy of ``m_axis_tready`` is kept. Every stream
output comes straight from a flop. ``m_axis_tvalid`` is the flop
``valid_q``, which folds in ``rst_next_n`` and so is low at every edge at
which ``axis_out`` is in reset (the first edge of a pin reset is described
with the row ports in the control notes). TLAST and TUSER come from the head
entry, whose ``last`` and ``user`` fields are reset, so both are known from
the first reset on. The data fields have no reset.

Ports
-----

Signals that every unit has (``strip_delay`` has no ``pipe_enable`` and
``axis_out`` no ``test_mode``):

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - ``core_clk``
   * - ``rst_n``
     - 1
     - in
     - core reset, active low (``core_reset_n`` of ``ahb_regs``)
   * - ``test_mode``
     - 1
     - in
     - forces the clock gates open
   * - ``pipe_enable``
     - 1
     - in (out of ``deblock_v``)
     - the step enable
   * - ``phase``, ``phase_advance``
     - 2, 1
     - in (out of ``deblock_v``) at ``deblock_h``, ``line_store`` and ``sao``
     - phase of the step and the cycle enable of the shared kernels; 0 and
       ``pipe_enable`` at 16 lanes

deblock_v
^^^^^^^^^

Parameter ``LANES`` (16, 8 or 4).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``cfg_width_blocks``, ``cfg_height_blocks``
     - 11, 11
     - in
     - scheduler
   * - ``cfg_ctu_log2``
     - 3
     - in
     - scheduler
   * - ``beat_valid``, ``beat_data``, ``beat_header``, ``beat_port``
     - 1, 272, 1, 3
     - in
     - collector
   * - ``beat_ready``
     - 1
     - out
     - collector
   * - ``slot_row``, ``slot_col``
     - 8, 8
     - in
     - scheduler
   * - ``rerun_luma``, ``rerun_control``
     - 160, 11
     - in
     - ``left_context``, combinational in stage 4 of the header step
   * - ``slot_first_col``, ``slot_last_col``, ``slot_first_row``,
       ``slot_last_row``, ``slot_picture_start``
     - 1 each
     - in
     - scheduler
   * - ``output_room``
     - 1
     - in
     - ``axis_out``
   * - ``pipe_enable``
     - 1
     - out
     - every pipeline unit
   * - ``pipeline_idle``
     - 1
     - out
     - ``axis_out``
   * - ``stage_tag``
     - 13 x 67
     - out
     - every pipeline unit
   * - ``slot_header``
     - 238
     - out
     - ``deblock_h``, ``left_context``, ``sao``
   * - ``vertical_block``
     - 240
     - out
     - ``deblock_h``, ``left_context``
   * - ``vertical_control``
     - 21
     - out
     - ``deblock_h``, ``left_context`` (beat bits 260:240 of the block)

The slot descriptor is sampled with the header beat when the beat enters the
skid buffer, so the scheduler may change it as soon as the header has been
taken. ``beat_ready`` comes from the skid count alone. ``beat_last`` and the
column and row counts are not needed, because the sequencer knows the length
of every transfer.

strip_delay
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``strip_read_enable``, ``strip_read_address``
     - 1, 6
     - in
     - ``deblock_h`` (the enable already contains ``pipe_enable``)
   * - ``strip_read_data``
     - 272
     - out
     - ``deblock_h``
   * - ``strip_write_enable``, ``strip_write_address``,
       ``strip_write_data``
     - 1, 6, 272
     - in
     - ``deblock_h``

deblock_h
^^^^^^^^^

Parameter ``LANES`` (16, 8 or 4).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``stage_tag``, ``slot_header``
     - 13 x 67, 238
     - in
     - ``deblock_v``
   * - ``vertical_block``, ``vertical_control``
     - 240, 21
     - in
     - ``deblock_v``
   * - ``above_luma``, ``above_chroma``
     - 160, 80
     - in
     - ``line_store``
   * - ``previous_slice``
     - 19
     - in
     - ``left_context``
   * - ``deferred_chroma_p0``
     - 40
     - in
     - ``left_context``
   * - ``strip_read_enable``, ``strip_read_address``
     - 1, 6
     - out
     - ``strip_delay``
   * - ``strip_read_data``
     - 272
     - in
     - ``strip_delay``
   * - ``strip_write_enable``, ``strip_write_address``,
       ``strip_write_data``
     - 1, 6, 272
     - out
     - ``strip_delay``
   * - ``horizontal_block``
     - 240
     - out
     - ``line_store``, ``left_context``, ``sao``
   * - ``horizontal_next``
     - 240
     - out
     - ``line_store``, ``left_context``, ``sao``
   * - ``horizontal_control``
     - 2
     - out
     - ``sao`` (bit 0 ``bypass`` of ``horizontal_block``, bit 1 ``bypass``
       of the deferred column of this row)

line_store
^^^^^^^^^^

Parameter ``LANES`` (16, 8 or 4).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``stage_tag``
     - 13 x 67
     - in
     - ``deblock_v``
   * - ``horizontal_block``, ``horizontal_next``
     - 240, 240
     - in
     - ``deblock_h``
   * - ``deferred_fresh``, ``deferred_held``
     - 320, 320
     - in
     - ``left_context``
   * - ``above_luma``, ``above_chroma``
     - 160, 80
     - out
     - ``deblock_h``
   * - ``above_line``
     - 80
     - out
     - ``left_context``, ``sao``
   * - ``slot_written``, ``slot_written_port``
     - 1, 3
     - out
     - scheduler

left_context
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``stage_tag``, ``slot_header``
     - 13 x 67, 238
     - in
     - ``deblock_v``
   * - ``vertical_block``, ``vertical_control``
     - 240, 21
     - in
     - ``deblock_v``
   * - ``horizontal_block``, ``horizontal_next``
     - 240, 240
     - in
     - ``deblock_h``
   * - ``above_line``
     - 80
     - in
     - ``line_store``
   * - ``rerun_luma``, ``rerun_control``
     - 160, 11
     - out
     - ``deblock_v`` (``rerun_control`` is ``bs_top``, ``qp_top``,
       ``bypass_top``, ``bypass`` from bit 0)
   * - ``previous_slice``
     - 19
     - out
     - ``deblock_h`` (header bits 35:17 of the port's previous transfer)
   * - ``deferred_chroma_p0``
     - 40
     - out
     - ``deblock_h``
   * - ``previous_sao``
     - 202
     - out
     - ``sao`` (header bits 237:36 of the port's previous transfer)
   * - ``left_column``, ``left_above``
     - 80, 30
     - out
     - ``sao``
   * - ``deferred_fresh``, ``deferred_held``
     - 320, 320
     - out
     - ``line_store``, ``sao``

sao
^^^

Parameter ``LANES`` (16, 8 or 4).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``cfg_width_blocks``, ``cfg_height_blocks``, ``cfg_ctu_log2``
     - 11, 11, 3
     - in
     - scheduler
   * - ``stage_tag``, ``slot_header``
     - 13 x 67, 238
     - in
     - ``deblock_v``
   * - ``horizontal_block``, ``horizontal_next``, ``horizontal_control``
     - 240, 240, 2
     - in
     - ``deblock_h``
   * - ``above_line``
     - 80
     - in
     - ``line_store``
   * - ``previous_sao``, ``left_column``, ``left_above``
     - 202, 80, 30
     - in
     - ``left_context``
   * - ``deferred_fresh``, ``deferred_held``
     - 320, 320
     - in
     - ``left_context``
   * - ``sao_block``
     - 240
     - out
     - ``axis_out``

axis_out
^^^^^^^^

``axis_out`` has ``clk``, ``rst_n`` and ``pipe_enable`` but no clock gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connects to
   * - ``rst_next_n``
     - 1
     - in
     - ``ahb_regs`` (``core_reset_next_n``, ``rst_n`` of the next cycle)
   * - ``stage_tag``
     - 13 x 67
     - in
     - ``deblock_v``
   * - ``sao_block``
     - 240
     - in
     - ``sao``
   * - ``pipeline_idle``
     - 1
     - in
     - ``deblock_v``
   * - ``output_room``
     - 1
     - out
     - ``deblock_v``
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tvalid``
     - 256, 32, 24, 1, 1
     - out
     - block ports
   * - ``m_axis_tready``
     - 1
     - in
     - block port
   * - ``slot_output_done``
     - 1
     - out
     - scheduler, ``row_counters``
   * - ``slot_output_row``, ``slot_output_col``
     - 8, 8
     - out
     - scheduler, ``row_counters``
   * - ``slot_output_last_col``, ``slot_output_last_row``
     - 1, 1
     - out
     - scheduler, ``row_counters``
   * - ``pipe_empty``
     - 1
     - out
     - scheduler
