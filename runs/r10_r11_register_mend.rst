r10 and r11: ilf with the register unit mended
==============================================

r10 and r11 lay out ``ilf`` from the RTL with the register unit's reset and
crossing mend, with the settings, outline and spare-cell stage of r09. r10 is
the RTL of 874e1f0, r11 that of a9d6c8b, which adds the fix of review row C1
(doc/design_review.rst). r11 is the layout that the scripts of main build.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized cells
     - Final DEF
     - Outcome
   * - r10
     - 874e1f0
     - 88,140
     - 9367842d, then 846bc576 with the trunk copy
     - electrical failed on one SRAM clock trunk until the ECO stage copied
       it; superseded by r11
   * - r11
     - a9d6c8b
     - 88,127
     - fecb6868
     - slack and electrical pass; the whole run is below

The netlist is 220 cells smaller than release 1.0's (88,347): the two-bit
enable synchronizer and the core-reset clears of the status flags go, a CTRL
handshake and the soft-reset wait come in.

SRAM clock trunk (r10)
----------------------

The first layout of r10 passed slack (setup +49.4 ps) and failed electrical
on seven pins::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst sram_clock_buffer25491/A 0.3296 ns (at most 0.32)

One trunk of the SRAM clock tree fed the clock buffers of 29 SRAMs in a column
and a wire buffer, and repair leaves clock nets alone. We tried three mends on
the routed database, each judged by sign-off's slack and electrical checks:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Slew at the far buffers, SS
     - Timing
   * - trunk BUFx12f (the first layout)
     - 0.3296 ns
     - setup +49.4 ps
   * - trunk sized up to BUFx24 in place
     - 0.3243 ns (0.3356 at FF)
     - setup +49.4 ps, hold +5.1 ps
   * - a buffer level below the trunk for each half of the column
     - met in the flow
     - 396 hold misses at fast (-26.1 ps) after 5,287 hold buffers, because
       the 29 SRAM clocks arrived later
   * - the trunk moved to its middle load and sized up
     - not judged
     - flow setup -265 ps, because the wire before the trunk was left
       unbuffered
   * - a copy of the trunk beside it, on the same input, for half the loads
     - electrical 13 of 13
     - setup +48.8 ps, hold +9.4 ps

The last is in the ECO stage (flow/13_eco.tcl, SRAM clock trunks). On r11 no
trunk exceeds the limit, so the stage leaves the tree as built.

Flow of r11
-----------

