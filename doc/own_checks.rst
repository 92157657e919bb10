Own checks
==========

Three short benches of ours cover what the sign-off run does not: a reset from
an unknown state, the two fixed latencies of the plan, and a shift through
every scan chain. All three run in the simulator with four-state values, and
each prints one pass line or stops with an error. The sign-off run simulates
netlists only from random and all-ones starts, so the reset check is not a
repeat of it.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Runs on
     - How
     - Fault shown to fail
   * - No control output unknown after reset
     - ``make xcheck``
     - RTL and ``build/ilf/synth.v``
     - ``tb/reset_x_tb.sv``, about 1 s each
     - ``int_status_q`` of ``ahb_regs`` without its reset: ``hrdata`` of the
       INT_STATUS read and then ``irq`` are reported unknown
   * - Last beat to ``received``, at most 4 cycles, and line-store read to
       ``above_q``, at most 6 cycles
     - ``make latency``
     - RTL and the final layout netlist
     - ``tb/latency_tb.sv`` on ``tests/cases/s64_small``, 1 s on the RTL and
       4 s on the netlist
     - three more registers on the collector's ``last_beat`` (5 cycles), and
       one more flop in front of the line store's data station (``make
       latency-bad-case``): header reads take 7 cycles. With the level's row
       taken out of the pending list, the read from the scheduler fails
       (``make latency-pending-bad-case``)
   * - Every chain shifts a stream of its length and inversion
     - ``make scan-sim``
     - the final layout netlist and ``build/ilf/scan_chains.txt``
     - ``tb/scan_shift_tb.sv``, about 4 s
     - the scan input of flop 1000 of chain 3 tied low: the chain measures
       1094 flops against 2095 described

``make check-own`` runs all three and the two bad cases of the latency bench. The
layout netlist is written by OpenROAD from ``build/ilf/final.def``, the layout
after the ECO, which make builds first where it is missing
(``tb/layout_netlist.tcl``). ``LAYOUT_DEF``, ``SYNTH_NETLIST`` and
``LATENCY_NETLIST`` point the targets at other files.

The reset check and the latency bench also run for another level, for
example ``make xcheck latency LEVEL=ilf_l8``. The RTL is then built from the
files and defines of the level's design file (``designs/ilf_l8.json``, with
``ILF_LANES`` = 8), the netlists are taken from the level's build folder
(``build/ilf_l8``) and the logs go to ``build/xcheck_ilf_l8``.
``XCHECK_DESIGN`` and ``XCHECK_DEFINES`` set the design file and the defines
directly.

For the metal-only change, ``make check-own LEVEL=ilf_eco1`` builds the RTL from
the patched copy of the sources and takes the change's synthesized and final
netlists, with the scan chain description and the floorplan report of its
base, ``build/ilf``, since the change keeps both. It leaves out the placement
checks, because the change has no placement stage of its own.

Reset from unknown
------------------

Both resets are asserted from time zero, with every register, latch and
memory unknown and both clocks at their functional rates. They are released
after 16 ``core_clk`` edges and at least 4 ``hclk`` edges, the minimum of the
interface, each at a falling edge of its own clock. From then on every
output below is sampled at each falling edge of its clock:

* ``row<n>_ready``, ``ref_progress<n>``, ``m_axis_tvalid``, ``m_axis_tlast``
  and ``m_axis_tuser`` on ``core_clk``,
* ``hreadyout``, ``hresp`` and ``irq`` on ``hclk``.

The bench then reads every word from 0x000 to 0x05C, the holes and the
write-only registers included, enables the interrupts and reads them back.
``hrdata`` must be known at the end of each read that returns OKAY. Any
unknown bit fails the run, and each output is named once, at its first
unknown sample. The data outputs (``m_axis_tdata``) are not checked.

The check moves no beat, so a register that reaches the outputs only once a
step is taken is not covered here. Below 16 lanes the phase counter of
``deblock_v`` is one, and the latency bench fails when it is unknown.

Fixed latencies
---------------

