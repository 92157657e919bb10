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
       two more on the way into ``above_q`` (7 cycles)
   * - Every chain shifts a stream of its length and inversion
     - ``make scan-sim``
     - the final layout netlist and ``build/ilf/scan_chains.txt``
     - ``tb/scan_shift_tb.sv``, about 4 s
     - the scan input of flop 1000 of chain 3 tied low: the chain measures
       1094 flops against 2095 described

``make check-own`` runs all three. The layout netlist is written by OpenROAD
from ``build/ilf/final.def``, the layout after the ECO, which make builds first
where it is missing (``tb/layout_netlist.tcl``). ``LAYOUT_DEF``,
``SYNTH_NETLIST`` and ``LATENCY_NETLIST`` point the targets at other files.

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
     - Counted in
     - Limit
   * - ``last_beat_to_received_cycles``
     - accepts the last block beat of a transfer at ``row<n>``
     - increments ``u_scheduler.received[n]``
     - ``core_clk`` cycles
     - 4
   * - ``line_store_read_cycles``
     - loads the step of the read into stage 0 (the pipeline edge before
       ``u_line_store.read_address_q`` takes it)
     - loads the read's data into ``u_deblock_h.above_q``
     - pipeline cycles
     - 6
   * - ``descriptor_to_above_cycles``
     - loads ``u_scheduler.slot_row`` for a slot with a header read
     - loads that read's data into ``above_q``
     - ``core_clk`` cycles, the least seen
     - none

A read is found at ``above_q`` by its data. The bench takes the words of
every bank of the group at the read's address from the memory models, so the
figure covers the farthest bank. A read whose data ``above_q`` already holds
cannot be timed and is counted as skipped. Pipeline cycles are the edges of
the clock gate in front of ``above_q``, so an output stall lengthens no read.
The bench also prints the longest read in ``core_clk`` cycles, stalls
included.

``descriptor_to_above_cycles`` is printed and not judged. The descriptor is
loaded when the header reaches ``beat_data``, one edge before the skid buffer
takes it, and the first block beat arrives a cycle after the header, so the
RTL gives 8 cycles where the pipeline notes count 6 from the skid buffer.

On a netlist the probes are read from the flops that carry the register
names. ``tb/latency_probes.py`` writes them into ``latency_probes.svh`` in
the build folder, inverting QN because every flop of the kit has only that
output. A register that synthesis removed is probed as unknown and named in
the output, and a missing ``received`` fails the run.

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
floorplan report to the settings of ``flow/settings.tcl``.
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

Three targets show that a wrong input stops the build rather than passing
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

``make port-order-check`` regenerates the pin-order tables from the final DEF
and fails when they differ from the committed ones. ``make lef-pins-check``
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
