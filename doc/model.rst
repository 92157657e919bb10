Scheduler protocol models
=========================

The order of line-store reads and writes between rows is set by the
scheduler alone, so we checked its protocol in two Murphi models before
writing its RTL. ``model/sched_msg.m`` works at the level of messages
(headers, slots, line-store accesses, stream accepts) and
``model/sched_pipe.m`` works cycle by cycle with slots in flight through the
pipeline. ``make model`` generates each verifier with rumur, compiles it
with ``-O2 -mcx16`` and runs it on four threads with a limit of five minutes
a run. The target is not part of CI.

Both models stand in for the eight row ports with two or three ports and
find the port of row r as r mod P, so the wrap of row r-1 onto an earlier
port is exercised. Pictures have four CTU columns and repeat without end,
and the lag (1 to 3) is chosen again at each picture start. Data is a token
naming the picture and the row that wrote it, and each read compares the
token with the row it expects. Below, slot (r, k) is the slot that drains
transfer k of row r.

Message model
-------------

Each CTU column is split into three parts, because the windows of a slot
end inside a CTU. Part A(c) is block columns 0 to S/4-3 of CTU c, B(c) is
block column S/4-2 and C(c) is block column S/4-1. Slot (r, k) touches
these parts.

====================== ========================================= ======================
Access                 Parts (1 <= k < last)                     Row
====================== ========================================= ======================
line-store read        C(k-1), A(k), B(k)                        r-1, from r > 0
deblocked-above read   B(k-1), C(k-1), A(k), B(k)                r-1, from r > 0
left register          last column of A(k-1), taken in slot k-1  r-1, from r > 0
both writes            B(k-1), C(k-1), A(k)                      r, up to the row above the last
====================== ========================================= ======================

Slot 0 has no parts of CTU k-1, and the last slot of a row also reads and
writes B and C of the last CTU. Each cell counts the reads that the row
below still owes it, and a write to a cell that is still owed a read is an
error. Part B is owed two deblocked-above reads, as the right neighbour in
slot k and as output in slot k+1.

Row cores send headers in row-port order, one waiting at each port. The
scheduler keeps per port the row held, ``received`` and ``completed``, and
may pick any eligible port, so the results hold for any pick order. Up to
three slots are in the pipeline. The reads of a slot come in order of
parts, may continue after its last beat has drained, and come before its
own writes and before any write of a later slot. Writes complete in slot
order. The stream accepts a slot once its reads are done, in slot order,
and may trail its last write by any time. Slot (r, k) accepted on the
stream counts CTU k-1 of row r-1 (both of the last two CTUs at the last
slot) and, in the last picture row, the same CTUs of row r.

The checks are these:

- each read sees the token of the row above in the current picture, and
  the left register holds the samples of the previous CTU of that row
- no write overwrites a cell before the row below has read it
- headers arrive in the order the scheduler expects, and the slots of a
  row complete in order and on the port that still holds the row
- one port drains at a time
- ``ref_progress`` claims no CTU of which a sample is not yet accepted, and
  shows the full count of each row core at the picture barrier
- no deadlock, and the next picture can be reached from each state

Cycle model
-----------

A transfer is three or four beats (header, top block row, bottom block
row) so that slots are shorter than the pipeline. One rule is one clock
cycle, with an abstract stall input that holds the pipeline enable low and
a free choice of what the pick register loads. Row cores present headers
at any time. The table gives the latencies of the main run.

======================================== ====== ==========================
Path                                     Cycles Stalled by the enable
======================================== ====== ==========================
last beat to ``received`` (pulse path)   3      no
read address register to SRAM read       2      no (hold registers)
drain to the line-store write port       3      yes
write port to SRAM write                 5      no
SRAM write to ``completed``              1      no
lag compare to pick register             1      no
drain to stream accept                   6      yes
======================================== ====== ==========================

The read address register loads when the top block row drains. The pick
register may keep an older pick for any number of cycles, which covers a
pick made eight or more cycles before the slot ends. The draining port
continues into its next transfer without a gap when the pick register
holds that port, and otherwise the grant moves to the picked port in the
cycle after the last beat. The line store and the deblocked-above store
are one store here, with the deblocked-above windows.

The model checks that each SRAM read sees the row above and that no write
overwrites an unread cell. It checks that each header the grant drains is
truly eligible, judged by the writes that have reached the SRAM rather than
by the scheduler counters. ``completed`` may not exceed the slots whose last
write is in the SRAM, ``received`` may not exceed the slots drained, and no
pulse may be in flight when a port changes rows.

Results
-------

All runs pass. Times are for the check alone on four threads. With the
rumur and compile steps the whole target takes about three minutes.

=================== ===================================================== ======== =====
Run                 Size                                                  States   Time
=================== ===================================================== ======== =====
msg                 3 ports, 5 rows, 4 columns, 3 slots in flight          277,012  15 s
msg_two_ports       2 ports, 4 rows                                         95,586   6 s
pipe                3 ports, 5 rows, 3 beats, latencies above              617,232  36 s
pipe_short_paths    2 ports, 4 rows, 4 beats, write port 2, SRAM write 2    49,554   2 s
=================== ===================================================== ======== =====

