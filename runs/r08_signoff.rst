r08: whole sign-off run, passed
===============================

r08 is the layout that the scripts of 84ddfb1 build from the frozen RTL (with
only the LANES stop added, whose netlist is byte-identical): the units placed
by the plan's regions (r07_r08_placement_regions.rst). Its figures were first
written with ``signoff run signoff/ilf.toml --only placement,routing,slack,power
--record`` (committed in 84ddfb1). The whole ``signoff run signoff/ilf.toml -j 8``
then ran on the same build folder without ``--record``, so that the record
check compared every figure with runs/signoff.csv. It took 2 hours 42 minutes
on 8 cores, most of it the constraint audit of the ports.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 119 s
    PASS  size         2 of 2 items passed, 133 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 152 s
    PASS  placement    4 of 4 items passed, 191 s
    PASS  structure    7 of 7 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 563 s
    PASS  frozen       5 of 5 items passed, 779 s
    PASS  grid         7 of 7 items passed, 1206 s
    PASS  lvs          7 of 7 items passed, 1335 s
    PASS  crossings    8 of 8 items passed, 1360 s
    PASS  rtl          7 of 7 items passed, 1569 s
    PASS  parasitics   3 of 3 items passed, 1817 s
    PASS  electrical   13 of 13 items passed, 1818 s
    PASS  slack        42 of 42 items passed, 1832 s
    PASS  corners      11 of 11 items passed, 1833 s
    PASS  power        4 of 4 items passed, 2112 s
    PASS  gatesim      24 of 24 items passed, 2156 s
    PASS  macros       15 of 15 items passed, 2164 s
    PASS  ir           2 of 2 items passed, 2617 s
    PASS  mutants      2 of 2 items passed, 3183 s
    PASS  routing      6 of 6 items passed, 3431 s
    PASS  drc          3 of 3 items passed, 3484 s
    PASS  exceptions   3 of 3 items passed, 9701 s
    PASS  constrained  19 of 19 items passed, 9704 s
    PASS  clocks       16 of 16 items passed, 9704 s
    PASS  sdc          21 of 21 items passed, 9710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ilf: 30 passed; not applicable: antenna, rebuilt, levels, faults

Goals and record::

    goals ctu_cycles_at_16_lanes  258.65 (at most 260)
    goals die_area_um2            67463 (at most 67463)
    record setup_slack_ns         0.089679, recorded as 0.089679 (within 0.019)
    record wire_length_um         1.4862e+06, recorded as 1.4862e+06 (within 2.97e+04)

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r06
     - r08
   * - setup, func SS / TT / FF (ns)
     - +0.0536 / +0.2083 / +0.2698
     - +0.0897 / +0.2108 / +0.2535
   * - hold, func SS / TT / FF (ns)
     - +0.0223 / +0.0160 / +0.0096
     - +0.0205 / +0.0146 / +0.0088
   * - setup, shift SS / TT / FF (ns)
     - +8.0025 / +8.2918 / +8.4519
     - +8.3370 / +8.5275 / +8.6309
   * - worst setup path (func SS)
     -
     - ``m_axis_tready`` to ``u_axis_out.buffer_q[1][24]``
   * - recovery, func SS (ns)
     - +0.435
     - +0.574
   * - slew, worst pin (limit 0.32 ns)
     - 0.3115 ns
     - 0.2838 ns
   * - capacitance, worst pin (limit 23.04 fF)
     - 13.57 fF
     - 13.29 fF
   * - clock pin slew, TT (limit 60 ps)
     - 36.7 ps
     - 40.8 ps
   * - port register skew, core_clk / hclk, SS (limit 47.6 / 125 ps)
     - 21.9 / 6.4 ps
     - 26.0 / 9.3 ps
   * - static IR drop VDD / VSS (limit 3%)
     - 1.49% / 2.01%
     - 1.53% (10.7 mV) / 1.98% (13.9 mV)
   * - power, sustained 1080p workload at TT
     - 254.1 mW
     - 257.1 mW, of which SRAMs 192.8 mW
   * - cell area, wire length
     - 20,463 um2, 1,198,650 um
     - 20,759 um2, 1,486,231 um
   * - router DRC, deck DRC judged
     - 0, 0
     - 0, 0 (on 140 of 696 windows)
   * - LVS (traced, no deck)
     - pass
     - pass: 0 shorts, 0 of 133,312 nets open, 2,762 ports labelled
   * - coverage, lines / branches
     - 99.1% / 98.7%
     - 99.1% / 98.7%
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

The placement regions add 24% of wire (the AHB-Lite registers, the output
buffer and the row counters now stand at their pins, and the crossings and
the stream's handshake span the distance instead), and with it 3 mW of
power. The block's worst setup path is now ``m_axis_tready`` into the output
buffer, the segment that the bus plan shows losing 20 ps to the spread
buffer.

Not judged or estimates
-----------------------

- DRC on 140 of 696 windows that the command draws; 77,097 markers in 12
  rules that stock blocks also break are not judged. The SRAMs are black boxes
  of their LEF pins in DRC and LVS.
- LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.
- Antenna: the kit has no antenna rules.
- SRAM views are typical only: paths through them, power and IR drop are
  estimates.
- The own checks ran on the same final netlist (``make check-own``): last beat
  to ``received`` 3 cycles and line-store read 5 cycles on the RTL and the
  final netlist, the four-state reset check on the RTL and the synthesized
  netlist, the scan shift through all 16 chains, SLVT 6.9% of 126,013 cells,
  and the floorplan and scan check.
