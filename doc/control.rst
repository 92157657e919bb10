Control units
=============

The control side moves whole transfers from the eight row ports into the
filter pipeline, one port at a time, in the order that the lag rule and the
oldest-row-first policy allow. It is made of the eight ``row_port``
instances, the ``row_collect`` station chains, the ``scheduler``, the
``row_counters`` and the ``ahb_regs`` register block, which is the only unit
with logic on ``hclk``.

Row ports
---------

Each port has two entries at its pins (``g_entry[0]`` and ``g_entry[1]``,
one clock gate each). Every row-port input goes straight into an entry
register, with no logic in front of it, and ``row<n>_ready`` comes straight
from the flop ``ready_q``. The clock-gate enables are flops too
(``write_q``), loaded together with ``ready_q``.

Because ready is registered and the pins go straight into registers, the
port cannot look at ``row<n>_valid`` before the edge. We therefore write an
entry at every edge at which ready is high, whether a beat comes or not, and
the two entries take turns. The entry's valid bit then tells, in the next
cycle, whether a beat was taken. That cycle is the beat's arrival, and all
tracking below works on arrivals. An entry that was written with valid low
is simply free again.

Ready is set for the next edge when all of these hold:

* the entry that the next edge writes is free, counting a pop at this edge
  but not one at the next,
* the pin state after this cycle's arrival is not ``WAIT_GRANT``,
* a header that may be taken at this edge will follow on, or none can be
  taken (the pin state expects a block, or ready is low now),
* the core domain is out of reset after this edge (``rst_next_n``).

A steady stream moves one beat a cycle, because a beat that arrives can pop
in its arrival cycle. When the pipeline stops, the two entries catch the
beat taken at that edge and the one before it. A port that waits for a header
it may not follow on with drops ready for one cycle after each edge at which
it was high, so such a header is taken at most one cycle later.

The pin state follows the transfer at the pins, one cycle behind them.

.. list-table::
   :header-rows: 1

   * - State
     - Ready
     - Left when
   * - ``EXPECT_HEADER``
     - entry free
     - a header arrives
   * - ``WAIT_GRANT``
     - low
     - the scheduler grants the transfer
   * - ``BLOCKS``
     - entry free
     - the last block beat arrives

A port takes a header whenever it has room, whatever the other ports are
doing, and then holds ready low until the transfer is granted. Block beats
therefore move on one port only.

The port counts the block beats of its transfer from its own expected
position (k, r) and the picture configuration. The last-beat pulse comes
from the arrival, one cycle after the pin handshake, and never waits for the
pipeline. The window size is computed in two register stages after each
position change. The first block beat after a change still sees the old
size, which does no harm because every window is at least two blocks wide
and two high. A header whose ``ctu_x`` or ``ctu_y`` differs from the
expected position raises ``header_error``. The entry keeps the header as it
came, and the port puts the expected position into bits 15:0 when it offers
the header, so the pipeline and the slot descriptor see the transfer that
the port expects. The position cannot move on before the header has left,
because a transfer has at least four blocks and the entries hold two beats.
Only the row over 8 is stored, since port n carries rows n, n+8 and so on.

Reset at the ports
^^^^^^^^^^^^^^^^^^

The core domain takes its reset from the register ``core_reset_q`` in
``ahb_regs``, one edge after the synchronized pin reset and the soft reset.
Its input, ``core_reset_next_n``, goes to the ports and to ``axis_out``,
where it is folded into the D input of ``ready_q`` and of the stream's valid
flop. Both flops are therefore low at every edge at which the logic behind
them is in reset.

The first edge of a pin reset needs care. ``core_rst_n`` falls at any time,
and the synchronizer output falls with it, but a flop can only follow at the
next ``core_clk`` edge. At that first edge ``row<n>_ready`` and
``m_axis_tvalid`` still show the values of the cycle before, so a beat may
move at the pins. The core domain is not in reset yet at that edge, so the
port or the output buffer takes the beat as usual. From the next edge on the
domain is in reset, the beat is dropped with the rest of the picture, and
both outputs are low. The row cores restart the picture after a new START in
any case. The soft reset is synchronous, so ready and valid are already low
at its first edge.

