Testbench
=========

The top-level testbench ``ilf_tb`` plays the eight row cores, the frame-store
writer and the AHB-Lite master around one instance of ``ilf`` (named ``dut``),
and checks what the interface specification fixes at the ports and registers.
It was written from that specification and the case-file format alone, so it
knows nothing of the units inside the block. It reads the reference-model
cases under ``tests/cases/``, replays their pictures as often as a run asks,
and compares every output sample with ``expected.hex``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/ilf_tb_pkg.sv``
     - Picture geometry (transfer windows, slot rectangles), register map,
       random numbers and the error count.
   * - ``tb/ilf_tb_row_core.sv``
     - One row core. It replays its port's beats with the gaps and delays a
       run asks for.
   * - ``tb/ilf_tb_stream_check.sv``
     - Scoreboard of the output stream, the grant rules seen at the row ports,
       and a model of ``ref_progress<n>``.
   * - ``tb/ilf_tb.sv``
     - Clocks, resets, the AHB master with a second subordinate on the bus,
       the register model and the tests.

A run ends with ``BENCH PASS`` as its last line only when no check failed.
Otherwise it prints every failure as an ``ERROR`` line (the first 25 in
full), then ``BENCH FAIL`` with the first failure, and raises one
``$error``. A run stops early after 50 errors, when the output stops moving
for 30,000 core cycles, or when it passes a cycle limit set from the case
size.

Running
-------

``make bench`` builds the bench once with Verilator, with the options that
sign-off uses, and runs it once for each entry of ``bench.plusargs`` in
``design.json`` and then for each extra run of ``mk/bench.mk``, adding
``+period_ns`` of the first clock. The sign-off command takes at most 12 runs,
all from ``design.json``, so run 13 is an extra run, which ``make bench`` and
CI run but the sign-off bench, coverage and mutant checks do not. It prints the
verdict and processor time of every run and the total. The runs of
``design.json``, which the sign-off bench runs, must stay under 40 s together;
the extra runs come on top of that. ``make bench-sim`` repeats the same runs in the simulator, four-state.
Logs go to ``build/bench/``. Both simulators give the same cycle counts, because each
process draws from its own xorshift generator seeded from ``+seed``.
``make bench-reset-hazard`` runs the bad case of run 13 (see Resets inside a
transfer).

The bench takes ``LANES`` from the define ``ILF_LANES`` of the level's design
file, as the RTL does, and never overrides a parameter. ``make bench
LEVEL=ilf_l8`` (or ``DESIGN=designs/ilf_l8.json``) builds it with that
level's defines in ``build/bench_ilf_l8/`` and runs that file's runs, and
the same holds for ``ilf_l4``. Every time-out that counts cycles is scaled by
the cycles a step (``STEP_CYCLES`` = 16 / ``LANES``). ``designs/ilf_l8.json``
has the twelve runs of ``design.json``. At 4 lanes the pipeline is four times
slower, so ``designs/ilf_l4.json`` shrinks the repeat counts of three short
cases (run 1 and run 12 to ``+repeat=1``, run 8 to ``+repeat=7``). The
1920x1080 workload, the 4096-wide case and the 17-row case stay whole at
every value, because the first measures the goal and the others are the
size limits.

.. list-table::
   :header-rows: 1

   * - Runs 1 to 12, processor time
     - 16 lanes
     - 8 lanes
     - 4 lanes
   * - ``make bench``, lightly loaded machine
     - 9.9 s
     - 15.0 s
     - 21.7 s
   * - sign-off bench, ``--only design,bench -j 4``
     - 13.8 s
     - 24.5 s
     - 25.9 to 36.5 s
   * - ``FIGURE ctu_cycles`` (run 7)
     - 258.65
     - 517.04
     - 1,034.07

The 4-lane total is within the 40 s of the sign-off bench with little margin
when the machine is loaded.

