l8-r01: first layout of ilf_l8 and its whole sign-off run
========================================================

l8-r01 is the first layout of the 8-lane level, built by ``make route gds
handoff LEVEL=ilf_l8`` from the RTL of 0a88fac (``ILF_LANES`` = 8) with the
scripts of c4d92c4, on 8 threads in 17 minutes. The flow is the one that
repeats release 1.0 for ``ilf``, with the settings of ``ilf`` and the box
grown from the 8-lane cell area (Design plan, Outline of ilf_l8).

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilf`` (release 1.0)
     - ``ilf_l8`` (l8-r01)
   * - cells after synthesis
     - 88,390
     - 82,680
   * - registers
     - 32,551
     - 31,939
   * - cell area by LEF size
     - 15,155.9 um2
     - 14,312.0 um2
   * - bounding box
     - 284.58 x 237.06 um
     - 280.80 x 233.82 um
   * - starting utilization
     - 0.599
     - 0.600

The shared kernels are about half of their 16-lane size, but the collectors
that hold three steps of results in flight take much of that back, so the
netlist is only 5.6% smaller in area.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (flow report, slow corner)
     - core_clk setup
     - hold, fast
     - Other
   * - detailed placement
     - met
     - not repaired
     - utilization 0.677
   * - global route
     - +25.9 ps
     - +5.0 ps
     - 0 overflowing gcells, utilization 0.703
   * - ECO, final
     - +37.0 ps
     - +10.0 ps
     - 117,588 cells, 0 router violations, utilization 0.709

For ``ilf`` the same stages gave +67.0 ps at global route and +76.9 ps after
the ECO. The 8-lane netlist has the phase multiplexers in front of the
kernels, and ``phase`` and ``phase_advance`` fan out across three units.

The units sit where they sit in ``ilf`` (runs/ilf_l8_units.png, medians in
um): scheduler (121, 217), ``deblock_v`` (35, 146), ``axis_out`` (270, 124),
row counters (277, 194). The bus plan's tables (doc/bus_plan_tables_ilf_l8.rst)
give every segment positive slack. The thinnest are the output buffer's two
segments: ``m_axis_tready`` to the output buffer 61 ps over 59 um (78 ps
over 30 um in ``ilf``) and the output buffer to the stream pins 67 ps over
52 um (152 ps over 23 um), because ``axis_out`` was placed at the east end of
the shorter notch edge. Port 6's pins to its register gained 53 ps.

Own checks
----------

``make check-own LEVEL=ilf_l8`` on the final netlist passed: SLVT 4.8% of
117,588 cells, the floorplan and scan check (outline, start utilization,
keep-outs, macros, pins, layers, chains) on the placed and the final DEF, the
four-state reset check on the RTL and the synthesized netlist, the latency
bench on the RTL and the layout netlist (last beat 3 cycles, window-column
and header reads 4 cycles, slot issue to ``above_q`` 12 cycles, not judged),
its bad case (reads that never reach ``above_q``) and the scan shift through
all 16 chains (2,100 or 2,101 flops on ``core_clk``, 423 on ``hclk``).
``make port-order-same LEVEL=ilf_l8`` and the LEF pin check (2,760 pins)
passed.

Whole sign-off run
------------------

``signoff run signoff/ilf_l8.toml -j 8 --record`` on this build::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 135 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  structure    7 of 7 items passed, 222 s
    PASS  placement    4 of 4 items passed, 246 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  grid         7 of 7 items passed, 444 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  frozen       5 of 5 items passed, 826 s
    PASS  crossings    8 of 8 items passed, 1035 s
    PASS  lvs          7 of 7 items passed, 1182 s
    PASS  macros       15 of 15 items passed, 1591 s
    PASS  parasitics   3 of 3 items passed, 1678 s
    FAIL  electrical   12 of 13 items passed, 1678 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, hresetn
    PASS  slack        42 of 42 items passed, 1694 s
    PASS  corners      11 of 11 items passed, 1694 s
    PASS  rtl          7 of 7 items passed, 1782 s
    PASS  gatesim      24 of 24 items passed, 2184 s
    PASS  power        4 of 4 items passed, 2616 s
    PASS  ir           2 of 2 items passed, 3653 s
    PASS  mutants      2 of 2 items passed, 3654 s
    PASS  drc          3 of 3 items passed, 4239 s
    PASS  routing      6 of 6 items passed, 4321 s
    PASS  exceptions   3 of 3 items passed, 9917 s
    PASS  constrained  19 of 19 items passed, 9919 s
    PASS  clocks       16 of 16 items passed, 9919 s
    PASS  sdc          21 of 21 items passed, 9924 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ilf_l8 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