After a reset ends, ``row<n>_ready`` stays low for two more cycles (the
``core_reset_q`` register and the ready register).

Turn on the collector
^^^^^^^^^^^^^^^^^^^^^

A granted port owns the collector (``owner_q``) until the last block of its
transfer leaves the port entries. It keeps the turn for its next transfer,
with no idle cycle, when that header is taken at the pins no later than the
edge at which the last block leaves and the transfer index is below
``limit``, the bound that the scheduler sends for the port's row. Otherwise
it gives the turn back (``released``). A header taken at that same edge
arrives only in the next cycle, so when one may come and may follow on, the
port holds its turn one cycle longer (``release_pending_q``) and gives it
back then if none came. The follow-on decision is registered in
``follow_q`` at the edge that takes the header, from the same terms that set
ready, so a header that does not follow on never has a block taken behind
it. The next transfer of a port in a new row never follows on, because a
port moves to its next row only when the last slot of its current row has
completed.

Control signals between the units
---------------------------------

Every event from a port passes one register in ``row_collect`` on its way to
the scheduler.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``header_waiting``
     - ``row_port``
     - level, a header waits for a grant and the port has no turn
   * - ``last_beat``
     - ``row_port``
     - pulse, the last block beat arrived (one cycle after the pins took it)
   * - ``header_taken``
     - ``row_port``
     - pulse, a header left the port entries into the collector
   * - ``last_pop``
     - ``row_port``
     - pulse, a last block beat left the port entries
   * - ``released``
     - ``row_port``
     - pulse, the port gave up its turn, with its last block or one cycle later
   * - ``header_error``
     - ``row_port``
     - pulse, the header position was not the expected one
   * - ``grant``
     - ``scheduler``
     - pulse, the waiting header of that port may go
   * - ``limit``
     - ``scheduler``
     - 9 bits, transfers of the port's row with a lower index are eligible
   * - ``advance``
     - ``row_collect``
     - the chains and the port entries move (``beat_ready``)
   * - ``last_taken``
     - ``row_collect``
     - the pipeline takes a last block beat at this edge
   * - ``header_loading``
     - ``row_collect``
     - a header reaches ``beat_data`` at this edge, with its position

Collector
---------

The west chain runs from port 0 through the stations of ports 1, 2 and 3 to
the corner, and the north chain from port 7 through 6, 5 and 4. Each station
is one register of the 272-bit bus behind a clock gate, and a beat needs one
to four stations to reach the corner (port 3 and port 4 one, port 0 and
port 7 four). The ends of the two chains are merged by their valid bits and
face the pipeline's input skid buffer directly. Because that buffer's ready
comes from flops, it serves as the advance of every station and of the port
entries, and no further buffer is needed at the corner.

Only the owner offers beats. A new grant waits until the last beat of the
previous owner has been taken by the pipeline, so the chains are empty and a
station never sees its own port and its upstream neighbour at once.

Scheduler
---------

State
^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``row_group[n]``
     - 6
     - picture row held by port n, over 8 (``picture_row[n]`` is the row)
   * - ``issued[n]``
     - 9
     - headers of that row taken into the collector
   * - ``received[n]``
     - 9
     - last beats of that row taken at the pins
   * - ``written[n]``
     - 9
     - slots of that row whose last store write is done (``slot_written``)
   * - ``accepted[n]``
     - 9
     - slots of that row whose last beat has been accepted on the stream
       (``slot_output_done``)
   * - ``completed[n]``
     - 9
     - slots of that row that are both written and accepted
   * - ``threshold[n]``
     - 9
     - ``issued[n]`` + lag + 1
   * - ``oldest_q``
     - 3
     - port that holds the oldest row of the picture
   * - ``owner_valid_q``, ``owner_q``
     - 1, 3
     - port that holds the collector
   * - ``tails_q``
     - 3
     - last beats popped and not yet taken by the pipeline
   * - ``pick_valid_q``, ``pick_port_q``
     - 1, 3
     - the pick register