At 8 and 4 lanes ``make bench`` adds run 14,
``+test=soft_reset_sweep +case=tests/cases/s64_small +gaps=10 +stalls=20
+seed=14``. It times each SOFT_RESET from the last output push, which marks
the end of a step, so that the reset reaches the core domain at each offset
within the step, first with the stream always ready and then under random
``m_axis_tready`` stalls. After each reset it checks a quiet stretch of at
least 16 cycles, that no port accepts a transfer once the reset has reached
the ports, that STATUS reads 0 and that the next picture comes out exact.
The phase is not visible at the ports, so ``make bench-phase`` runs the sweep
and the other core-reset runs (``core_reset``, ``reset_min``,
``reset_mid_transfer``) in ``ilf_phase_tb``, a wrapper of our own outside the
sign-off bench that reads ``u_deblock_v.phase`` and the core domain's reset.
It fails a run where a port accepts while the core domain is in reset, and
the sweep when a phase was never hit at a reset start. At 8 lanes each of the
two phases was hit twice, at 4 lanes each of the four. ``make
bench-phase-bad-case`` skips one offset and must see the sweep fail with
``soft reset start in step phase 0 was never hit``.

Every level then adds four runs on ``tests/cases/s32_partial`` at lag 1,
runs 14 to 17 at 16 lanes and 15 to 18 at 8 and 4 lanes (see START near a
core reset and Events near a core reset). Each test runs once with ``hclk``
at 400 MHz and once at 262.5 MHz:

* ``+test=start_near_reset +case=tests/cases/s32_partial +lag=1 +seed=15``
* ``+test=start_near_reset +case=tests/cases/s32_partial +lag=1
  +hclk_ns=3.8095 +seed=16``
* ``+test=event_near_reset +case=tests/cases/s32_partial +lag=1 +seed=17``
* ``+test=event_near_reset +case=tests/cases/s32_partial +lag=1
  +hclk_ns=3.8095 +seed=18``

In ``make bench`` at 16 lanes, with a load average of about 11, the two
``event_near_reset`` runs took 0.7 s of processor time each and the two
``start_near_reset`` runs 1.7 s. At 4 lanes they took 2.1 to 2.3 s and 5.6
to 6.3 s, and the total of the 18 runs was 40.7 s.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - ``stream`` (default), ``workload``, ``row_change``, ``ahb``,
       ``core_reset``, ``hreset``, ``reset_min``, ``stress``,
       ``reset_mid_transfer``, ``soft_reset_sweep``, ``start_near_reset``
       or ``event_near_reset``.
   * - ``+case=DIR``
     - Case folder, relative to the project root.
   * - ``+seed=N``
     - Seed of every random choice, and of the ``hclk`` phase.
   * - ``+period_ns=X``
     - ``core_clk`` period.
   * - ``+hclk_ns=X``
     - ``hclk`` period, 2.5 ns when not given.
   * - ``+repeat=N``
     - Replays of the case's pictures, back to back.
   * - ``+pictures=N``
     - Plays only the first N pictures of the case.
   * - ``+rounds=N``, ``+sweep_skip=K``
     - Rounds of the SOFT_RESET sweep, and an offset that the sweep leaves
       out (its bad case).
   * - ``+gaps=P``, ``+gap_max=N``
     - Percent of row-port beats followed by a gap of 1 to N cycles.
   * - ``+last_gaps=P``
     - Percent of transfers with a gap of up to 4N cycles before their last
       beat.
   * - ``+stalls=P``, ``+stall_max=N``
     - Percent of cycles that start a ``m_axis_tready`` stall of up to N
       cycles.
   * - ``+last_stalls=P``, ``+last_stall_max=N``
     - Percent chance of a stall of up to N cycles while a slot's last three
       beats are due.
   * - ``+delay_max=N``
     - Idle cycles before each header, up to N, on every port.
   * - ``+header_wait=N``
     - Exactly N idle cycles between the last block beat of a transfer and
       the next header, on every port, in place of ``+delay_max``.
   * - ``+slow=MASK``, ``+slow_max=N``
     - The same delay, up to N, on the ports of the hex mask. When the mask
       holds the core of row R-8 but not that of row R-1, that core also
       keeps the last transfer of row R-8 back (see Row counters).
   * - ``+lag=N``
     - Schedules the case with another ``LAG``. The filtered samples do not
       depend on it.
   * - ``+bad_header=N``
     - Corrupts ``ctu_x`` of transfer N of port 0.
   * - ``+config_noise=1``
     - Writes other legal picture sizes, CTU sizes and lags while pictures
       run and while one is armed.
   * - ``+enable_toggle=1``
     - Clears ``CTRL.enable`` now and then for a while.
   * - ``+no_restart``, ``+no_restart=pin``, ``+no_restart=soft``
     - In ``reset_mid_transfer``, the row cores keep their open transfer
       through both resets, through ``core_rst_n`` alone or through
       ``SOFT_RESET`` alone. The run must then fail.

