r05 and r06: first whole sign-off run
======================================

r05 is the flow at full size from synthesis through routing, fill and the ECO
stage, on the RTL and scripts of 3c36864 (the crossing and structure entries
of signoff/ilf.toml from the commit after it). The whole ``signoff run`` was
made on it, with 8 cores. r06 is the same layout with the ECO's slew repair of
the ``test_mode`` net (d46bb86), which adds six buffers and changes nothing
else. The whole run was not repeated on r06. The checks that CI makes on the
routed layout were run on it instead (``make check-routed``).

Flow
----

The flow's own timer, slow corner for setup and fast corner for hold, with
the 5% derates and the clock uncertainties of the constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup core_clk (ps)
     - Hold fast (ps)
     - Cells
     - Notes
   * - synthesis
     - 
     - 
     - 88,390
     - 
   * - detailed placement
     - +30.6
     - not repaired
     - 100,990
     - utilization 0.672
   * - clock tree and repair
     - +23.8
     - +5.3
     - 116,560
     - port register skew 21.2 ps
   * - global route and repair
     - +29.1
     - +5.2
     - 121,173
     - no overflow
   * - detailed route, fill
     - +47.6
     - -0.9 (2 ends)
     - 121,173
     - no router violation
   * - ECO (r05)
     - +49.0
     - +10.1
     - 125,915
     - 4,736 hold buffers, no router violation
   * - ECO (r06)
     - +49.0
     - +10.1
     - 125,921
     - six buffers on ``test_mode``

Before this run the same scripts with the stock repair pricing met -36 ps
after routing on an RTL with one more gate. Setup repair after the tree had
stopped at -44 ps with 59% of the cell area free, because of the area price
(see tools/README.rst). With the router settings in tools/, repair met +25.7
ps at global route on that RTL, and +29.1 ps on this one.

Sign-off on r05
---------------

``signoff run signoff/ilf.toml -j 8``, 2 hours 50 minutes, of which the
constraint audit of the ports took about two hours in each mode::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
    fail slew/func/SS: 30 pins over; worst u_row_collect.g_station[6].u_gate.u_icg/SE
         0.4461 ns (at most 0.32)
    error run: runs/signoff.csv has no row for ilf: run once with --record, and commit it
    figures: synth_cells=88347 cell_area_um2=20462 die_area_um2=67463 power_mw=254.07
             period_ns=0.952 setup_slack_ns=0.053592 hold_slack_ns=0.009627
             ctu_cycles_at_16_lanes=258.65
    SIGNOFF FAIL ilf (not signed off): 28 passed; failed: electrical, record

Figures from its items: static IR drop 1.49% on VDD and 2.01% on VSS (limit
3%), power 254.1 mW on the sustained 1080p workload at TT, port register skew
21.9 ps on core_clk at SS (limit 47.6 ps), clock pin slew 36.7 ps at TT
(limit 60 ps), coverage 99.1% of lines and 98.5% of branches, mutants 28 of
30 and 17 of 20 caught.

Causes and fixes
----------------

- Crossings. 3,312 paths from the raw ``core_rst_n`` reached data and
  clock-gate pins in functional mode. Repair had folded the test-mode reset
  bypass into complex gates, where a redundant term (an OA222 whose third
  pair repeats the first two) keeps the pin reachable for the timer, although
  ``test_mode = 0`` makes it logically unobservable. The bypass is now one
  library AND gate in ``reset_sync``, kept by synthesis and by the layout.
  After that the crossing check passes with six listed schemes.
- RTL check. 306 registers of the SAO band and offset fields compared two
  bit places apart, because the RTL declared them ``[30:2]``. They are now
  indexed from zero.
- Electrical. 30 ``SE`` pins of clock gates on the ``test_mode`` net had up
  to 0.446 ns of slew against 0.32 ns, because case analysis keeps every
  repair step off a held net. The ECO lifts the case for its electrical
  repair (r06).
- Hold. The first route of the session read one row input 3.5 ps short at
  the fast corner in sign-off with a 5 ps flow margin. The ECO repairs to a
  10 ps margin with sign-off's extraction rules, and r05 passed hold.

Checks on r06
-------------

``make check-routed`` (sign-off with ``--only placement, macros, grid,
routing, frozen, structure, crossings, slack, electrical``, 4 cores, 35
minutes)::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=67463 core_area_um2=66340 cell_area_um2=20463
             wire_length_um=1.1986e+06 period_ns=0.952 setup_slack_ns=0.053593
             hold_slack_ns=0.009627
    SIGNOFF PARTIAL ilf (not signed off): 9 passed

On the final netlist of r06, equivalence with the RTL (synthesized and final
netlists), the four-state reset check, both latencies (3 and 5 cycles, with
ready stalls around the last beat) and the scan shift through all 16 chains
pass, as do the SLVT share (5.6%) and the floorplan and scan check on the
routed DEF.

After these runs ``signoff run --only placement,slack --record`` wrote r06's
area and slack figures to runs/signoff.csv. The whole run on r06 later
rewrote the file with all 19 of its figures.

Not run or not judged
---------------------

- The whole run on r06, made later (r06_signoff.rst).
- DRC ran on 140 of the die's 696 windows, as the sign-off command draws
  them. Markers of 16 rules that stock blocks also break are not judged.
- The SRAMs have typical timing views only, and their power is the stated
  figure, so the paths through them, power and IR drop are estimates.
- ``rtl``: 514 of 100,450 compare points (deblocking analysis registers)
  rest on 20,000 random cycles, not on a proof.