A slot completes when its last store write is done and its last beat has
been accepted on the stream, whichever comes later. The grant rule of the
interface needs both, because a slot of the row above can have written the
stores while its last beat still waits for ``m_axis_tready``. Both events
arrive in slot order, so ``completed`` is the smaller of ``written`` and
``accepted``. It is a register of its own and increments when both counts
are ahead of it, so the lag compare still reads a flop.

A port changes rows (row + 8, counts cleared) in the cycle in which the last
slot of its row completes, and not when its last beat drains. Until then its
next header waits, because ``issued`` equals N. The change also waits until
``received`` has reached N. The last-beat pulse takes 3 cycles and a slot
completes long after its last beat, so in practice this never delays a row,
but it keeps a late pulse from landing in the counts of the next row. For
the same reason the change waits for the last ``slot_output_done`` of the
row, so no output pulse of the old row is counted in the new one.

Eligibility and pick
^^^^^^^^^^^^^^^^^^^^

The waiting header of port n is eligible when the picture runs,
``CTRL.enable`` is set, the port holds a row of the picture with fewer than N
headers issued, the port is not the owner, and one of these holds: the row is
0, the port of row r-1 holds a later row, or that port holds row r-1 and its
``completed`` is at least ``threshold[n]``. In addition, ``received[n]``
must equal ``issued[n]``, so every transfer of the row issued so far has had
its last beat taken at the pins. The index of the waiting transfer is
``issued[n]``, which is up to date whenever the header can be eligible.
``received`` trails ``issued`` by a few cycles after each transfer, and by
the time a port that gave up its turn can be picked again it has caught up,
so this term costs no cycle.

Rows of a picture always sit on consecutive ports from the port of the oldest
row, because row r+1 cannot finish before row r has completed. The
oldest-row-first policy is therefore a priority that rotates with
``oldest_q``, which moves on when that port changes rows. The compare of all
eight ports and the rotating priority load ``pick_valid_q`` and
``pick_port_q`` in one cycle from the registered counters. The pick register
is reloaded every cycle, so a pick is ready as soon as a header becomes
eligible, long before the draining slot ends.

``limit[n]`` is ``completed`` of the row above less the lag, or all
transfers when the row above has finished or the row is 0, and 0 while the
picture does not run or ``CTRL.enable`` is clear.

Grant
^^^^^

The scheduler grants the pick when no port owns the collector and
``tails_q`` is 0. ``owner_valid_q`` clears when the owner's ``released``
arrives, and in that cycle the owner is no longer masked, so its own next
header can win the following pick. ``tails_q`` counts last beats that have
left a port but not reached the pipeline, so it reaches 0 only when the
chains are empty. A take from the nearest station can arrive one cycle
before its pop is counted, which makes the count pass through 7 for a cycle.

Picture barrier
^^^^^^^^^^^^^^^

A picture starts when a START is pending, no picture runs, no port owns the
collector, the chains are empty and ``pipe_empty`` is high. At that edge the
pending configuration is copied into the ``cfg_*`` registers and
``start_taken`` pulses. One edge later ``start_taken`` clears every port
counter and sets ``running_q``. The clear reaches every counter of the
eight ports, so it comes from a flop rather than from the barrier compare.
This costs one cycle a picture. The picture ends at the
``slot_output_done`` of the slot with both last flags, which pulses
``picture_done``. Because the barrier waits for the last output beat, each
``ref_progress<n>`` shows its full count before the next picture starts.

Slot descriptor
^^^^^^^^^^^^^^^

The descriptor registers (``slot_row`` and the rest) load at the edge at which
a header reaches ``beat_data``, from the position that the port wrote into
bits 15:0 and the configuration. They are valid while the header beat is
offered and hold until the next header arrives, so the pipeline may sample
them when it takes the header.