``stress`` sets heavy defaults for the gap, stall, delay, noise and enable
options (50% gaps, 40% stalls, 60% stalls at slot ends of up to 30 cycles),
which other plusargs may still change.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Covers
     - Finding
   * - 1
     - ``+test=stream +case=tests/cases/s64_small +repeat=2 +gaps=30
       +stalls=30 +seed=1``
     - Four pictures back to back, random gaps on every port and random
       stalls.
     - R4, R7
   * - 2
     - ``+test=stream +case=tests/cases/s16_lag3 +lag=1 +slow=2
       +slow_max=400 +gaps=10 +stalls=10 +seed=2``
     - 17 rows of 17 CTUs at lag 1 with port 1 (rows 1 and 9) slow. Row 9
       keeps its last transfer back, so row 16 completes CTUs before row 9
       has completed row 8, and core 0 must hold their counts back.
     - R2, R4, S1
   * - 3
     - ``+test=stream +case=tests/cases/s16_lag3 +slow=21 +slow_max=600
       +gaps=10 +stalls=10 +seed=3``
     - 17 rows at lag 3 with ports 0 (rows 0, 8, 16) and 5 (rows 5 and 13)
       slow, so row 9 waits for row 8. Row 9 also starts while row 5 is
       still open, so each port's row must finish on its own slots alone.
       A scheduler that counts port 1's store writes for port 5 never closes
       row 5 and stops.
     - R2
   * - 4
     - ``+test=stream +case=tests/cases/s64_17rows_lag1 +slow=1
       +slow_max=600 +stalls=10 +seed=4``
     - The same at 64x64 and lag 1.
     - R2
   * - 5
     - ``+test=stream +case=tests/cases/w4096 +gaps=10 +stalls=10 +seed=5``
     - A 4096-wide row of 64 CTUs, the full line-store width.
     - R7
   * - 6
     - ``+test=stream +case=tests/cases/sao_edges +gaps=20 +stalls=20
       +seed=6``
     - Six pictures with SAO edge classes and changing SAO and slice fields
       at every CTU edge.
     - R1, R5, R9
   * - 7
     - ``+test=workload +case=tests/cases/sustained_1080p +seed=7``
     - One 1920x1080 picture with no gap and no stall. Prints the throughput
       figures.
     - R3
   * - 8
     - ``+test=ahb +case=tests/cases/s64_small +seed=8``
     - Register map, responses, non-word and unaligned accesses,
       interrupts, ``START`` with ``CTRL.enable`` clear and while armed,
       back-to-back pictures, and a wrong header.
     -
   * - 9
     - ``+test=core_reset +case=tests/cases/s64_small +gaps=20 +stalls=20
       +seed=9``
     - ``core_rst_n`` and ``SOFT_RESET`` in mid-traffic with the stream
       stalled, and accesses in the first cycle after.
     - R6
   * - 10
     - ``+test=hreset +case=tests/cases/s64_small +gaps=20 +stalls=20
       +seed=10``
     - ``hresetn`` in mid-traffic with a ``START`` armed, transfers during
       the reset and in the first cycle after, and a picture that ends while
       ``hresetn`` is low.
     - R6
   * - 11
     - ``+test=reset_min +case=tests/cases/s64_small +seed=11``
     - Both resets at their minimum length from power-up, each alone and
       both together from a state left by traffic, with a ``START`` or an
       access to a hole in the first cycle after ``hresetn``, and each reset
       across every core cycle of the ``START`` crossing.
     - R6
   * - 12
     - ``+test=stress +case=tests/cases/s32_partial +seed=12``
     - Partial CTUs with heavy gaps, stalls around slot ends and before last
       beats, ``CTRL.enable`` toggling and configuration writes during
       pictures.
     - R7, R8
   * - 13
     - ``+test=reset_mid_transfer +case=tests/cases/s64_small +gaps=20
       +stalls=20 +seed=13``
     - ``core_rst_n``, then ``SOFT_RESET``, after a port has taken the
       header and 100 blocks of a transfer, each followed by a picture that
       must come out exact from its first transfer. With seed 13 the pin
       hits port 1 in transfer 0 of row 1, and ``SOFT_RESET`` port 0 in
       transfer 2 of row 0.
     -