It took 2 hours 45 minutes on 8 cores, most of it the constraint audit of the
ports. Figures beside release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilf_l8`` (l8-r01)
     - ``ilf`` (release 1.0)
   * - setup, func, SS / TT / FF
     - +46.9 / +214.9 / +287.7 ps
     - +89.7 / +210.8 / +253.5 ps
   * - hold, func, SS / TT / FF
     - +17.8 / +14.4 / +9.0 ps
     - +20.5 / +14.6 / +8.8 ps
   * - setup, shift, SS / TT / FF
     - +8.361 / +8.542 / +8.639 ns
     - +8.337 / +8.528 / +8.631 ns
   * - least output slack, SS
     - +116.9 ps (``m_axis_tdata[6]``)
     - +134.9 ps (``ref_progress2``)
   * - recovery, SS
     - +486.5 ps
     - +574 ps
   * - static IR drop, VDD / VSS (estimate)
     - 2.20% / 2.30%
     - 1.53% / 1.98%
   * - power, sustained 1080p (estimate)
     - 236.4 mW
     - 257.1 mW
   * - goal ``ctu_cycles_at_16_lanes``
     - 258.52 (at most 260)
     - 258.65
   * - goal ``die_area_um2``
     - 65,657 (at most 65,657)
     - 67,463
   * - coverage, lines and branches
     - 99.14% and 98.70%
     - 99.1% and 98.7%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS, routing
     - 0 on 140 of the die's windows, trace pass, 0 violations
     - the same

The worst setup path runs from the phase counter (``u_deblock_v.g_phases.
phase_q[0]``) through the luma kernel's group multiplexer into its analysis
register. The equivalence check of the RTL with the synthesized netlist
settled 229 of 98,614 compare points (registers of the shared luma kernel's
analysis stage) by 20,000 random cycles rather than by proof, as the command
notes; at 16 lanes it was 513 of 100,450. The record check wrote the 19
main figures of ``ilf_l8`` into runs/signoff.csv, against which the next run
is compared.

Diagnosis and fix
-----------------

The electrical check failed one item, port_buffers: ``core_rst_n`` and
``hresetn`` reach logic with no buffer. Both reset inputs also feed the
dont-touch test bypass of their synchronizer, so the port buffering before
placement skips them (RSZ-0085 in the placement log, for ``ilf`` as well).
In ``ilf`` the repair of the same stage put a buffer in front of all loads of
each, and in ``ilf_l8`` it buffered only some, leaving ``core_rst_n`` on the
bypass gate and ``hresetn`` on the gate and both synchronizer flops.

The ECO stage now gives a reset input that drives anything but a buffer one
buffer next to its pin, in front of all its loads (96609d8). On a rerun of
the ECO from the same routed database both ports drive only their buffer,
with setup +37.0 ps, hold +10.0 ps at fast and no router violation, as before.
In ``ilf`` the ports drive only buffers at that point, so the stage adds
nothing there and the release layout is unchanged.

``make route gds handoff LEVEL=ilf_l8`` then reran the ECO, the GDS and the
hand-off views in the build folder (l8-r02, final DEF d0172518, 117,590
cells). ``signoff run signoff/ilf_l8.toml --only electrical`` on it passed
every item, port_buffers included; its only failure was the pending row
that listed the miss, which nothing failed under any more, so the row was
removed. The pin-order tables of ``ilf_l8`` were regenerated from l8-r02
(the pins did not move).

The mutant check passed, but mutant 27 (counter 5's slot-written compare
pointing at port 1) survived at 8 lanes, where release 1.0 catches it with
run 3. The row cores' delays of runs 2 and 3 are counts of cycles, so at 8
lanes they are half as long against the pipeline's steps as at 16. With
``+slow_max`` scaled by the cycles a step (800 and 1,200 in place of 400 and
600) run 3 catches it again, and both runs pass on the design. The 4-lane
runs were scaled the same way (1,600 and 2,400), and there the whole mutant
check gives the five survivors of release 1.0.

Not yet done
------------

* The whole run on l8-r02 with the record compared, and the run with the
  release bars.
* The mutant check at 8 lanes with the scaled runs 2 and 3.