Row counters
------------

Each ``slot_output_done`` adds to the counter of the row above (core
(r-1) mod 8) 0 for slot 0, 1 for slots 1 to N-2 and 2 for slot N-1, or 1 when
N is 1. The last picture row adds the same amounts to its own core. In a
picture of nine rows or more those own counts are collected in ``held_q``
until the last slot of row R-8 has been output, which completes the count of
row R-9, and are then added in the same cycle as that slot's own count. The
registers update one cycle after the ``slot_output_done`` pulse, so with the
pulse registered at the accepting edge of the last beat they update one
cycle after that edge. The counters run modulo 2^16 from reset.

Register block and clock crossings
----------------------------------

Crossings
^^^^^^^^^

Every signal that crosses between ``hclk`` and ``core_clk`` is listed below,
by the register it leaves and the first register it reaches. All of them are
in ``ahb_regs``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From (register)
     - To (first register)
     - Scheme
   * - START and the configuration copy, hclk to core
     - ``u_start_cdc.request_q``, ``held_valid_q``, ``held_data_q`` (31)
     - ``u_start_cdc.u_request_sync``, ``dst_valid``, ``dst_data``
     - ``handshake_cdc``
   * - SOFT_RESET request, hclk to core
     - ``u_soft_reset_cdc.request_q``, ``held_valid_q``, ``held_data_q`` (1)
     - ``u_soft_reset_cdc.u_request_sync``, ``dst_valid``, ``dst_data``
     - ``handshake_cdc``
   * - ``CTRL.enable``, hclk to core
     - ``u_ctrl_cdc.request_q``, ``held_valid_q``, ``held_data_q`` (1)
     - ``u_ctrl_cdc.u_request_sync``, ``dst_valid``, ``dst_data``
     - ``handshake_cdc``
   * - status snapshot, core to hclk
     - ``u_status_cdc.request_q``, ``held_valid_q``, ``held_data_q`` (148)
     - ``u_status_cdc.u_request_sync``, ``dst_valid``, ``dst_data``
     - ``handshake_cdc``
   * - acknowledges of the four handshakes, back to the source
     - ``acknowledge_q`` of each
     - ``u_acknowledge_sync`` of each
     - ``sync_2ff``
   * - core domain in reset, with and without the soft reset, to hclk
     - ``core_alive_q``, ``core_pin_alive_q``
     - ``u_core_alive_sync``
     - ``sync_2ff``
   * - hclk domain in reset, to core
     - ``u_hclk_reset_sync.release_q``
     - ``u_hclk_alive_sync``, ``u_event_reset_sync``
     - ``sync_2ff``

The held word and valid bit of a handshake are read in the destination only
when the synchronized request has changed, and they do not change until the
acknowledge returns, except at a reset of the source. There the valid bit
falls while the destination may still take it, for two or three of its edges
until it sees the reset, and either value it takes is a legal outcome: the
last word arrives or is dropped with the reset. The soft reset request therefore reaches the core
domain only through ``u_soft_reset_cdc``, and the 16-cycle count and the
core reset register that follow it are core-domain flops. No other register
takes an input from a register of the other clock, and the crossing list of
the sign-off configuration names the same registers. ``core_rst_n`` and
``hresetn`` reach only their reset synchronizers.

``handshake_cdc`` sends one word with a request toggle and returns an
acknowledge toggle. The word and a valid bit are held in the source until the
acknowledge returns, and the destination takes them when the synchronized
toggle changes. A reset of the source turns the toggle back to 0, which the
destination sees as one more word. The valid bit is cleared by the same
reset, so that word carries nothing and is dropped. In the three
handshakes from ``hclk`` to the core, either side clears its own half while
it sees the other in reset, so both restart from 0. This relies on the
minimum reset length of the specification: the far side must notice a reset
before it ends. The status handshake takes ``hresetn`` alone, on the core
side through ``u_event_reset_sync``, and runs on through a core reset.

