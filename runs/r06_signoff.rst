r06: whole sign-off run, passed
===============================

r06 is the layout of the frozen RTL (8f2a013) built by the scripts of
d46bb86 to bf5271e: r05 with the ECO's slew repair on the ``test_mode`` net.
The whole ``signoff run signoff/ilf.toml -j 8 --record`` was made on it with
8 cores and took 2 hours 50 minutes, most of it the constraint audit of the
ports, which runs in each mode on one thread, the two modes side by side.
It passed, and wrote its figures to runs/signoff.csv.

Report
------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Results by class
----------------

Slack in ns, with extracted parasitics, 5% OCV and the uncertainties of the
constraints (30 ps setup on ``core_clk``, 75 ps on ``hclk``, 8 ps hold).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +0.0536
     - +0.0223
   * - func
     - TT
     - +0.2083
     - +0.0160
   * - func
     - FF
     - +0.2698
     - +0.0096
   * - shift
     - SS
     - +8.0025
     - +0.0223
   * - shift
     - TT
     - +8.2918
     - +0.0160
   * - shift
     - FF
     - +8.4519
     - +0.0096

The worst setup path runs from ``u_deblock_v.vertical_q[134]`` to
``u_deblock_h.u_luma.analysis_q[109]``, and the worst hold path is a scan
shift between two flops of ``u_sao.g_lane[19]``. Recovery on the reset
synchronizers has 0.435 ns at SS.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Limit
   * - slew, all modes and corners
     - worst 0.3115 ns (SS), no pin over
     - 0.32 ns
   * - capacitance
     - worst 13.57 fF, no pin over
     - 23.04 fF
   * - clock pin slew, TT
     - 36.7 ps, no pin over
     - 60 ps
   * - port register skew, ``core_clk``, SS
     - 21.9 ps over 4,938 port registers
     - 47.6 ps
   * - port register skew, ``hclk``, SS
     - 6.4 ps over 229 port registers
     - 125 ps
   * - router DRC and routing
     - 0 violations, 0 opens, 0 shorts, no net above M7
     - 0
   * - deck DRC
     - 0 judged violations on 140 of 696 windows
     - 0
   * - LVS (traced metal and vias)
     - 0 shorts, 0 of 133,331 nets open, every port labelled
     - 0
   * - antenna
     - not applicable, the kit has no antenna rules
     - 
   * - static IR drop, VDD
     - 1.49% (10.4 mV), estimate
     - 3%
   * - static IR drop, VSS
     - 2.01% (14.1 mV), estimate
     - 3%
   * - power, sustained 1080p workload, TT
     - 254.1 mW, estimate (192.7 mW in the SRAMs)
     - 
   * - coverage, lines and branches
     - 99.1% and 98.7%
     - 90%
   * - mutants, all and control
     - 28 of 30 and 17 of 20
     - 85% and 70%
   * - throughput
     - 258.65 cycles a 64x64 CTU at 16 lanes
     - 260

The routed layout has 125,921 cells (20,462.5 um2) and 43 macros
(16,502.6 um2) in the frozen outline, a box of 284.58 x 237.06 um with an L of
53,990.6 um2, and 1.20 m of signal wire on M2 to M7. The own checks passed on
the same final netlist (``make check-own``): both latencies (3 and 5 cycles
against 4 and 6, with ready stalls around the last beat), the four-state reset
check, the scan shift through all 16 chains, SLVT 5.6%, and the floorplan and
scan check on the final DEF.

A rebuild during the run
------------------------

Six minutes into the run, a make target of the own checks rebuilt the flow in
the same build folder, because the settings had just gained the frozen
outline. The rebuild wrote the synthesized netlist, the routed DEF and the
final DEF with the same SHA-256 as the files that ``make check-routed`` had
read from r06 before, and the run's report gives those hashes too. The GDS
was not rewritten during the run. The run therefore judged r06 throughout,
and it also shows that the frozen outline rebuilds r06 exactly. A later GDS
merge of the same DEF differed from r06's only in the time stamps of its
records. A clean clone of 84d8f57, built by ``make check`` from an empty
build folder, gave the final DEF the same SHA-256 again (282efb33).

Not run or not judged
---------------------

- DRC ran on 140 of the die's 696 windows, as the sign-off command draws
  them. Markers of 16 rules that stock blocks also break are not judged.
- The SRAMs have typical timing views only, and their power is the stated
  figure, so the paths through them, power and IR drop are estimates.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. The SRAMs are taken as their
  LEF pins.
- ``rtl``: 514 of 100,450 compare points (deblocking analysis registers)
  rest on 20,000 random cycles, not on a proof. Equivalence compares with
  ``scan_en`` and ``test_mode`` low.
- Crossings: the shift mode was not searched, and Gray coding, pulse widths
  and data stability are left to the testbench.
- Record: this run wrote the figures, so nothing was compared. The next
  whole run compares against them.