Each rule below was also taken away one at a time (``VARIANT`` in the
model), and ``make model`` requires each of these runs to end in the
expected counterexample. This shows that the checks reach the case that
the rule is there for.

Rules for the scheduler
-----------------------

These rules were decided while the models were written. The RTL must
follow them.

1. Per port the scheduler keeps the picture row held and three counts that
   restart at each row. ``issued`` counts headers drained, ``received``
   counts last beats through the pulse path, and ``completed`` counts slots
   whose last line-store and deblocked-above write is in the macro and
   whose last beat has been accepted on the stream.
2. The waiting header of port p is a candidate when p holds a row of the
   current picture, ``issued[p]`` is below the CTU column count, and either
   the row is 0, or port (r-1) mod 8 holds a later row or has no further row
   in the picture, or ``completed`` of that port is at least
   ``issued[p] + lag + 1``. The index is ``issued`` and not ``received``,
   because ``received`` runs three cycles late after each last beat.
3. A port moves to its next row (row + 8) in the cycle in which its last
   slot completes, not when its last beat drains. Until then it is not a
   candidate, because the header waiting at it belongs to its next row.
4. Within a picture a candidate stays a candidate until it is granted, so
   the pick register may hold a pick for any number of cycles. The grant
   logic clears the pick register when it takes the pick. In that cycle the
   compare masks the port being granted, and it keeps a granted port masked
   until its header has drained.
5. ``completed`` increments in the cycle after the last write of the slot
   reaches the farthest macro, not when the write leaves the pipeline, or
   in the cycle after the accepting edge of the slot's last beat if that
   comes later.
6. A read and a write of the same line-store address in one cycle return
   the old data. The read of a column by a slot must reach the macro no
   later than the write of that column by the same slot or by the next slot
   of the row. With full-height CTUs the bottom block row drains three block
   rows after the top one, which leaves about two block rows of margin after
   the strip delay.
7. The last-beat pulse (3 cycles planned) must land before the slot of that
   beat completes, so that ``received`` of the next row starts clean.
8. Both stores are written over the output window only. The deblocked-above
   samples of the last column of A(k-1) are copied into a register of the
   port during slot k-1, before that slot overwrites them.
9. Row 0 reads neither store, and the last picture row writes neither. A
   slot of the last row completes when its bottom block row passes the
   write port.
10. ``ref_progress<n>`` advances when the stream accepts the last beat of a
    slot. The increments that the last picture row makes for its own CTUs
    are held back until the earlier rows of the same row core in the
    picture are fully counted.
11. The next picture starts, with its configuration, cleared counters and
    the grant of its first header, only after the last slot of the picture
    has completed and its last beat has been accepted on the stream. At
    that point each ``ref_progress<n>`` shows the full count of its row
    core. This rule replaces the barrier as first planned (see below).

The models count a slot as completed at its last write. The interface
also requires the slot's last beat to have been accepted on the stream
before the row below may use it, and the RTL follows that (rules 1 and 5).
Waiting for the stream as well makes a candidate later and delays a port's
change of rows. We have not rerun the models with this condition. The
testbench runs and the control smoke bench pass with it.

Correction to the picture barrier
---------------------------------

As first planned, a picture started once the last slot of the previous one
had ended, that is, once its last line-store write was done. The stream
can still hold the output of the last slots at that point, and
``ref_progress`` counts at the stream. The message model found this trace
(two ports, four rows, lag 1, run ``msg_barrier_at_write``).

======= ================================================================
Step    Event
======= ================================================================
112     Slot (2, 3) issues. Row 3, the last row, waits for it on port 1.
124     Slot (2, 3) completes. Port 0 has no further row.
126-158 Slots (3, 0) to (3, 3) drain and complete. The stream has accepted
        only (3, 0), so ``ref_progress`` shows 4 of 8 CTUs on both cores.
159     The barrier sees all rows complete and starts the next picture.
======= ================================================================

The counters are cleared with four CTUs of each row core still uncounted.
The three slots still in the output are then accepted in the new picture,
and their increments land on the counters of the new picture, which then
claim CTUs that have not been filtered. We changed the barrier to rule 11,
which costs the output latency once a picture.

Counterexamples and tests
-------------------------

Each counterexample below is the shortest trace for one rule taken away.
These runs use one thread, so the traces repeat from run to run.
The test describes how the testbench reaches the same case at full size.
All of these tests also compare each output sample with the reference
model and check the drain order at the ports. The header of transfer k of
row r is accepted only after the last beat of transfer k+lag of row r-1, or
of the last transfer of that row.

``msg_picture_counts`` (rule 2, counts that run over the whole picture)
  With two ports and lag 1, slot (3, 0) issues when row 2 has completed one
  slot, because port 0 still counts the four slots of row 0. Slot (3, 0)
  then reads part B(0) before slot (2, 1) writes it and finds the data of
  row 1. At lag 3 the same counting deadlocks instead. Test: a picture of
  17 CTU rows at lag 1 and at lag 3, with row core 0 holding back each
  header of row 8 for two slot times while row core 1 has all of row 9
  ready. A second picture four CTU columns wide at lag 3 must finish.