The bench replays the case files on the row ports and sets the picture
registers and START as a host would. The last beat of every output slot
waits up to eight cycles for ``m_axis_tready``, and up to sixteen cycles of
stall follow it, so that last beats reach the row ports while the pipeline
stands. Headers of odd CTU columns wait until the output stream has been idle
for 64 cycles, so that some slots find the sequencer waiting.

.. list-table::
   :header-rows: 1

   * - Figure
     - From the edge that
     - To the edge that
     - Limit
   * - ``last_beat_to_received_cycles``
     - accepts the last block beat of a transfer at ``row<n>``
     - increments ``u_scheduler.received[n]``
     - 4
   * - ``line_store_read_cycles``
     - issues a read of a window column
     - loads the read's data into ``u_deblock_h.above_q``
     - 6
   * - ``header_read_cycles``
     - issues the header step's read of the deferred column
     - loads the read's data into ``above_q``
     - 6
   * - ``descriptor_to_above_cycles``
     - loads ``u_scheduler.slot_row`` for a slot with a header read
     - loads that read's data into ``above_q``
     - none
   * - ``line_store_read_from_scheduler_cycles``
     - loads the scheduler's descriptor of the read's slot
     - loads the read's data into ``above_q``
     - 6, a listed miss

Each of the first three figures is the longest seen, and a figure of the same
name with ``_least`` before ``_cycles`` gives the shortest. The last-beat path
is counted in ``core_clk`` cycles. The reads are counted in ``core_clk``
cycles less the stall cycles, in which the phase counter of ``deblock_v``
waited in its last phase with ``pipe_enable`` low, so that an output stall or
a gap in a transfer lengthens no read. At 16 lanes every cycle is in the last
phase, and a stall cycle is one with ``pipe_enable`` low. The edge that issues
a read depends on the lanes, and so do the cycles that the RTL gives:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Read issued by
     - Window column
     - Header
   * - 16
     - the step edge that loads the step into stage 0, one step before
       ``u_line_store.read_address_q`` takes the read, and for a header the
       edge after which the sequencer is free with the header at the head of
       the skid buffer
     - 5
     - 6
   * - 8
     - the step edge that loads ``read_address_q``, as the step enters stage 3
     - 4
     - 4
   * - 4
     - the step edge that loads ``read_address_q``, as the step enters stage 4
     - 4
     - 4

When the sequencer waits for the header, the header's edge at 16 lanes is the
one that takes the beat into the skid buffer, as in the pipeline notes. A
header that came while the sequencer was still issuing a slot is counted from
the edge that issued the slot's last step (``run_q`` falls there).

A read is found at ``above_q`` by its data. The bench takes the words of
every bank of the group at the read's address from the memory models, so the
figure covers the farthest bank. A read whose data ``above_q`` already holds
cannot be timed and is counted as skipped. The bench also prints the longest
read in ``core_clk`` cycles, stalls included.

``descriptor_to_above_cycles`` is the least seen over header reads, in
``core_clk`` cycles with stalls, and is not judged. The descriptor is loaded when the header reaches
``beat_data``, one edge before the skid buffer takes it, and the first block
beat arrives a cycle after the header, so the RTL gives 8 cycles at 16 lanes
where the pipeline notes count 6 from the skid buffer.

The requirement counts the read from the scheduler, so every timed read, block
and header, is also counted from the edge at which the scheduler loaded the
descriptor of the read's slot. The slot is found by the slot fields of the
read's tag. The first slot after a reset loads the reset values of
``slot_row`` and ``slot_col`` again, so a load is taken wherever
``slot_picture_start``, ``slot_row`` or ``slot_col`` changes. The count leaves
out the same stall cycles as the reads above, and the longest is judged
against 6 cycles. The bench also prints the least, the longest with stalls
and the read that gave the longest. On ``tests/cases/s64_small`` that is the
read of the last window column of input row 0 in slot (1, 2), issued 15 steps
after the slot's first block step:

.. list-table::
   :header-rows: 1

   * - ``make latency-rtl``
     - 16 lanes
     - 8 lanes
     - 4 lanes
   * - ``line_store_read_from_scheduler_cycles``, longest of 134 reads
     - 39
     - 79
     - 159
   * - least
     - 6
     - 11
     - 21
   * - longest with stalls
     - 58
     - 84
     - 166