The status snapshot holds ``busy``, three event flags (picture started,
picture done, header error), the core's picture count and the eight
``ref_progress`` values. The core sends a new snapshot whenever the
handshake is free. An event waits in its flag until a snapshot has taken it,
so none is lost outside an ``hresetn``. The picture-done and header-error
flags are cleared only while ``u_event_reset_sync`` shows the ``hclk`` domain
in reset, so an event of that time is dropped rather than reported once
``hresetn`` has ended, and a core reset keeps them. The started flag belongs
to the request that the core domain took, so a core reset clears it, and so
does ``hclk_reset_seen``. The ``hclk`` side discards what arrives during its
own reset, because ``int_status_q`` and the destination half of the
handshake are held in reset. Events within the synchronizer delay after the
release (two ``hclk`` edges and two ``core_clk`` edges) are dropped as well.
Counting the flops on the way, a round trip takes at most three ``hclk`` and
three ``core_clk`` cycles, and a value or a flag that just missed a snapshot
reaches its ``hclk`` register at most seven ``hclk`` and three ``core_clk``
cycles after the core edge that sets it. The edges of the two clocks cannot
all fall at their worst together, so the bound is eight ``hclk`` cycles over
the whole ``hclk`` range. The picture-done flag sets two ``core_clk`` edges
after the accepting edge of the last beat, the header-error flag four edges
after the port takes the header, and the started flag one edge after
``start_taken``.

START and enable
^^^^^^^^^^^^^^^^

A START write copies the four configuration registers and sets
``STATUS.armed``. The copy is sent once the start handshake is free, and the
core domain derives W/4, H/4, N and R from it before it raises
``start_pending``. ``armed`` clears when a snapshot reports that the picture
started and the request has been sent (``start_sent_q``). A START while
armed sets ``start_overrun``.

A core reset drops only the request armed before it (``start_drop``), at
the SOFT_RESET write or at the rising edge of ``core_pin_reset_seen``, which
follows ``core_rst_n`` through ``core_pin_alive_q`` and two ``hclk`` flops. A
START written later stays armed. Sending waits while the ``hclk`` side sees
the core domain in reset, and from a SOFT_RESET write until that reset is
seen (``start_hold``), so that the started event of an older request cannot
clear a newer one.

CTRL crosses in ``u_ctrl_cdc``. A word is sent after each write
(``ctrl_pending_q``), and writes that come while one is in flight share the
next word.
After an ``hresetn`` alone, CTRL reads 0 again while a running picture must
go on, and as no word is sent the core domain keeps its last enable. A core
reset clears the core's enable, and while the ``hclk`` side sees that reset
it marks CTRL pending again if CTRL has been written since ``hresetn``
(``ctrl_written_q``), so the last value is sent once the reset ends.

AHB timing
^^^^^^^^^^

Accesses to holes, non-word or unaligned accesses and writes to read-only
registers are known in the address phase and take the two-cycle ERROR. The
value of a PIC_WIDTH, PIC_HEIGHT, CTU_SIZE or LAG write is known only in the
data phase, and the AHB port delays leave no time for a path from ``hwdata``
to ``hresp`` in the same cycle. These four writes therefore take one wait
state, in which the value is checked, and then complete with OKAY or take
the two-cycle ERROR. All other transfers complete with no wait state. Read
data come from the registers through a multiplexer on the registered
address, so a read right after a write sees the new value.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - hclk domain
   * - ``core_rst_n``
     - all control state cleared, ready low
     - request armed before the reset dropped, busy, PIC_COUNT and FILTERED
       cleared, INT_STATUS kept, CTRL sent again
   * - SOFT_RESET write
     - as ``core_rst_n`` for 16 cycles (``soft_reset_count_q``)
     - as for ``core_rst_n``
   * - ``hresetn``
     - pending start and status events dropped, enable kept, picture goes
       on
     - all registers to reset values, ``irq`` low, ``hreadyout`` high

The soft reset handshake is cleared by the pin reset alone, so the reset it
starts does not clear the request that started it. In ``test_mode`` the soft
reset is held off, and the core domain takes the pin reset directly, as the
synchronizers do.

