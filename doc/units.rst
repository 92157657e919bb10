Unit interfaces
===============

The block is one flat level. The top module ``ilf`` holds the units below and
no logic of its own beyond wiring and tie-offs. Names here are the RTL's.

Top parameters
--------------

``LANES`` is the number of luma samples filtered per cycle: 16, 8 or 4, taken
from the define ``ILF_LANES`` (16 when it is not defined). ``ilf``,
``deblock_v``, ``deblock_h``, ``line_store`` and ``sao`` stop elaboration
with a message naming the accepted values at any other value. At 8 and 4
lanes a step takes 2 or 4 cycles and ``deblock_v`` sends the step's phase and
the cycle enable (``phase``, ``phase_advance``) to ``deblock_h``,
``line_store`` and ``sao`` (doc/pipeline.rst, Fewer lanes). The ports of
``ilf`` are the same at every value.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``g_port[n].u_row_port`` (n = 0..7)
     - ``row_port``
     - core
   * - ``u_row_collect``
     - ``row_collect``
     - core
   * - ``u_scheduler``
     - ``scheduler``
     - core
   * - ``u_left_context``
     - ``left_context``
     - core
   * - ``u_deblock_v``
     - ``deblock_v``
     - core
   * - ``u_strip_delay``
     - ``strip_delay``
     - core
   * - ``u_deblock_h``
     - ``deblock_h``
     - core
   * - ``u_line_store``
     - ``line_store``
     - core
   * - ``u_sao``
     - ``sao``
     - core
   * - ``u_axis_out``
     - ``axis_out``
     - core
   * - ``u_ahb_regs``
     - ``ahb_regs``
     - hclk, core
   * - ``u_row_counters``
     - ``row_counters``
     - core

Macro instances, each inside its wrapper as ``u_macro``:

.. list-table::
   :header-rows: 1

   * - Wrapper instance
     - Wrapper
     - Macro
   * - ``u_line_store.g_luma[i].u_ram`` (i = 5 * group + bank, 0..19)
     - ``sram_256x32``
     - ``fakeram7_256x32``
   * - ``u_line_store.g_chroma[i].u_ram`` (0..9)
     - ``sram_256x32``
     - ``fakeram7_256x32``
   * - ``u_line_store.g_above[i].u_ram`` (0..4)
     - ``sram_256x64``
     - ``fakeram_256x64``
   * - ``u_left_context.g_bank[i].u_ram`` (0..4)
     - ``sram_256x32``
     - ``fakeram7_256x32``
   * - ``u_strip_delay.g_bank[i].u_ram`` (0..2)
     - ``sram_64x64_1r1w``
     - ``fakeregfile_64x64``

