r03: first route to GDS
=======================

The flow ran from synthesis through clock tree, global and detailed
routing and fill on the RTL before the last line-store rewrite (48437fb).
The placement-stage scripts are those of be0faa9. Sign-off was run with
``--only timing,layout`` on the routed DEF (146 minutes on 8 cores, most of
it in the exception and clock checks).

Sign-off lines::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    N/A   antenna      the kit has no antenna rules
    figures: setup_slack_ns=0.038655 hold_slack_ns=0.000456 power_mw=252.7
             cell_area_um2=19805 die_area_um2=67463

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup core_clk (ps)
     - Hold fast (ps)
     - Cells
   * - clock tree, before repair
     - -101.6
     - +2.4
     - 107,625
   * - global route
     - -9.0
     - +5.0
     - 112,990
   * - detailed route
     - +9.3
     - -0.3
     - 112,990
   * - fill (flow's own timer)
     - +33.5
     - -3.1
     - 114,750
   * - sign-off, extracted
     - +38.7
     - +0.5
     - 

The flow's timer read one hold endpoint at -3.1 ps that sign-off, with
each corner in its own session, reads as met. Not run: drc, lvs, the
function and logic groups on this layout, and the goals. The power and IR
figures rest on the typical-only SRAM views and the stated SRAM powers, so
they are estimates. The RTL has changed since (line-store write, SAO
stage), so these figures must be made again on the current commit.
