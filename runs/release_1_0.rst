Release 1.0: make signoff with the release bars, passed
=======================================================

Release 1.0 is the RTL and scripts of 31fa963. We cloned that commit into an
empty folder and ran ``make signoff SIGNOFF_ARGS=--release`` there with
the machine to itself. Make built the layout from synthesis to the GDS and the
hand-off views, ran ``signoff run signoff/ilf.toml -j 8 --release``, and then
the project's own checks (``make check-own``). The release bars are the same
limits as a whole run, and they fail any open item. The project has no
signoff/pending list, so every check had to pass or have nothing to judge.

The build repeats r08 exactly. Against the build folder of the earlier whole
run on r08 (runs/r08_signoff.rst), the clean build gave the same synthesized
netlist (SHA-256 d9a86778), routed DEF (4eaf9538), final DEF (81e424b9), scan
chains, abstract, layout netlist, SDC, SPEF and the three Liberty models, byte
for byte. The two GDS files differ only in the creation dates of the library
and its cells.

Where the clone stood, the lock check found nothing to compare with (N/A in
the report). ``signoff lock`` in the working checkout at the same commit
passed: the project's limits file equals the locked one.

Report
------

The run's lines, in the order they finished, with the notes and the lock line
(described above) left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 155 s
    PASS  design       14 of 14 items passed, 158 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  structure    7 of 7 items passed, 245 s
    PASS  placement    4 of 4 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  crossings    8 of 8 items passed, 569 s
    PASS  equiv        6 of 6 items passed, 735 s
    PASS  frozen       5 of 5 items passed, 952 s
    PASS  grid         7 of 7 items passed, 1005 s
    PASS  lvs          7 of 7 items passed, 1349 s
    PASS  parasitics   3 of 3 items passed, 1744 s
    PASS  electrical   13 of 13 items passed, 1746 s
    PASS  slack        42 of 42 items passed, 1761 s
    PASS  corners      11 of 11 items passed, 1761 s
    PASS  macros       15 of 15 items passed, 1844 s
    PASS  gatesim      24 of 24 items passed, 1870 s
    PASS  rtl          7 of 7 items passed, 1946 s
    PASS  power        4 of 4 items passed, 2421 s
    PASS  mutants      2 of 2 items passed, 2572 s
    PASS  ir           2 of 2 items passed, 3005 s
    PASS  routing      6 of 6 items passed, 3582 s
    PASS  drc          3 of 3 items passed, 3596 s
    PASS  exceptions   3 of 3 items passed, 9368 s
    PASS  constrained  19 of 19 items passed, 9373 s
    PASS  clocks       16 of 16 items passed, 9373 s
    PASS  sdc          21 of 21 items passed, 9378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ilf: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Goals and record::

    goals  ctu_cycles_at_16_lanes  258.65 (at most 260)
    goals  die_area_um2            67463 (at most 67463)
    record setup_slack_ns          0.089679, recorded as 0.089679 (within 0.019)
    record hold_slack_ns           0.008808, recorded as 0.008808 (within 0.019)
    record power_mw                257.07, recorded as 257.07 (within 5.14)
    record wire_length_um          1.4862e+06, recorded as 1.4862e+06 (within 2.97e+04)
    record synth_cells             88347, recorded as 88347 (within 1.77e+03)

All 19 recorded figures came out equal to runs/signoff.csv, within the
printed precision.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release run
     - Whole run on r08
   * - setup, func SS / TT / FF (ns)
     - +0.0897 / +0.2108 / +0.2535
     - the same
   * - hold, func and shift SS / TT / FF (ns)
     - +0.0205 / +0.0146 / +0.0088
     - the same
   * - setup, shift SS / TT / FF (ns)
     - +8.3370 / +8.5275 / +8.6309
     - the same
   * - worst setup path (func SS)
     - ``m_axis_tready`` to ``u_axis_out.buffer_q[1][24]``
     - the same
   * - least output setup slack, func SS
     - +0.1349 ns, ``ref_progress2[2]``
     - the same
   * - slew, capacitance (limits 0.32 ns, 23.04 fF)
     - 0.2838 ns, 13.29 fF
     - the same
   * - clock pin slew TT, port register skew core_clk SS
     - 40.8 ps, 26.0 ps
     - the same
   * - static IR drop VDD / VSS (limit 3%)
     - 1.53% / 1.98%
     - the same
   * - power, sustained 1080p workload at TT
     - 257.1 mW, SRAMs 192.8 mW
     - the same
   * - router DRC, deck DRC judged, stock markers
     - 0, 0 on 140 of 696 windows, 77,097
     - the same windows and count
   * - LVS (traced)
     - 0 shorts, 0 of 133,312 nets open, 2,762 ports labelled
     - the same
   * - coverage, lines / branches
     - 99.1% / 98.7%
     - the same
   * - mutants, all / control
     - 28 of 30 / 17 of 20, the same five survivors
     - the same
   * - run time on 8 cores
     - 2 h 36 min (3 h 9 min with the build and own checks)
     - 2 h 42 min

Own checks
----------

``make check-own`` ran after the sign-off run in the same clone (the floorplan
check's seven PASS lines are joined into one here)::

    SLVT 8671 of 126013 cells, 6.9% (limit 28.0%), LVT 9323, RVT 108019
    PASS outline, start_utilization, keepouts, macros, pins, layers, scan_chains
    both flow checks failed on their bad cases, as they must
    XCHECK PASS: 195 core and 75 hclk samples, 22 reads, no unknown control output
    FIGURE last_beat_to_received_cycles 3
    FIGURE line_store_read_cycles 5
    LATENCY PASS
    SCAN PASS: 16 chains, 2654 shift cycles

The latencies are those of the final layout netlist (the RTL gave the same),
and the reset check ran on the RTL and the synthesized netlist.

From the same clean build, ``flow/bus_plan.tcl`` wrote the bus-plan tables
and ``scripts/port_order.tcl`` the pin-order tables, and both were identical
to doc/bus_plan_tables.rst and doc/port_order.rst. ``scripts/check_lef_pins.tcl``
found all 2,760 signal pins of the abstract where the final DEF has them.

Not judged or estimates
-----------------------

- DRC on the windows that the command draws (140 of 696); the markers in
  rules that stock blocks also break are counted and not judged. The SRAMs
  are black boxes of their LEF pins in DRC and LVS.
- LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.
- Antenna: the kit has no antenna rules.
- Lock: not compared in the clone (see above), passed in the working
  checkout.
- SRAM views are typical only: paths through them, power and IR drop are
  estimates.
- Equivalence of the RTL and the final netlist in the sign-off run rests on
  20,000 random cycles for 513 of 100,450 compare points; the checker of
  tools/ proves the synthesized and the final netlist equal to the RTL in CI.