Other wrappers: ``clock_gate`` (kit ICG cell, ports ``clk``, ``enable``,
``test_enable``, ``gated_clk``), ``sync_2ff`` (``clk``, ``rst_n``, ``d``,
``q``; parameter ``WIDTH``), ``reset_sync`` (``clk``, ``async_rst_n``,
``test_mode``, ``rst_n``), ``handshake_cdc`` (a request/acknowledge toggle
pair carrying a ``WIDTH``-bit word from a source clock to a destination
clock, each side with its own reset and the other side's reset state).

SRAM wrappers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``sram_256x32``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[31:0]``,
       ``read_data[31:0]``. Read data appear after the edge that takes
       ``enable`` with ``write`` low, and stay until the next enabled edge.
   * - ``sram_256x64``
     - as above, 64 bits.
   * - ``sram_64x64_1r1w``
     - ``clk``, ``read_enable``, ``read_address[5:0]``, ``read_data[63:0]``,
       ``write_enable``, ``write_address[5:0]``, ``write_data[63:0]``. A read
       and a write of the same address in one cycle return the old data.

Simulation models of the three macros are the project's own, under
``models/``. The kit's fakeram models OR a write into the old word and its
fakeregfile model has other ports than its LEF, so neither is used.

Control to pipeline
-------------------

The scheduler, the collector and the row ports are the control side. The
pipeline side is ``deblock_v`` through ``axis_out`` with the stores. All
signals are on ``core_clk``; pulses are one cycle wide.

Configuration, fixed while a picture runs (from ``scheduler``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``cfg_width_blocks``
     - 11
     - W / 4.
   * - ``cfg_height_blocks``
     - 11
     - H / 4.
   * - ``cfg_ctu_log2``
     - 3
     - log2 S (4, 5, 6).
   * - ``cfg_ctu_cols``
     - 9
     - N.
   * - ``cfg_ctu_rows``
     - 9
     - R.

Beat stream (``row_collect`` to ``deblock_v``): one transfer at a time,
header first.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``beat_valid``
     - 1
     - A beat is offered.
   * - ``beat_ready``
     - 1
     - The pipeline takes it (the pipeline enable at the input).
   * - ``beat_data``
     - 272
     - Header or block beat as on the row port.
   * - ``beat_header``
     - 1
     - The beat is a header.
   * - ``beat_last``
     - 1
     - Last block beat of the transfer.
   * - ``beat_port``
     - 3
     - Row port of the transfer.

Slot descriptor (``scheduler`` to the pipeline), valid with the header beat
and held until the next header:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``slot_row``
     - 8
     - CTU row r.
   * - ``slot_col``
     - 8
     - CTU column k.
   * - ``slot_first_col``
     - 1
     - k = 0.
   * - ``slot_last_col``
     - 1
     - k = N-1.
   * - ``slot_first_row``
     - 1
     - r = 0.
   * - ``slot_last_row``
     - 1
     - r = R-1.
   * - ``slot_picture_start``
     - 1
     - First slot of a picture.

Pipeline to control:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``slot_written``
     - 1
     - Pulse: the last line-store and deblocked-above write of a slot is done.
   * - ``slot_written_port``
     - 3
     - Its port.
   * - ``slot_output_done``
     - 1
     - Pulse: the slot's last beat was accepted on the stream.
   * - ``slot_output_row``, ``slot_output_col``
     - 8, 8
     - Its CTU row and column.
   * - ``slot_output_last_col``, ``slot_output_last_row``
     - 1, 1
     - Its flags.
   * - ``pipe_empty``
     - 1
     - No beat of any slot is inside the pipeline or the output buffer.

``row_port`` to the scheduler: ``header_waiting`` (a header sits in the port
register, with its ``ctu_x`` and ``ctu_y``), ``last_beat`` (pulse on the
handshake of the last block beat of a transfer, on its own path that the
pipeline enable does not stall), and from the scheduler ``grant`` (drain this
port). ``row_collect`` carries the granted port's beats to the pipeline over
two station chains (west: ports 0-3, north: ports 4-7) that merge at the
northwest corner.

``row_counters`` takes ``slot_output_done`` with its fields and the
scheduler's configuration, and drives ``ref_progress<n>`` from registers at
the east edge.

``ahb_regs`` drives the core domain's reset ``core_reset_n`` from a register,
to every unit on ``core_clk`` as ``rst_n``. Its input of the cycle before,
``core_reset_next_n``, goes to the row ports and ``axis_out`` as
``rst_next_n``, where it clears the registered ready and valid one edge
ahead of the reset.

Latency points
--------------

The two fixed latencies are measured between these registers, which keep
their names through synthesis:

* last beat to counter: from the edge that accepts the last block beat at
  ``row<n>`` to the edge that updates ``u_scheduler.received[n]``, at most 4
  cycles;
* line-store read: from the edge that loads the slot descriptor into the
  scheduler's registers (``u_scheduler.slot_row``, the start of the slot's
  line-store reads) through ``u_line_store.read_address_q`` (the address
  register), the address station, the SRAM and the data station, to the edge
  that loads the line-store data into ``u_deblock_h.above_q`` (the filter
  input register), farthest bank, at most 6 cycles. The count is taken from
  the cycle in which the scheduler issues the read of a block column to the
  cycle in which that column's data is in ``above_q``.