``msg_advance_at_drain`` (rule 3)
  Port 0 is treated as past row 0 once its last beat drains. Slot (1, 1)
  then reads part B(1), which slot (0, 2), still in the pipeline, has not
  written. Test: CTU size 16, lag 1, with row core r+1 presenting its next
  header as soon as the last transfer of row r has drained, in all rows.

``msg_barrier_at_write`` (rule 11)
  See above. Test: back-to-back pictures, with ``m_axis_tready`` held low
  for 50 cycles from the last beat of the last transfer of the picture,
  while row core 0 already offers the next picture. Each
  ``ref_progress<n>`` must reach its full count, and the first header of
  the next picture must not be accepted before the last beat of the
  previous picture is accepted.

``msg_lag_off_by_one`` (rule 2, lag compare against k + lag)
  Slot (1, 0) issues after slot (0, 0) and reads part B(0) before slot
  (0, 1) writes it. Test: lag 1, with row core r+1 always ready and row core
  r slow, so that each transfer of row r+1 is offered at the earliest
  moment the rule allows.

``msg_last_row_not_held`` (rule 10)
  With two ports, the last row 3 counts its own CTU 0 on core 1 while row 1,
  also on core 1, has two of four CTUs out. ``ref_progress1`` reads 3 and
  claims CTU 2 of row 1. Test: a picture of 17 CTU rows and 30 columns at
  lag 1. ``ref_progress0`` is checked after each accepted beat against the
  CTUs of rows 0, 8 and 16 that are fully accepted.

``msg_drained_row_picked`` (rule 3)
  Port 0 has drained the four transfers of row 0 and is picked again. The
  header waiting is the first of row 2. Test: row core n sends the first
  header of its next row right after the last beat of row n, in all rows,
  with tready stalls that keep the last slot of row n in the pipeline.

``msg_write_input_window`` (rule 8, writes over the input window)
  Slot (1, 0) overwrites part B(0) of the deblocked-above store, which slot
  (1, 1) still needs as the line above from row 0. Test: reference-model
  pictures with SAO edge classes 2 and 3 on the bottom block row of each
  CTU at block columns S/4-3 and S/4-2.

``msg_no_left_register`` (rule 8, left neighbour read from the store)
  Slot (1, 1) reads the last column of A(0) from the store and finds the
  line of row 1, written by slot (1, 0). Test: SAO edge classes 2 and 3 at
  the first column of each output window.

``pipe_received_index`` (rule 2, index from ``received``)
  While port 0 drains the last of its four transfers of row 0, ``received``
  still reads 2 with a pulse in flight, and the compare offers port 0
  again. The header granted next is the first of row 2. Test: CTU size 16
  with a picture whose last CTU column is 8 samples wide, lag 1, and all
  row cores always ready. The first header of the next row on a port must
  not be accepted before the last slot of its current row has completed.

``pipe_count_at_write_port`` (rule 5)
  ``completed`` counts slot (0, 0) two cycles before its write reaches the
  macro. Test: an assertion in the RTL that ``completed`` of a port rises
  only in the cycle after the last write strobe of the slot at the farthest
  macro, run in all testbench cases.

``pipe_no_grant_mask`` (rule 4)
  The grant takes port 0 from the pick register, and in the same cycle the
  compare loads port 0 again with the same header. After the slot the
  grant goes back to port 0, which has no header. Test: start of a picture
  with only row core 0 sending, and its second header arriving one to three
  cycles after the first is accepted. The second header must be accepted
  once.

``pipe_slow_pulse`` (rule 7, pulse path of 5 cycles, completion 4 cycles after the last beat)
  The last slot of row 0 completes while its pulse is in flight, so the
  port changes rows with ``received`` at 3. Test: the latency bench
  measures the last beat to ``received`` at 4 cycles or fewer, and an RTL
  assertion requires ``received`` to equal the column count when a port
  changes rows.

``pipe_slow_read`` (rule 6, read path of 8 cycles)
  Slot (1, 0) writes part A(0) before its own read of that part reaches the
  macro. Test: CTU size 16, sustained traffic without stalls, so that reads
  and writes of the same columns are as close as they can be.

What the models leave out
-------------------------

- Eight ports, and more than four CTU columns. The held-back rule for
  ``ref_progress`` is reached only with two ports, because with three ports
  and four columns the row below finishes first.
- Sample values, the left-context and strip-delay memories, and the banks
  of the line store. A cell stands for a part of a CTU column.
- Partial CTUs and CTU sizes. The cycle model has one read and one write
  event a slot, one store, no ``ref_progress`` and no output skid buffer
  (its stall input stands for valid gaps and tready stalls alike).
- Pictures with fewer CTU rows than ports, and a picture size that changes
  between pictures.
- Resets, the configuration handshake and the register interface.
- The pick policy (oldest row first) and its throughput. Both models allow
  any eligible pick, and liveness means that the next picture can always be
  reached, not that a fixed policy reaches it.
