l8-r02: release run of ilf_l8, passed
=====================================

l8-r02 is the layout of ``ilf_l8`` that release 1.1 delivers: l8-r01's routed
database (runs/l8_r01_first_layout.rst) with the ECO of 96609d8, which buffers
the two reset inputs next to their pins. Final DEF SHA-256 d0172518, 117,590
cells, box 280.80 x 233.82 um, RTL of 0a88fac at ``ILF_LANES`` = 8.

Run
---

``make signoff-l8 SIGNOFF_ARGS=--release`` in the working checkout at
d329d82, whose RTL, constraints and layout scripts are those of 96609d8. Make
found every stage of the flow up to date (each stage's stamp hashes its
inputs' content), ran ``signoff run signoff/ilf_l8.toml -j 8 --release``, and
then the project's own checks (``make check-own LEVEL=ilf_l8``). The release
bars are the limits of a whole run, and they fail any open item; the project
has no signoff/pending list. The record check compared the run's figures
with the rows of ``ilf_l8`` in runs/signoff.csv, written by the whole run on
l8-r01.

The sign-off run took 2 hours 6 minutes on 8 cores (7,574 s), the own checks
another 6 minutes. From its 24th to its 38th minute the 4-lane function run
(4 threads) and the 4-lane synthesis shared the machine.

Report
------

The run's lines, in the order they finished, with the notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 84 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  structure    7 of 7 items passed, 163 s
    PASS  bench        16 of 16 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  frozen       5 of 5 items passed, 528 s
    PASS  crossings    8 of 8 items passed, 690 s
    PASS  grid         7 of 7 items passed, 690 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  rtl          7 of 7 items passed, 1141 s
    PASS  parasitics   3 of 3 items passed, 1460 s
    PASS  electrical   13 of 13 items passed, 1460 s
    PASS  slack        42 of 42 items passed, 1472 s
    PASS  corners      11 of 11 items passed, 1472 s
    PASS  mutants      2 of 2 items passed, 1517 s
    PASS  macros       15 of 15 items passed, 1842 s
    PASS  gatesim      24 of 24 items passed, 1996 s
    PASS  power        4 of 4 items passed, 2320 s
    PASS  ir           2 of 2 items passed, 2929 s
    PASS  drc          3 of 3 items passed, 3052 s
    PASS  routing      6 of 6 items passed, 3107 s
    PASS  exceptions   3 of 3 items passed, 7567 s
    PASS  constrained  19 of 19 items passed, 7569 s
    PASS  clocks       16 of 16 items passed, 7569 s
    PASS  sdc          21 of 21 items passed, 7574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ilf_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Goals and record::

    goals  ctu_cycles_at_16_lanes  258.52 (at most 260)
    goals  die_area_um2            65657 (at most 65657)
    record setup_slack_ns          0.04691, recorded as 0.04691 (within 0.019)
    record hold_slack_ns           0.009035, recorded as 0.009035 (within 0.019)
    record power_mw                236.42, recorded as 236.42 (within 4.73)
    record cell_area_um2           19435, recorded as 19434 (within 389)
    record wire_length_um          1.3567e+06, recorded as 1.3567e+06 (within 2.71e+04)
    record synth_cells             82637, recorded as 82637 (within 1.65e+03)

Of the 19 figures recorded from l8-r01, 18 came out equal within the printed
precision; the cell area grew by the two reset buffers (19,434 to 19,435
um2). The record was not rewritten.

Results
-------

Setup and hold are the worst of each kind over all paths of the mode and
corner, with extracted parasitics, 5% OCV, and a setup uncertainty of
30 ps on ``core_clk`` and 75 ps on ``hclk`` and 8 ps of hold uncertainty on
both. The l8-r01 column gives the figures that its run record holds.

.. list-table::
   :header-rows: 1

   * - Item
     - l8-r02 release run
     - l8-r01 whole run
   * - setup, register paths, func SS / TT / FF (ns)
     - +0.0469 / +0.2149 / +0.2877
     - the same
   * - setup at outputs, func SS / TT / FF (ns)
     - +0.1169 / +0.1993 / +0.2433
     - +0.1169 at SS
   * - hold, func and shift SS / TT / FF (ns)
     - +0.0178 / +0.0144 / +0.0090
     - the same
   * - hold at outputs, SS / TT / FF (ns)
     - +0.1128 / +0.0784 / +0.0606
     - not in the record
   * - setup, shift SS / TT / FF (ns)
     - +8.3611 / +8.5423 / +8.6394
     - the same
   * - recovery, func SS (ns)
     - +0.4529 (``core_rst_n`` through its new buffer)
     - +0.4865
   * - worst setup path (func SS)
     - ``u_deblock_v.g_phases.phase_q[0]`` to
       ``u_deblock_v.u_luma.analysis_q[196]``
     - the same
   * - slew, capacitance (limits 0.32 ns, 23.04 fF)
     - 0.2696 ns, 13.27 fF, 0 pins over
     - 0 pins over in slew and capacitance
   * - port buffers
     - every port meets a buffer
     - failed at ``core_rst_n`` and ``hresetn``
   * - clock pin slew TT, port register skew core_clk SS / TT / FF
     - 36.5 ps, 14.5 / 17.0 / 19.6 ps (limit 47.6)
     - passed, figures not in the record
   * - static IR drop VDD / VSS (limit 3%)
     - 2.20% / 2.30%
     - the same
   * - power, sustained 1080p workload at TT (estimate)
     - 236.4 mW, SRAMs 192.7 mW
     - the same
   * - router DRC, deck DRC judged, stock markers
     - 0, 0 on 140 of 696 windows, 73,775
     - 0, 0 on 140 windows, markers not in the record
   * - LVS (traced, the kit has no deck)
     - 0 shorts, 0 of 123,379 nets open, 2,762 ports labelled
     - pass
   * - coverage, lines / branches
     - 99.14% / 98.70%
     - the same
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - equivalence, final netlist to synthesized
     - all 31,939 registers and 2,312 macro inputs proved
     - passed
   * - final netlist to RTL
     - proved but for 229 of 98,614 compare points, which 64 random runs
       of 20,000 cycles found equal
     - the same

The mutant check now catches 28 of 30: mutant 27, which survived on l8-r01,
is caught by run 3 with the row cores' delays scaled by the cycles a step
(6273d19). The survivors are the five of release 1.0 (doc/testbench.rst).

Own checks
----------

``make check-own LEVEL=ilf_l8`` after the run passed:

- SLVT share 4.8% of 117,590 cells in the final DEF (limit 28%); 1.8% of the
  synthesized netlist's 82,637 cells and 10.8% of the placed DEF's 96,867.
- Floorplan and scan check on the placed and the final DEF: outline, start
  utilization, keep-outs, macros, pins, layers, scan chains (7 of 7 each).
  Both flow checks fail on their bad cases, as they must.
- Four-state reset check on the RTL and the synthesized netlist at 8 lanes:
  195 core and 75 hclk samples, 22 reads, no unknown control output.
- Latency bench on the RTL and the layout netlist of the final DEF: last beat
  to the scheduler's counter 3 cycles (limit 4); window-column and header
  reads 4 cycles from the edge that issues them (limit 6), the longest read
  with stalls 11 cycles; slot issue to ``above_q`` 12 cycles, printed and not
  judged. With one more flop in the read path the bench fails, as it must.
- Scan shift through all 16 chains of the layout netlist: 2,100 or 2,101
  flops on ``core_clk``, 423 on ``hclk``, 2,613 shift cycles, 0 wrong bits.

Views
-----

The hand-off views in build/ilf_l8/handoff were written from this layout,
each Liberty model in a session with one corner loaded. Their insertion
delays and the lead range of the chip's clock equal l8-r01's to the printed
digit (integration notes, section The 8-lane level). runs/ilf_l8_routed.png
is drawn from this final DEF.

Clean build
-----------

The build folder that the release run judged was made step by step: l8-r01's
stages, then the ECO of 96609d8 again from its routed database. To show that
the committed files give the same layout, d329d82 was cloned into an empty
folder and ``make route gds handoff LEVEL=ilf_l8`` run there on 8 threads
(8 minutes 24 seconds, with the machine to itself). The clean build gave the
same synthesized netlist (SHA-256 51b5a78e), routed DEF (94c9268b), final DEF
(d0172518), scan chains and hand-off views (LEF, SDC, netlist, the three
SPEF files and the three Liberty models), byte for byte. Its GDS has the
same size, and its records differ only in the library's and cells' creation
dates (326 BGNLIB and BGNSTR records, no other record).

Left open
---------

- DRC is judged on the windows that the command draws (140 of 696), and LVS
  traces metal and vias to the cells' pins, since the kit has no LVS deck.
- SRAM timing views are typical only, so the paths through them, power and IR
  drop are estimates; one set of extraction rules serves every corner.
- 229 compare points of the shared luma kernel rest on random cycles, not on
  proof.
- Setup margin at SS is +46.9 ps, on the phase multiplexer in front of the
  luma kernel.