R8 is measured by the latency bench on the final netlist. Run 12 only gives
the stalls around last beats at the ports. Runs 1 to 12 take 10.5 to 14.5 s
of processor time on the RTL in Verilator, of which the 1080p picture takes
3.5 to 4.5 s. Run 13 takes 0.3 to 0.4 s, and the build about a minute.

How the checks work
-------------------

Output blocks
^^^^^^^^^^^^^

A transfer counts as granted when its first block beat moves, because a port
may take a header before the scheduler picks it. Each grant pushes its slot
onto a queue. The pipeline keeps order, so the output is the queued slots in
turn, each a rectangle of block positions in raster order. For every beat
the checker compares ``bx`` and ``by``, the picture-start flag (set on
block 0, 0 alone), ``tlast`` (set on the slot's last beat alone), ``tkeep``,
the zero pad bits and all 240 sample bits with ``expected.hex``. A beat with
no slot queued fails, which also catches stale beats after a reset. A
picture is complete when all N x R slots have ended, and its beat count must
equal its block count.

While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the next edge must
show the same beat, unless a reset intervenes.

Grants
^^^^^^

* Ports that have taken a header and not yet drained it may have at most one
  ``row<n>_ready`` high between them, and no block beat moves on a port while
  another port drains.
* Transfer j of row r > 0 must be granted after the edge that accepted the
  last beat of row r-1's slot min(j + lag, N-1). A first block beat that
  moves at that same edge fails.
* The first grant of a picture must be row 0, transfer 0, after the last beat
  of the previous picture and after a ``START`` write that armed it.
* No grant may come more than 40 ns after ``CTRL.enable`` was written 0.
* When the grant moves to another port, no port may hold a header of an older
  row whose transfer was eligible 16 cycles before the previous grant. The
  margin keeps the check to cases where the scheduler's pick certainly saw
  the older row.

Row counters
^^^^^^^^^^^^

The checker counts CTUs for each core as the interface specification's
section on row counters gives them. The slot of transfer c+1 of row r+1
completes CTU (r, c), the last slot of a row also completes CTU N-1, and the
last picture row's own slots count its CTUs, held back until row R-9 is
complete. Every cycle, ``ref_progress<n>`` must equal the count of two edges
earlier, which is the register one cycle after the accepting edge. After a
core reset the expected counts are zero.

Each slot of row R-1 that completes CTUs while row R-9 is incomplete prints a
``held count`` line. Random delays alone rarely get there, because the
oldest row wins and the rows between have to catch up first. A run that slows
the core of row R-8 and not that of row R-1 therefore keeps row R-8's last
header back in the first picture, until a slot of row R-1 has completed a CTU
or for at most 20,000 cycles, and fails when no ``held count`` line came.
In run 2 several slots of row 16 end that way, and a checker that does not
hold the counts back fails there at the first of them.

Resets
^^^^^^

The core domain takes ``core_rst_n`` one edge late, so the first
``core_clk`` edge after the pin falls is judged as a normal edge. A row-port
beat or output beat that moves there is checked, and the bench then drops the
picture, as the block does. From the second edge with ``core_rst_n`` low to
the fourth edge after it rises, every ``row<n>_ready`` and ``m_axis_tvalid``
must be low. Every row core keeps its first header offered through the reset,
so a port that takes it fails. The ``START`` writes and the picture count
that the register checks use restart at that first edge too.

``hreadyout`` must be high and ``hresp`` low 50 ps after ``hresetn`` falls and
at every ``hclk`` edge while it is low, and ``irq`` must be low from the
second edge. Transfers during the reset and the one whose address phase
falls in the first cycle after it must complete with OKAY and no wait state
and change nothing. The bench uses a ``START``, a legal ``PIC_WIDTH`` write,
an illegal ``LAG`` write and an access to a hole there, which would otherwise
arm a picture, take a wait state or take the ERROR response. The bench drives
reset pins away from the edges of their own clock.

``SOFT_RESET`` gives no pin to watch. The run stalls the stream, clears the
row cores and writes the register, then requires a stretch of 16 cycles in
which no port is ready and ``m_axis_tvalid`` is low. The stream was stalled
with a beat waiting, so only the reset can lower ``m_axis_tvalid``.

Resets inside a transfer
^^^^^^^^^^^^^^^^^^^^^^^^

A core reset abandons the picture, so the row cores must drop the transfer
they are in and send the picture again from its first transfer after the
next ``START``. Run 13 checks this with a reset in the middle of a transfer.
The bench counts the beats each port accepts from valid and ready alone and
follows the transfer windows to know where each transfer ends.

Each reset comes after a random eighth to half of the picture has been
output. The core domain still takes a beat at the first edge after
``core_rst_n`` falls, so the bench then waits for a cycle in which a port
has taken the header and 99 blocks with valid and ready both high, and drops
the pin in that cycle, clear of both clocks' edges, for the minimum length.
Block 100 moves at the first edge, and the domain enters reset with block
101 offered and not taken. For ``SOFT_RESET`` the bench clears the row cores
and stalls the stream in that same cycle and writes the register once block
100 has moved, so that nothing else moves while the write crosses to the
core domain. Each reset prints a ``note`` line with the port, CTU row and
transfer it hit, and the run fails when no transfer reaches 100 blocks
before its picture ends. The picture after each reset is checked like any
other.

With ``+no_restart`` the row cores keep their place through the reset and
go on with block 101, which the port takes for a header. ``make
bench-reset-hazard`` runs run 13 once with ``+no_restart`` and once with
``+no_restart=soft`` and passes only when both runs fail after the ``note``
line of the reset they change. On the RTL the first fails on
``INT_STATUS.header_error`` and the second on the samples of the first block
of the repeated picture.

START near a core reset
^^^^^^^^^^^^^^^^^^^^^^^

A START that completes with OKAY must arm its picture once the ``hclk`` side
has seen a core reset, and also when it follows a SOFT_RESET write. The
``start_near_reset`` test reads STATUS in the transfer right behind each such
START and requires ``armed`` or ``busy``. The picture must then be granted
within 2,000 cycles, run to its end and set ``picture_done``. Each START has
a reset of its own, with no picture running:

* ``core_rst_n`` low, with the address phase starting 4, 5 or 6 ``hclk``
  cycles after the fall and the pin held low until STATUS has been read;
* ``core_rst_n`` at its minimum length, with the data phase of the START
  ending k half ``hclk`` cycles after the pin rises, k from 0 to 24, plus
  0.2 ns or more that keeps the rise clear of both clocks' edges;
* SOFT_RESET and then START with 0 to 7 idle cycles between the two writes.
  The row cores are held until the soft reset is over, so the picture starts
  after it.
* ``hresetn`` alone, held low for 7 ``hclk`` cycles, and a SOFT_RESET as the
  first transfer taken after it, its address phase ending at the third
  ``hclk`` edge after the rise (Interface, Access right after ``hresetn``).
  CTRL and the configuration, which ``hresetn`` cleared, are written behind
  it, and then START.
* ``core_rst_n`` at its minimum length, with the data phase of a SOFT_RESET
  ending at ``hclk`` edge k after the pin rises, k from 1 to 8, and START
  four cycles behind it. On the RTL the ``hclk`` side still sees the pin
  reset in the data phases of k = 1 to 3.

In the last two cases the soft reset window must also show the ports quiet
for 16 cycles or more, so a SOFT_RESET that is lost fails as well.

Two STARTs must be dropped. One is armed behind a picture that the held row
cores keep busy when SOFT_RESET is written. The data phase of the other ends
in the ``hclk`` cycle in which ``core_rst_n`` falls, before the ``hclk`` side
can see the reset. STATUS must then read 0, and no transfer may be granted
for 300 cycles.

Both runs fail on a register block that drops a START while it sees the core
domain in reset and sends one on before its SOFT_RESET has reached the core.
At 16 lanes run 14 reports the STATUS read of 0 in all three cases during
the reset and for k = 0 to 6, and run 15 for k = 0 to 5. After SOFT_RESET
STATUS reads 0, or reads ``armed`` while the picture never starts.

Both runs also fail on a register block that drops a SOFT_RESET its
handshake cannot take and still waits for that reset to be seen. At 16 lanes
runs 14 and 15 each report the ports quiet for only 1 cycle after the
SOFT_RESET behind ``hresetn`` and for k = 1 to 3, and a START that reads
``armed`` and never starts behind ``hresetn`` and for k = 3.

Events near a core reset
^^^^^^^^^^^^^^^^^^^^^^^^

``picture_done`` and ``header_error`` of an event before a core reset must
still reach INT_STATUS. The ``event_near_reset`` test enables both in
INT_ENABLE and pulses ``core_rst_n`` at its minimum length, falling k
``hclk`` cycles and a random fraction of a cycle after the beat that caused
the event. 20 ``hclk`` cycles after the release INT_STATUS must show the bit,
and ``irq`` must have risen since the beat. The bit is then cleared.

* ``picture_done`` follows the last output beat of a picture, k from 0 to 16.
* ``header_error`` follows a wrong first header that port 0 takes after a
  reset (``ctu_x`` of row 0 transfer 0 flipped), k from 1 to 8. The row
  cores are held from that beat to the release, so no new header sets the
  bit before the read. A header taken at one of the last three
  ``core_clk`` edges before the core domain enters reset sets no
  ``header_error`` (Interface, Events and a core reset), so k = 0 is left
  out.

Both runs fail on a register block that clears its pending events with the
core reset. At 16 lanes runs 16 and 17 lose ``picture_done`` for k = 0 to 3
and ``header_error`` for k = 1 to 3 or more.

Registers
^^^^^^^^^

The bench keeps a model of the read-write registers and judges every
transfer where its data phase ends. OKAY takes no wait state and ERROR the
two cycles of the specification. A word write to ``PIC_WIDTH``,
``PIC_HEIGHT``, ``CTU_SIZE`` or ``LAG`` must take its one wait state with
``hresp`` low first. A non-word or unaligned write to them must take the
ERROR response at once, with no such wait state. The synchronized copies are checked against what the
bench saw at the ports, with a window of 11 ``hclk`` cycles (eight of lag,
the read itself and margin):

* ``FILTEREDn`` must read a value that ``ref_progress<n>`` held in the window.
* ``PIC_COUNT`` must count the pictures since the last core reset.
* ``STATUS.busy`` must be 1 while a picture has been granted for longer than
  the window, and 0 when no picture is running or armed.
* ``STATUS.armed`` must be 1 while a second ``START`` waits behind a running
  picture, and 0 when the running picture's own ``START`` is the last one.
* ``INT_STATUS.header_error`` and ``start_overrun`` must stay clear unless the
  run caused them.

In the ``ahb`` run the clear of ``picture_done`` moves one ``hclk`` cycle
later in each of twelve pictures, and ``irq`` must rise after every picture.
One of those clears meets the event in its own cycle, where the bit must stay
set. ``START`` is written once with ``CTRL.enable`` clear, and ``STATUS``
must then show the picture busy and no longer armed. Two pictures are also run
back to back, the second armed while the first runs. ``STATUS.busy`` may stay
high between them, but after each picture ``picture_done`` must be set and
``PIC_COUNT`` exact 12 ``hclk`` cycles after the last beat, and once cleared
the bit must stay clear until the next picture ends.

Registers of ilf_eco1
^^^^^^^^^^^^^^^^^^^^^

The bench of ``ilf_eco1`` is the bench above with eco/ilf_eco1.patch applied,
which ``make eco-source`` does in a copy under ``build/ilf_eco1/src``. Its model
sets ``INT_STATUS.access_error`` on every transfer that it expects to take ERROR,
clears it on a W1C write with bit 3 set and on ``hresetn``, and every read of
``INT_STATUS`` in all twelve runs compares bit 3 with it. The ``ahb`` run adds:

* each ERROR kind between a clear and a read, back to back: holes (0x030,
  0x03C, 0x060, 0x800, 0xFFC), sizes 0, 1 and 3, unaligned words, writes to
  ID, STATUS, PIC_COUNT and FILTEREDn, and two illegal values for each
  checked register;
* a non-word or unaligned write of ones to ``INT_STATUS`` or ``INT_ENABLE``,
  which must clear and change nothing and set bit 3;
* OKAY transfers from a clear and from a set bit, which must leave it: reads
  of every register, legal writes, IDLE and BUSY transfers to holes and as
  W1C writes, and unselected transfers;
* a clear right after an error and an error right after a clear, the nearest
  that one manager comes to a W1C write and a new error in one cycle;
* ``INT_ENABLE`` bit 3 read back, and ``irq`` one cycle after the bit or the
  enable rises and falls, low while only bits 2 to 0 are enabled;
* ``hresetn`` in the first ERROR cycle of a hole read with bit 3 set and
  enabled: the response ends with OKAY, hole accesses in the first two address
  phases after the release get OKAY and set nothing, and both registers then
  read 0 with ``irq`` low;
* the ID value 0x494C4602.

The patched bench fails on the unpatched register block: the ``ahb`` run
reports ``ID reads 494c4601`` first, and with the ID alone patched, 116 errors
on bit 3.

Throughput
^^^^^^^^^^

``FIGURE ctu_cycles`` is the number of core cycles from the first row-port
beat accepted after the ``START`` write to the last output beat, divided by
the luma area in 64x64 units (506.25 CTUs for 1920x1080). ``FIGURE lanes``
prints ``LANES`` of the bench package, which is the built value. The goal
figure is their product over 16, at most 260 at every level. The run also prints ``FIGURE cycles`` and the
start and end of the measured stretch in ns.

In the workload every row core holds its next transfer, so rows change about
once a CTU row. ``make bench-row-change`` runs ``+test=row_change
+case=tests/cases/sustained_1080p +header_wait=W +seed=15``, in which every row
core offers its next header W = 256 / ``LANES`` cycles (16 steps) after the
last block beat of its transfer. The draining port then never keeps its grant,
and rows change at every slot. At 4 lanes a wait of 16 cycles is shorter than
a row change, and the draining port took its own next transfer in 58 of the
counted slots, with the same figure. The figure is taken between the last
output beat of slot (4, 0) and that of slot (12, 29), over the slots whose
last beat falls after the first and not after the second. The run fails for
every counted slot whose transfer followed one of the same port, whose header
came later than 8 cycles before the last beat of the transfer granted before,
or whose slot of the row above, as the lag needs it, was output later than
that.

``FIGURE row_change_ctu_cycles`` is the cycles a slot, judged against 260 x 16
/ ``LANES``, and ``row_change_ctu_cycles_at_16_lanes`` gives it at 16 lanes.
``row_change_least_ctu_cycles`` is the least that the counted slots can take,
one step for each input beat and one more than the output blocks of each
slot. ``row_change_gap_cycles`` is the mean number of cycles at the row ports
from the last block beat of a transfer to the first block beat of the next,
which is 2 with the header's step and no idle cycle. A figure over the limit
passes only as a listed miss (Own checks, Listed misses).

.. list-table::
   :header-rows: 1

   * - ``make bench-row-change``, 298 slots
     - 16 lanes
     - 8 lanes
     - 4 lanes
   * - ``row_change_ctu_cycles``
     - 262.74
     - 515.96
     - 1,030.36
   * - at 16 lanes, against 260
     - 262.74, a listed miss
     - 257.98
     - 257.59
   * - ``row_change_least_ctu_cycles``
     - 257.59
     - 515.18
     - 1,030.36
   * - ``row_change_gap_cycles``, least to longest
     - 7.18, 6 to 8
     - 10.60, 8 to 14
     - 19.19, 14 to 26
   * - processor time of the run
     - 3.7 s
     - 4.4 s
     - 6.4 s

At 16 lanes each row change leaves 4 to 6 cycles idle, 5.15 a slot on
average, against the one cycle of the throughput budget (Design plan, section
Throughput). At 8 lanes it costs 0.78 cycle a slot and at 4 lanes none,
because most of it falls within the longer steps. ``make
bench-row-change-bad-case`` runs the same with the level's row taken out of a
copy of the pending list, or put into it where the figure is met, and must see
the run fail on that row alone.

Unit bench of the register block
--------------------------------

``hresetn`` alone must leave the enable that the core domain holds. A
synchronizer that resolves one of its bits an edge later than another can
break that, and zero-delay simulation never shows it. ``make
bench-regs-unit`` builds ``tb/unit/ahb_regs_cdc_tb.sv`` with ``ahb_regs``,
its crossings and the reset synchronizers in Verilator, and ``make check``
runs it. A resolution model is bound into every ``sync_2ff``. A flop whose
clock has the ``core_clk`` period is on the core side, and at an edge where
its D differs from the capture flop the bench may let each bit keep its old
value for that edge. The bit takes D at the next edge.

Each trial writes CTRL.enable = 1, waits for ``enable`` and pulses
``hresetn`` alone at its minimum length, with the fall at one of eight steps
across an ``hclk`` period. ``enable`` must stay 1 at every core edge from the
fall to 40 ``hclk`` cycles after the release. For ``hclk`` at 400 MHz and at
262.5 MHz the bench runs every set of core-side capture bits at each of the
eight steps, each bit of the set resolving late at every change of its D,
and then 256 trials that draw each change at random. With the 6 core-side
bits of the block that makes 1,536 trials. The run also fails when it finds
fewer than two core-side bits, when no bit resolved late, or when an eighth
of a core cycle after the ``hclk`` edge that clears CTRL was never hit.

A block that carries ``enable_q`` and ``ctrl_written_q`` through one two-bit
``sync_2ff`` fails at every step of the sets in which the written bit
resolves late and the enable bit does not. The core then sees written = 1
with enable = 0 for one edge and loads 0.

A last trial sets ``test_mode``, writes SOFT_RESET and then START, and
requires ``start_pending`` within 60 ``hclk`` cycles. In scan test the soft
reset resets nothing, so the START must not wait for it. A block that holds
START until its soft reset has been seen fails this trial. The top-level
bench cannot run it, because ``test_mode`` also forces every clock gate open
and the ports specify it low in functional use.

Not checked
-----------

* The draining port keeping its grant. No port timing says how early the
  next header must be there for the scheduler to count it eligible.
* Line-store and deblocked-above writes. A grant needs the slot of the row
  above both written to the stores and accepted on the stream, and the bench
  sees only the second.
* How soon ``picture_done`` sets after the last beat. The specification gives
  no bound, and the bench reads it 12 ``hclk`` cycles later, the window of
  the synchronized copies and margin.
* Transfers in the second ``hclk`` cycle after ``hresetn`` rises. The bench
  waits two cycles before the next transfer it judges.
* A reset that lands exactly on a clock edge. The bench avoids such edges so
  that both simulators order events alike.
* Scan and ``test_mode`` in the top-level bench, which holds them at 0. The
  scan shift simulation covers them, and the unit bench covers SOFT_RESET
  with ``test_mode`` high.
* The two fixed latencies, which the latency bench measures.
* When row cores must be cleared around ``SOFT_RESET``. The specification
  leaves this to software, and the bench clears them at the write. Run 13
  clears them one cycle earlier, at the edge that takes block 100.
* A wrong header taken at one of the last three ``core_clk`` edges before
  the core domain enters reset, which sets no ``header_error``. The error
  passes three registers of the core domain before the register block, and
  the reset clears it there.

Some logic inside the block changes nothing at the ports, so its mutants
survive the mutant check. No run can catch them, because the bench may not
look inside the block, and the mutant check runs it on a flattened netlist
that keeps no internal names.

.. list-table::
   :header-rows: 1

   * - Logic
     - Why no port shows it
   * - Stages 0 to 4 in the busy flag of the vertical deblocking sequencer
     - A slot issues at least 17 steps with no gap, so a later stage is
       busy whenever one of these is.
   * - The scheduler's compare of the received count in the cycle of a last
       beat
     - It matters only when a row's last beat arrives in the cycle that
       completes the row's last slot. A slot is written many cycles after
       its last beat.
   * - The clear of the scheduler's accepted count at a picture start
     - Every port finishes its last row, which clears the count, before the
       next picture can start.
   * - The priority of the core reset over a slot-written pulse in the
       scheduler's written count
     - The reset lasts at least 16 cycles and clears the count at the next
       edge, and the picture start clears it again.
   * - The load enable of the data register in the status crossing
     - The word holds from before the request reaches ``hclk`` until the
       acknowledge returns, so every valid sees the same word.