``make latency-netlist`` on the layout netlists of ilf and ilf_eco1 gave 39
as well. Note that a stall cycle of the bench is any cycle in which the pipeline takes
no step, so the cycles in which an empty pipeline waits for the header are
left out too. That is why the least is 6 at 16 lanes where
``descriptor_to_above_cycles`` is 8. The figure misses its limit at every
level, and the bench passes it only as a listed miss (Listed misses).

The bench takes ``LANES`` from the define ``ILF_LANES``, as the design does,
and stops at values other than 4, 8 and 16. On a netlist the probes are read
from the flops that carry the register names. ``tb/latency_probes.py`` writes
them into ``latency_probes.svh`` in the build folder for the level's lanes,
inverting QN because every flop of the kit has only that output. A register
is also found inside a generate block of its unit (a ``g_`` scope), where it
may sit below 16 lanes. A probe that is not found, or is found in two scopes,
stops the run before the simulation. Synthesis may remove ``received``, which
is then probed as unknown and fails the run for want of an end point.

``make latency-bad-case`` copies the latency netlist, puts one more flop in
front of every bit of the line store's data station, clocked like the station
(``tb/read_path_delay.py``), and passes only when the bench then fails on a
read. On the layout netlist of release 1.0 most header reads take 7 cycles,
and the last read of input row 0 never reaches ``above_q``. Below 16 lanes
the station loads once a step, so the flop costs a whole step. At 4 lanes
reads then take 8 cycles. At 8 lanes they take 6, which is within the limit,
and the bench fails only on the last reads of input row 0, which are lost.
``READ_PATH_FLOPS=2`` puts in two flops, and reads at 8 lanes then take 8
cycles.

Listed misses
-------------

Two requirements are missed at some levels and are measured all the same: the
throughput with a row change at every slot (Testbench, Throughput) and the
line-store read counted from the scheduler (Fixed latencies). Each miss stands
in ``signoff/pending``, one row a level, as its key, two or more spaces and a
reason that gives the figure, the limit and the cause. The keys have no colon,
so the sign-off command leaves them to us.

.. list-table::
   :header-rows: 1

   * - Key
     - Target
     - Figure
     - Limit
   * - ``ilf_row_change_ctu_cycles``
     - ``make bench-row-change``
     - 262.74
     - 260
   * - ``ilf_line_store_read_from_scheduler``
     - ``make latency``
     - 39
     - 6
   * - ``ilf_eco1_line_store_read_from_scheduler``
     - ``make latency LEVEL=ilf_eco1``
     - 39
     - 6
   * - ``ilf_l8_line_store_read_from_scheduler``
     - ``make latency-rtl LEVEL=ilf_l8``
     - 79
     - 6
   * - ``ilf_l4_line_store_read_from_scheduler``
     - ``make latency-rtl LEVEL=ilf_l4``
     - 159
     - 6

The row-change figure is met at 8 and 4 lanes, so those levels have no row
for it. make gives the bench the key (``+pending_key``) and adds
``+pending_listed`` when the list has a row that starts with the key and two
spaces. A figure over its limit then prints ``listed miss (signoff/pending:
KEY)`` and the run passes, and without the row the run fails. A listed row
whose figure is within the limit fails the run as well, so the row must go
once the design meets the requirement.

``make bench-row-change-bad-case`` and ``make latency-pending-bad-case`` write
a copy of the list with the level's row taken out, or put in where the figure
is met, and pass only when the run then fails on that row alone. At 16 lanes
the row-change run reports::

    ERROR at 127237.656 ns: row_change: 262.74 cycles a slot against 260 at 16 lanes, a miss, and signoff/pending has no row ilf_row_change_ctu_cycles

CI runs the row-change run with its bad case at every level, the latency
bench with its pending bad case on the RTL at 8 and 4 lanes, and both forms
at 16 lanes in ``make check-own``.

Scan shift
----------