Slack from the flow's stage reports, ``core_clk`` setup at slow and hold at
fast (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - r09 setup
     - r11 setup
     - r09 hold
     - r11 hold
   * - final (after the ECO stage)
     - +17.2
     - +75.7
     - +10.0
     - +10.0

The flow took 6 minutes 32 seconds on 8 threads from synthesis to GDS.
Detailed routing ended with 0 violations. The 236 spare clusters stand as in
r09; the chains hold 33,031 flops, 472 of them spare flops.

Sign-off checks on r11
----------------------

``signoff run signoff/ilf.toml --only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 757 s
    PASS  slack        42 of 42 items passed, 760 s
    figures: period_ns=0.952 setup_slack_ns=0.078453 hold_slack_ns=0.008162

The worst setup path of shift mode is now from ``scan_en`` (+5.716 ns at
SS), which sign-off times since 4506997. The crossings check with the shift
entry for the reset pins passed 11 of 11 on r10; the early run on r10's
placed DEF passed sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3,
with 169,370 timed endpoints (136,300 on r09), the 33,030 more being the scan
enables that shift mode now times.

Whole run on r11
----------------

``signoff run signoff/ilf.toml -j 8 --record``, in a checkout of a9d6c8b
whose build folder held r11, took 2 hours 4 minutes::

    PASS  slack        42 of 42 items passed, 975 s
    PASS  drc          3 of 3 items passed, 2618 s
    PASS  exceptions   3 of 3 items passed, 7427 s
    PASS  constrained  19 of 19 items passed, 7430 s
    PASS  clocks       16 of 16 items passed, 7430 s
    PASS  sdc          21 of 21 items passed, 7433 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its bench is that of a9d6c8b; the two SOFT_RESET cases of 0e8b3bd came
after it.

Release run on r11
------------------

``signoff run signoff/ilf.toml -j 8 --release``, in a checkout of 0b84f75
(the RTL and scripts of 4d69c81; runs/signoff.csv with the records of the
whole runs) whose build folder held r11, took 1 hour 50 minutes::

    PASS  exceptions   3 of 3 items passed, 6608 s
    PASS  constrained  19 of 19 items passed, 6610 s
    PASS  clocks       16 of 16 items passed, 6610 s
    PASS  sdc          21 of 21 items passed, 6612 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ilf: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the report other than the simulator's run time was equal to
the whole run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
     - Why
   * - setup func SS / TT / FF (ps)
     - +18.7 / +181.0 / +266.8
     - +78.5 / +224.1 / +268.8
     - a new placement; the worst path is now inside ``u_deblock_v``, and
       ``m_axis_tready`` to the output buffer has +79.4
   * - hold SS / TT / FF (ps), both modes
     - +19.4 / +14.7 / +9.7
     - +17.1 / +13.3 / +8.2
     - a new tree and hold repair at the same margins
   * - shift setup SS / TT / FF (ns)
     - +8.366 / +8.551 / +8.641
     - +5.716 / +6.762 / +7.334
     - ``scan_en`` is timed in shift mode
   * - static IR drop VDD / VSS (estimate)
     - 1.51% / 2.49%
     - 2.32% / 1.79%
     - a new placement on the same grid
   * - power, sustained 1080p at TT (estimate)
     - 257.5 mW
     - 258.5 mW
     - 
   * - coverage, lines / branches
     - 99.1% / 98.7%
     - 99.0% / 98.6%
     - the soft-reset wait of a SOFT_RESET that its handshake cannot take is
       not reached by the bench of a9d6c8b
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - the five survivors of doc/testbench.rst
   * - cell area (um2)
     - 20,834.2
     - 21,023.5
     - 
   * - synthesized cells (sign-off's count)
     - 88,347
     - 88,084
     - the register unit's mend
   * - timed endpoints / excepted endpoints / exceptions
     - 135,351 / 7,449 / 11
     - 169,375 / 73,235 / 10
     - shift mode times the 33,031 scan enables from ``scan_en``, whose
       ``hclk``-referenced paths into ``core_clk`` flops fall under the
       crossing's maximum delay; the case analysis on ``scan_en`` in shift
       mode is gone
   * - wire length (um)
     - 1.47947e6
     - 1.48037e6
     - 

runs/signoff.csv holds the figures of this run.

ilf_eco1 on r11 (eco1-r03)
--------------------------

The change of ``ilf_eco1`` was made again on r11. The first attempt (final
DEF be3c7118) took its inverted hresetn from the inverter that synthesis put
behind the synchronizer's output gate, ``_118426_``. The proof of the final
netlist against the patched RTL failed::

    final: Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: irq (index 0)

Repair had rebuilt that tree with inverters, and in the final netlist
``_118426_`` drives the true polarity, into ``u_event_reset_sync``. The tap
now starts at the output gate and follows the polarity through the tree
(4d69c81). eco1-r03 (final DEF da67cb2a) takes ``net8312``, 38 spare gates
and the two ``hclk`` spare flops, reroutes 66 nets with 0 router violations,
and is EQUIVALENT. ``make check-eco`` then passed lock, design, bench (16 of
16), frozen (9 of 9), structure and crossings, and ``--only
slack,electrical`` passed 42 of 42 and 13 of 13 (setup +78.5 ps, hold +8.2
ps, the figures of the base). ``make eco-timing`` gives the ``hclk`` paths
through the new logic +582.8 ps setup at SS (to ``hrdata[3]``) and +67.2 ps
hold at FF (to ``irq``).

Whole run of ilf_eco1 on eco1-r03
---------------------------------

``signoff run signoff/ilf_eco1.toml -j 8 --record``, in a checkout of 95622ce
(the RTL and scripts of 4d69c81) whose build folder held r11 and eco1-r03,
took 1 hour 47 minutes::

    PASS  equiv        6 of 6 items passed, 499 s
    PASS  frozen       9 of 9 items passed, 546 s
    PASS  slack        42 of 42 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 2374 s
    PASS  exceptions   3 of 3 items passed, 6438 s
    PASS  clocks       16 of 16 items passed, 6440 s
    PASS  constrained  19 of 19 items passed, 6440 s
    PASS  sdc          21 of 21 items passed, 6443 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's own equivalence check, which synthesizes the patched RTL again and
compares it with the final netlist, passed 6 of 6; it had not been tried on
a change before. The frozen check found 0 cells added, removed, moved or
resized, 0 changes to ports, base layers, pins, pin order, outline, M8, M9,
V7 and V8, and 66 nets routed again. The figures lie within 1 ps of r11's,
from the extraction of the rerouted nets: setup +78.5 / +224.1 / +267.8 ps
(func SS / TT / FF; r11 +78.5 / +224.1 / +268.8, the FF figure being the
output path from ``u_row_counters.ref_progress[97]`` to ``ref_progress1[1]``)
and hold +17.3 / +13.3 / +8.2 ps (r11 +17.1 / +13.3 / +8.2); shift setup
+5.716 ns. IR drop was 2.32% VDD and 1.79% VSS, power 258.5 mW, cell area
21,023.5 um2 and wire length 1.48101e6 um (r11 1.48037e6). Coverage of the
patched sources was 99.0% of lines and 98.6% of branches, mutants 28 of 30
and 17 of 20, the five survivors of doc/testbench.rst. Synthesis of the
patched RTL counted 88,097 cells (13 more than r11's 88,084), and the audit
timed 169,379 endpoints, 73,239 of them excepted, by the same 10 exceptions
(4 more endpoints and excepted endpoints than r11, at the two spare flops that the change puts to use). runs/signoff.csv holds the
figures of this run under ``ilf_eco1``.

Whole run of ilf_l8 on l8-r04
-----------------------------

``ilf_l8`` was laid out again from the RTL of a9d6c8b as l8-r04 (synthesized
netlist 7fc6d73a, final DEF 558050d4; flow setup +78.2 ps, hold +9.9 ps).
``signoff run signoff/ilf_l8.toml -j 8 --record``, in a checkout of 95622ce
whose build folder held l8-r04, took 1 hour 50 minutes::

    PASS  equiv        6 of 6 items passed, 273 s
    PASS  slack        42 of 42 items passed, 862 s
    PASS  drc          3 of 3 items passed, 2454 s
    PASS  mutants      2 of 2 items passed, 2460 s
    PASS  exceptions   3 of 3 items passed, 6584 s
    PASS  clocks       16 of 16 items passed, 6586 s
    PASS  constrained  19 of 19 items passed, 6586 s
    PASS  sdc          21 of 21 items passed, 6590 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilf_l8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - l8-r02 (release 1.1)
     - l8-r04
     - Why
   * - setup func SS / TT / FF (ps)
     - +46.9 / +214.9 / +287.7
     - +80.8 / +222.2 / +251.3
     - a new placement; the worst SS path is ``m_axis_tready`` to the output
       buffer, and the FF figure is the output path to ``ref_progress4[1]``
   * - hold SS / TT / FF (ps), both modes
     - +17.8 / +14.4 / +9.0
     - +20.0 / +13.9 / +7.4
     - a new tree and hold repair at the same margins
   * - shift setup SS / TT / FF (ns)
     - +8.361 / +8.542 / +8.639
     - +5.458 / +6.600 / +7.242
     - ``scan_en`` is timed in shift mode
   * - static IR drop VDD / VSS (estimate)
     - 2.20% / 2.30%
     - 1.80% / 2.12%
     - a new placement on the same grid
   * - power, sustained 1080p at TT (estimate)
     - 236.4 mW
     - 236.8 mW
     - 
   * - coverage, lines / branches
     - 99.14% / 98.70%
     - 99.0% / 98.6%
     - as at 16 lanes: the soft-reset wait is not reached by the bench of
       the sign-off run
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - the five survivors of doc/testbench.rst
   * - synthesized cells (sign-off's count) / placed cells
     - 82,637 / 117,590
     - 82,666 / 116,033
     - the register unit's mend
   * - cell area (um2)
     - 19,434.3
     - 19,386.9
     - 
   * - timed endpoints / excepted endpoints / exceptions
     - 132,916 / 7,467 / 11
     - 164,911 / 71,083 / 10
     - shift mode times the scan enables from ``scan_en``, as at 16 lanes
   * - wire length (um)
     - 1.35672e6
     - 1.35695e6
     - 

``make check-own LEVEL=ilf_l8`` then passed in 4 minutes 2 seconds: last beat
3 cycles, line-store read 4 and header read 4 cycles on the RTL and the final
netlist, the read from the scheduler 79 cycles (listed), four-state reset on
RTL and netlist, scan shift through 16 chains (2,613 shift cycles), SLVT
5.6% of 116,033 cells, and the floorplan check on both netlists.
``make check-own LEVEL=ilf_eco1`` passed in 3 minutes 41 seconds on
eco1-r03 (the read from the scheduler 39 cycles, listed; SLVT 8.7%).
runs/signoff.csv holds the figures of the run under ``ilf_l8``.

Not run
-------

- Runs with the release bars of ``ilf_eco1`` and ``ilf_l8``. Each whole run
  takes about 2 hours and one runs at a time; a release run compares its
  figures with runs/signoff.csv, so it can follow only a run that recorded
  them.
