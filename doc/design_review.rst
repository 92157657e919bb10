Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
each fault they could show with its failing case. Rows R1 to R9 come from that
review. The plan was then fixed, and a second review of the specification
found the cases S1 to S4.

The reviewers recomputed and found these to hold: the macro area (16,502 um2)
and the L of about 45,800 um2 in a 262 x 219 um box, the pin counts against
the tracks of each edge, the two fixed-latency paths against their distances,
and the capacities of the luma, chroma and deblocked-above stores at 4096
wide. They left IR drop, the SLVT share and hold at the macros open, because
these depend on the strap pitch, the cell mix and where the stations are
placed. No finding eases a requirement.

Bench runs are named by their plusargs, to which the bench adds
``+period_ns=0.952``. Each is marked with its result in ``make bench`` and
``make bench-sim`` of 24 December 2026, where all twelve runs passed. The
Murphi models and the latency bench were not run with them and keep their
earlier mark.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With the output one block column behind the input, SAO edge classes 0,
       2 and 3 at x = 64k+59 need the deblocked sample at x = 64k+60. Its
       horizontal-edge decision reads x = 64k+63, which the vertical edge at
       64(k+1) changes, and that edge needs the next CTU. Block column 14 of
       every CTU came out wrong wherever a horizontal edge was filtered there.
       Keeping the raw last column and the deblocked one would need 8,960 bits
       a row against 5,120 in the five left-context macros.
     - high
     - The output lags two block columns. Row cores send each CTU's last block
       column with their next transfer, so the left context holds only the
       deferred deblocked column and its left neighbour, 320 bits a block row
       and 5,120 bits a row port. Nine left-context macros were rejected,
       because the macro count is fixed at 43.
     - ``+test=stream +case=tests/cases/sao_edges +gaps=20 +stalls=20
       +seed=6``, with edge classes 0, 2 and 3 and bS 2 on every CTU edge and
       on y = 8 (passing)
   * - R2
     - The lag rule compared picture-wide counts. At 1920x1080 with lag 1,
       row 9 on port 1 checked port 0, whose count of 30 from row 0 let row 9
       start while row 8 still waited. Row 9 then read row 7's bottom lines as
       row 8's.
     - high
     - Each port keeps the picture row it holds and counts that restart at
       every row. Row r-1 is looked up on port (r-1) mod 8, and a port that
       holds a later row has finished it.
     - ``+test=stream +case=tests/cases/s16_lag3 +slow=21 +slow_max=600
       +gaps=10 +stalls=10 +seed=3`` at lag 3, ``+test=stream
       +case=tests/cases/s16_lag3 +lag=1 +slow=2 +slow_max=400 +gaps=10
       +stalls=10 +seed=2`` and ``+test=stream
       +case=tests/cases/s64_17rows_lag1 +slow=1 +slow_max=600 +stalls=10
       +seed=4`` at lag 1, 17 CTU rows with slow row cores (passing). Murphi
       models, ``make model``, at three rows and four CTU columns (planned)
   * - R3
     - The next header of the same row reached the scheduler 8 to 12 cycles
       after the last beat, giving 265 to 269 cycles a CTU. The rule that no
       slot of row r-1 be in flight serialised the hand-overs between rows.
     - high
     - The draining row keeps its grant with no gap. Other picks are made 8
       cycles ahead with the header already in the port register. Completed
       slots are counted instead of slots in flight. Row changes and the
       picture barrier get about two cycles a CTU of the 260.
     - ``+test=workload +case=tests/cases/sustained_1080p +seed=7``,
       ``ctu_cycles`` over a whole 1920x1080 picture at 64x64 against 260
       (passing, 258.65)
   * - R4
     - The last picture row's bottom block row was never output, and row 0 of
       the next picture could overwrite it. ``ref_progress`` counted a CTU
       before its bottom lines were written, so reference fetch could read
       stale lines 60 to 63.
     - high
     - The last picture row outputs its bottom block row too. A new picture
       starts only after the last slot has ended. A CTU is counted only when
       all its samples have been accepted, for rows above the last in the
       slots of the row below.
     - ``+test=stream +case=tests/cases/s64_small +repeat=2 +gaps=30
       +stalls=30 +seed=1``, four pictures back to back, every sample checked
       and ``ref_progress`` checked in every cycle (passing). ``make model``
       (planned)
   * - R5
     - The first output column of a slot belongs to the CTU on the left, whose
       SAO type and slice beta and tc offsets can differ (band offset at
       position 12 against edge class 1). Nothing kept them once other rows'
       slots had run.
     - medium
     - Each port keeps the previous header's SAO and slice fields for its row
       and the row above in registers, about 230 bits.
     - ``+test=stream +case=tests/cases/sao_edges +gaps=20 +stalls=20
       +seed=6``, with a different SAO type and different slice offsets in
       every pair of neighbouring CTUs (passing)
   * - R6
     - A reset held while ``m_axis_tready`` was low left the pipeline clock
       gates closed. Gated flops never saw the synchronous reset, and stale
       beats came out after the release. A registered tready could also
       complete a handshake at the first edge of the reset.
     - medium
     - While a reset is asserted every clock-gate enable is forced on,
       ``row<n>_ready`` and ``m_axis_tvalid`` are held low, and the output
       buffer uses ``m_axis_tready`` without a registered copy.
     - ``+test=core_reset +case=tests/cases/s64_small +gaps=20 +stalls=20
       +seed=9``, core reset alone in mid-traffic with tready low, then an
       access on every port in the first cycle after it, and ``+test=reset_min
       +case=tests/cases/s64_small +seed=11``, resets of minimum length with
       beats moving at the first edge after ``core_rst_n`` falls (passing)
   * - R7
     - A row core that dropped valid for two cycles inside a transfer found no
       stall path. ``deblock_v`` went on without its next block, and line-store
       data arrived without their block.
     - medium
     - The pipeline advances on one enable, which needs the next input beat
       and room at the output. SRAM read data in flight when it drops are held
       in registers.
     - ``+test=stream +case=tests/cases/s64_small +repeat=2 +gaps=30
       +stalls=30 +seed=1`` and ``+test=stress +case=tests/cases/s32_partial
       +seed=12``, with random valid gaps on every port and random tready
       stalls (passing)
   * - R8
     - The path from the last beat to the counter went through the stalled
       collector. With tready low for 20 cycles, ``received`` updated 22 cycles
       after the last beat, against a limit of 4.
     - medium
     - The last-beat handshake sends a pulse to the counter on a separate path,
       which the pipeline enable does not stall.
     - Latency bench on the final netlist, with tready stalls around the last
       beat (planned)
   * - R9
     - Row r's previous slot had overwritten row r-1's deblocked line to the
       left of the window. SAO classes 2 and 3 need it for row r-1's line 60
       at the window's first column.
     - medium
     - Each port keeps those deblocked-above samples (30 bits) and the
       deblocked column left of the window in row r-1's bottom block row
       (80 bits) in registers.
     - ``+test=stream +case=tests/cases/sao_edges +gaps=20 +stalls=20
       +seed=6``, with classes 2 and 3 at the first column of every window
       (passing)
   * - S1
     - The last picture row counts with its own slots, and the rows above it
       with the slots of the next core. At 1920x1080, S = 64 and lag 1, core 1
       stops after transfer 8 of row 9. Row 16 still drains transfers 0 and 1,
       and transfer 1 raises core 0's count from 38 to 39 while CTU (8, 8), the
       39th CTU of core 0, is not out.
     - high
     - The last row's counts are held back until the same core's previous row
       (R-9) has been counted in full.
     - ``+test=stream +case=tests/cases/s16_lag3 +lag=1 +slow=2 +slow_max=400
       +gaps=10 +stalls=10 +seed=2``, 17 rows of 17 CTUs with the core of
       row 9 keeping its last transfer back. Row 16 completes CTUs while
       row 8 is not counted in full, the run prints each such slot and fails
       if there is none, and ``ref_progress`` is checked in every cycle
       (passing)
   * - S2
     - A count that restarts at each picture drops to 0 at the barrier, where
       a value near 0 can belong to either picture. A fetch waiting for the old
       picture waits forever, and a fetch for the new picture that reads the
       old picture's last count reads samples not yet written.
     - high
     - ``ref_progress`` counts modulo 2^16 from reset over all pictures.
       Reference fetch keeps the count at which each picture began and
       compares against it. No port is added.
     - ``+test=stream +case=tests/cases/s64_small +repeat=2 +gaps=30
       +stalls=30 +seed=1``, four pictures back to back, the counts checked to
       run on across the barrier (passing)
   * - S3
     - A row core raises valid for a header before it holds the whole
       transfer. The header makes the transfer eligible, and the granted
       transfer keeps the pipeline until its last beat, so a slot can last
       about 2,000 cycles (one CTU at a row core's share of the rate) while
       seven ports hold complete transfers.
     - high
     - A row core raises valid for a header only when it holds the whole
       transfer. The block cannot enforce this, because holding whole
       transfers at the ports would take about 594 kbit.
     - ``+test=stress +case=tests/cases/s32_partial +seed=12``, whose row-core
       drivers offer a header only with the whole transfer held (passing)
   * - S4
     - A core reset or SOFT_RESET arrives after a row port has taken a header
       and 100 blocks of a transfer. The block drops the transfer, but a row
       core that is not reset with it goes on with block 101 after the
       reset, and the port takes that beat for a header.
     - high
     - The row cores must drop the transfer in progress at a core reset or
       SOFT_RESET and send the next picture from its first transfer after
       the new START (Interface, Resets). The block cannot tell a stale
       block from a header, so no RTL change would make the old transfer
       safe. A port that takes a malformed header sets
       ``INT_STATUS.header_error``.
     - ``+test=reset_mid_transfer +case=tests/cases/s64_small +gaps=20
       +stalls=20 +seed=13`` (run 13 of ``make bench``, outside the sign-off
       command's 12 runs), a core reset and then a SOFT_RESET each after a
       header and 100 blocks, the next picture checked in full (passing);
       ``make bench-reset-hazard`` runs it with row cores that keep their
       transfer and must see it fail (passing)

Review of the derivative plan
-----------------------------

The plan's section on 8 and 4 lanes and the 8-lane level ``ilf_l8`` was
reviewed once by reading, against the requirements and the released 16-lane
design, for faults at limits, errors and mode changes and against the budgets.
It found the throughput at 8 and 4 lanes, the last-beat-to-counter path, the
lag compare and the outline of ``ilf_l8`` (a box of about 227 to 231 um high,
which clears the macro rows) to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - At 8 lanes every register of the line-store read path (read address,
       address station, bank read and hold, data station, ``above_q``)
       advances once a step. A read that takes 4 to 6 cycles at 16 lanes
       then takes 8 to 11 at 8 lanes and 16 to 21 at 4, against 6.
     - high
     - Below 16 lanes the read is issued by a later stage, whose step edge
       leaves the data just enough time, and its path advances on every core
       cycle that is not a stall. The 16-lane path is unchanged.
     - The latency bench at 8 and 4 lanes on the RTL: 4 cycles for window
       columns and header reads at both (passing); on the final layout
       netlist of ``ilf_l8`` (l8-r01, and again on the released l8-r02),
       4 and 4 (``make check-own LEVEL=ilf_l8``, passing). At 16 lanes 5 and 6, as in release 1.0
   * - D2
     - The latency bench counted edges of the pipeline's gated clock. At 2
       cycles a step it would report 5 for a read of 10 core cycles and
       pass. The header reads and the core-cycle figure were printed but not
       checked, and the probes looked for 16-lane names.
     - high
     - The bench counts ``core_clk`` cycles, leaving out only the cycles in
       which a stall held the step back, checks header reads against 6 as
       well, reports the longest read, and finds its probes at every lanes
       value.
     - ``make latency-bad-case``, one more flop before the data station of
       the netlist: the bench fails at 16 lanes (header read 7 cycles) and
       at 8 (reads that never reach ``above_q``), as it must; figures for
       ``ilf`` (release netlist) and ``ilf_l8`` (l8-r01 and l8-r02) in the own
       checks
   * - D3
     - If the pipeline enable were held for every cycle of a multi-cycle
       step, each unit that takes one enabled cycle as one step (output
       push, line-store write, left context, strip delay) would act two or
       four times, and the output buffer would overflow. Pulsed once a step,
       the shared kernels would get no clock edges in between. A ``tready``
       stall or SOFT_RESET between the cycles of a step was undefined.
     - medium
     - A step stays one enabled cycle. The kernels run on a phase counter
       inside the step, which waits in its last phase until the step can be
       taken and is cleared by the core reset.
     - Run 14, ``+test=soft_reset_sweep``, at 8 and 4 lanes with and
       without ``tready`` stalls, and ``make bench-phase``, which saw every
       phase hit twice at each and fails on a skipped phase
       (``bench-phase-bad-case``); runs 9 to 13 at 8 and 4 lanes (all
       passing)
   * - D4
     - At 4 lanes the bench runs exceed the sign-off bench's 40 seconds.
       Shrinking the sustained picture to 960x540 would give about 1,043
       cycles a CTU against 1,040, because the per-picture costs weigh more
       on a small picture.
     - medium
     - The sustained workload stays at 1920x1080 at every lanes value, since
       it measures the goal. Only the repeat or picture counts of the short
       cases shrink, and the 4096-wide and 17-row cases stay whole.
     - Run 7 at 16, 8 and 4 lanes: 258.65, 517.04 and 1,034.07 cycles a
       CTU (258.65, 258.52 and 258.52 at 16 lanes); runs 1 to 12 take
       9.9, 15.0 and 21.7 s in ``make bench`` and pass the sign-off bench at
       each level
   * - D5
     - The 16-lane netlist can come out byte-identical while the outline,
       macro and region scripts are generalized for the derivative, so that
       the 16-lane layout no longer repeats release 1.0 and its recorded
       figures go unchecked.
     - medium
     - Reproduction is judged on the final DEF and the hand-off views as
       well as the netlist. The settings of ``ilf`` stay in a file of their
       own, which the derivative does not edit.
     - The 16-lane synthesis gives d9a86778, release 1.0's netlist. Laid out
       by the flow of the derivative work from that netlist, ``ilf`` gives
       release 1.0's routed DEF (4eaf9538), final DEF (81e424b9) and every
       hand-off view byte for byte, the GDS differing only in its dates. A clean
       clone of 6273d19 built the same netlist, routed DEF, final DEF and
       hand-off views from its own RTL in the make check trial

Review of the spare-cell plan and the metal-only change
--------------------------------------------------------

The plan's section on spare cells and the first metal-only change (release
1.2) was reviewed by reading the requirements, the whole plan and the
released project, for faults in operation, at limits and mode changes, and
against the budgets. It found five faults, all taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Spare flops made between global and detailed placement come after the
       stitch stage has written the chain list. The floorplan and scan check
       then fails every spare flop as in no chain, and a change that uses one
       would need the chains stitched again.
     - high
     - The clusters are made after the first placement and before the chains
       are cut, so the spare flops are stitched like every other flop. A
       change moves only the D input of a spare flop.
     - On r09 the 472 spare flops stand in the 16 chains (``scan_chains.txt``),
       and the floorplan and scan check and the scan shift simulation pass
       (``make check-own``). The change moves the D inputs of two ``hclk``
       spare flops and nothing else of the chains
   * - E2
     - A spare flop with a tied clock pin is an unclocked register, which
       fails ``constrained``. A spare in the register unit on ``core_clk``
       would give an unlisted crossing once an ``hclk`` register is built on
       it, and a clock pin moved in metal is a sink that the tree never
       balanced.
     - high
     - Each spare flop takes the clock of its area at creation, ``hclk`` in
       the register unit's ``hclk`` region and ``core_clk`` elsewhere, and
       the tree builder balances it. The change takes ``hclk`` spares alone
       for ``hclk`` registers.
     - r09: 24 ``hclk`` and 448 ``core_clk`` spare flops. ``constrained``
       passed in the early run on r09's placed DEF, and ``crossings`` and
       ``equiv`` in r09's release run, whose audit (``constrained`` and
       ``clocks`` among it) has not finished; ``crossings`` (8 of 8) on
       ``ilf_eco1``, whose final netlist the equivalence checker proved equal
       to its RTL. Insertion delays and the lead range are measured again on
       r09 in the integration notes
   * - E3
     - The new layout of ``ilf`` changes its final DEF, so the checksum of
       the port-order tables fails, the recorded figures of ``ilf`` no longer
       fit (cell area moves by about the 2% of the record's bar), release
       1.0 no longer repeats from main, and ``ilf_l8``, whose settings source
       those of ``ilf``, would take the spares too.
     - high
     - The new layout is release 1.2 of ``ilf``, and release 1.0 stays
       buildable from its commit. The port-order and bus-plan tables are
       made again and the record is written again from the new layout's
       sign-off run, with each moved figure explained. ``ilf_l8`` turns the
       spare stage off in its settings.
     - The record of ``ilf`` written again from r09
       (runs/r09_spares.rst); ``make port-order-check`` on r09; ``ilf_l8``
       rebuilt with the present scripts gives l8-r02's synthesized netlist
       (51b5a78e), routed DEF (94c9268b) and final DEF (d0172518) byte for
       byte
   * - E4
     - ``make signoff`` builds the base and makes the change on it, and
       ``[frozen]`` compares only with that fresh base. A later edit of a
       shared stage moves the base's cells, ``frozen`` still passes, and the
       metal masks of the change no longer fit the base that was signed off.
     - high
     - The base's final DEF checksum is committed at its sign-off
       (eco/ilf_eco1_base.sha256), and make stops before the change when a
       rebuilt base differs.
     - ``make eco-base-check ECO_BASE=build/ilf_e4`` on a base built with
       ``hold_margin`` at 6 ps instead of 5 stops with "build/ilf_e4/final.def
       (839efb1d) is not the signed-off base of ilf_eco1 (7216d7d1)"; the
       change's first stage runs the same check
   * - E5
     - A detailed route of the whole design after the edit, a second routed
       sign-off run and a second equivalence proof would put CI at about an
       hour, and a whole-design route also moves held wires and clock
       trunks.
     - medium
     - The change routes only its own nets, with every other net held as
       fixed metal. CI runs for ``ilf_eco1`` the change, its equivalence
       proof and the checks that need no routed sign-off run (lock, design,
       bench, frozen, structure, crossings). Its routed sign-off run is part
       of ``make signoff``.
     - The change stage takes 1 minute 27 seconds and reroutes 64 nets;
       ``frozen`` passes on the base layers and on M8, M9, V7 and V8
       (runs/eco1_r01.rst). make check's time is in the README

Review of the register unit's reset and crossing mend
------------------------------------------------------

The mend of the register unit (a START accepted around a core reset arms its
picture, events cross a core reset, CTRL crosses by handshake) was reviewed
once, against the RTL and the changed sections of the plan, interface and
control notes, by working reset sequences of each domain cycle by cycle and
in a random stress bench whose synchronizers resolve one edge late. Four
findings, all taken.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A SOFT_RESET that its handshake cannot take (as the first access after
       ``hresetn`` alone, or in the last ``hclk`` cycle in which the pin reset
       is still seen) left the wait for its reset set for ever, so every later
       START read armed and was never sent.
     - high
     - A SOFT_RESET that the handshake cannot take waits and is sent once it
       can; one written before a pin reset is first seen goes with that
       reset. The wait for the soft reset is set only when it is sent.
     - The bench's SOFT_RESET cases after ``hresetn`` and at the end of a
       pin reset (doc/testbench.rst, START near a core reset), failing on
       the RTL before this fix
   * - C2
     - With ``test_mode`` high a SOFT_RESET, which then resets nothing, left
       START waiting for ever.
     - low
     - No wait is set in scan test.
     - Reading of the RTL; the interface states that SOFT_RESET has no
       effect in scan test
   * - C3
     - At ``hresetn`` the held valid bit of ``u_ctrl_cdc`` (and of every
       ``hclk``-to-core handshake) falls while the core may still sample it,
       for two or three core edges.
     - low
     - None in the RTL: either value taken is a legal outcome, the last word
       arriving or being dropped with the reset. The control notes say so.
     - The unit bench of the register block, 1,536 trials of ``hresetn``
       alone with late-resolving synchronizers
   * - C4
     - The interface gave the window in which a START after ``core_rst_n``
       falls is still dropped as one core cycle and two ``hclk`` cycles; with
       a synchronizer resolving late it is three.
     - low
     - The interface states three ``hclk`` cycles.
     - The reviewer's stress bench (drops up to 12.23 ns after the fall at
       262.5 MHz, against a bound of 12.38 ns)