The bench assumes 16 chains from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` and ``test_mode`` high and both clocks at 100 MHz in phase. The
chain description has one line a flop (chain, position from ``scan_in``,
clock, instance) and gives each chain's length.

Random bits enter every chain at each edge. The flops start unknown, so the
first known bit at ``scan_out[i]`` gives the chain's length, and every later
bit must equal the input that many edges back. Each SDFH flop inverts, so a
chain of odd length must invert the stream and one of even length must not.
A chain fails when its measured length differs from the description, when a
bit is wrong, or when its inversion does not match its length. At least 64
bits are compared on every chain.

Floorplan, scan and SLVT share
------------------------------

Two scripts read the layout as text and need no layout tool.
``scripts/check_floorplan.tcl`` holds a DEF, the scan chain description and the
floorplan report to the level's layout settings (``flow/settings.tcl`` for
ilf, ``flow/settings_ilf_l8.tcl`` for ilf_l8).
``scripts/check_slvt.tcl`` counts cells by threshold flavour in a netlist or a
DEF, taps, fill and decaps left out, and fails above 28% SLVT.

.. list-table::
   :header-rows: 1

   * - Item
     - Fails when
   * - outline
     - the die is not an L with the notch at the southeast corner, the box
       or the notch is more than 1% off its share, or the box differs from
       the outline frozen in the settings
   * - start_utilization
     - the settings aim at other than 60%, or the floorplan report's
       starting utilization is more than two points away
   * - keepouts
     - a row or cell lies in the notch, or a cell in an SRAM's halo
   * - macros
     - a group has the wrong count, orientation or part of the L
   * - pins
     - a port is on the wrong edge, a row port is split or out of row order
   * - layers
     - a signal pin lies above M7, or the supplies are not on M8 and M9
   * - scan_chains
     - a chain is missing, or a flop does not shift from the one before it

``make flow-check`` runs both on the synthesized netlist and the placed DEF,
and ``make flow-check-routed`` on the final DEF, where the tree, repair and
ECO cells have joined. ``make flow-check-cases`` runs them on the bad inputs
in ``tests/cases/`` (a netlist with 40% SLVT, and a square die with misplaced
macros, pins, supplies and chains) and fails unless every item above fails
there. All three are part of ``make check-own``.

Stops on bad sources
--------------------

Four targets show that a wrong input stops the build rather than passing
unnoticed. Each passes only when the tool stops with the expected message.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected stop
   * - ``make constraints-bad-case``
     - the sign-off SDC helper missing (``SDC_HELPER`` set to a path that
       does not exist)
     - synthesis and the timer stop on the constraints' error, so that the
       port budgets are never counted from the clock edge
   * - ``make lanes-bad-case``
     - ``LANES`` = 8 and 4
     - elaboration stops with the message that only 16 lanes are
       implemented
   * - ``make port-order-bad-case``
     - a copy of the final DEF with ``row0_data[100]`` moved onto the south
       edge
     - the pin-order script refuses the pin, which is not on its edge
   * - ``make port-order-same-bad-case``
     - a copy of the pin-order tables with ``row0_valid`` and ``row0_ready``
       exchanged
     - the pin-order comparison names both rows

``make port-order-check`` regenerates the pin-order tables from the final DEF
and fails when they differ from the committed ones (doc/port_order.rst for
ilf, ``doc/port_order_LEVEL.rst`` for another level).
``make port-order-same`` compares the regenerated tables with those of ilf
without their positions, pitches and strap counts, so that a level with its own
outline must keep every pin's edge, layer, direction and place in the order.
``make lef-pins-check``
compares every signal pin of the hand-off abstract with the final DEF, layer
and rectangle, and ``make lef-pins-bad-case`` shows it refusing an abstract
with ``irq`` moved 1 um. ``make bench-reset-hazard``
(Testbench, Resets inside a transfer) belongs to the same group. CI runs all
of them.

Netlists and cell models
------------------------

Netlists run with the kit's RVT cell models where they lie, without their
timing checks. The kit has no models of its LVT and SLVT cells, so copies of
the RVT models with the cell names changed are written to the build folder.
``dff.v`` is not read, because it repeats three flops of the sequential file
without their unknown states. The macros use the models in ``models/``, and
the RTL takes the kit's model of its clock-gate cell.
Clock gates and buffers on a clock add zero-delay steps. We checked that the
simulator takes the old value at a flop behind 33 such steps, so the chains
and the pipeline see no hold race.