The core domain's reset is the register ``core_reset_q``, which loads the
synchronized pin reset and the soft reset count one edge ahead of the domain
(see the row ports). A SOFT_RESET thus holds the domain for exactly 16
edges.

``hreadyout`` and ``hresp`` are the only outputs that are not taken straight
from a flop. Each is ``phase_q`` through one gate with the synchronized
``hreset_n``, because they must read OKAY while ``hresetn`` is asserted,
from the moment it falls. The AHB budget leaves more than 0.8 ns for that
gate. ``hrdata`` comes from the registers through the read multiplexer on
the registered address, and ``irq`` from a flop.

Measurements
------------

The smoke bench ``tb/unit/ctrl_smoke_tb.sv`` runs the control units with a
stand-in for the pipeline, which takes beats with random stalls and reports
each slot written and output some cycles after its last beat. The row cores
replay the case files with random gaps and now and then hold a header back
for a long time. The bench checks the lag rule at every grant and follow-on,
one port in a transfer with ready high, the slot descriptor against each
header, the counters against the CTUs that are fully out after every slot,
the final counts, ``FILTERED`` and ``INT_STATUS``, a few ERROR responses, and
W1C and ``start_overrun``. It needs the wrappers, the five control units and
a model of the library's clock-gating cell, and takes the case folder as
``+case=tests/cases/NAME``. We ran it in the simulator with the library's own
cell model and in Verilator with the project's model of the cell. The bench
takes the kind of each beat (header, last block) from
the picture geometry, because the port itself knows it only at the arrival.

Other plusargs: ``+seed=N``, ``+steady`` (no gaps and no stalls),
``+soft_reset``, ``+core_reset``, ``+hclk_reset``, ``+bad_header``,
``+stall_row=9 +stall_col=9`` (one core stops before that transfer).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - cases s64_small, s64_17rows_lag1, s16_lag3, s32_partial, w4096, sao_edges
     - pass
   * - sustained_1080p with core 1 stopped before transfer 9 of row 9
     - pass, the last row's counts are held back
   * - soft reset, core reset and hclk reset in mid-picture
     - pass
   * - last block beat at the pins to ``u_scheduler.received[n]``
     - 3 cycles (entry, event register, station, counter)
   * - idle cycles at the pipeline input, follow-on, steady traffic
     - 0
   * - idle cycles at the pipeline input, port change, steady traffic
     - 3.75 on average, 5 at most (sustained_1080p)

We checked that the bench fails with the lag compare one slot short, with
the limit ignored on follow-on, and with the last row's hold-back removed
(the last one only in the stopped-core run). With the row ports at the pins
we repeated the first two, and checked that it also fails when ready ignores
a header that may have been taken (blocks then move on several ports).

Open points
-----------

- A port change leaves up to seven idle cycles at the pipeline input (5 at
  most in the smoke bench), against one cycle in the plan's throughput
  budget. The grant waits until the chains are empty, and the path from the
  release through the station, the scheduler and the grant register to the
  next port takes three of those cycles. The release takes one more when the
  draining port's next transfer is eligible but its header is late, and the
  new header passes one to four stations. With
  row cores that always hold their next transfer the port changes once a CTU
  row (0.12 cycle a CTU at 1920x1080), but a run that changes rows at every
  slot would cost about 4 cycles a slot.
- The descriptor registers load when the header reaches ``beat_data``, one
  cycle before the pipeline takes it when the pipeline waits. Measured from
  ``u_scheduler.slot_row``, the line-store read path therefore counts one
  cycle more than from the take of the header.
- The bench does not drive the pipeline units, so output timing, the
  ``slot_written`` and ``slot_output_done`` timing and the line-store ordering
  were not checked here.
- The smoke bench still instantiates the scheduler without
  ``slot_output_port``, which is ``slot_output_row[2:0]`` at the top. With
  that port connected it passes all cases of the table above, with two seeds.
