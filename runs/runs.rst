Runs
====

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a
column says otherwise. Hold is at the fast corner. Each row names the commit
of the RTL and scripts it was made from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01 first synthesis
     - 9ec735f
     - synthesis
     - -117 (ideal clocks)
     - -8,141
     - 
     - 
     - 
     - 85,303 cells, 30,889 um2 with SRAMs
   * - r02 first placement
     - 9ec735f
     - detailed placement
     - +2.4
     - 0
     - not repaired
     - 
     - 
     - box 283.0 x 235.4 um, utilization 0.677
   * - r03 first route
     - be0faa9 scripts, RTL of 48437fb
     - fill, final DEF and GDS
     - +33.5 (flow), +38.7 (sign-off)
     - 0
     - -3.1 (flow), +0.5 (sign-off)
     - 0 gcells
     - 0
     - 114,750 cells, 20,298 um2 of cells, utilization 0.696
   * - r04 placement check
     - be0faa9
     - detailed placement
     - +48.0
     - 0
     - not repaired
     - 
     - 
     - 88,152 cells after synthesis, utilization 0.670, SLVT 6.4%
   * - r05 whole sign-off
     - 3c36864
     - ECO, final DEF and GDS
     - +49.0 (flow)
     - 0
     - +10.1 (flow)
     - 0 gcells
     - 0
     - 125,915 cells, 20,955 um2 of cells, utilization 0.709
   * - r06 test_mode slew
     - d46bb86
     - ECO, final DEF and GDS
     - +49.0 (flow)
     - 0
     - +10.1 (flow)
     - 0 gcells
     - 0
     - 125,921 cells, SLVT 5.6%
   * - r06 whole sign-off
     - bf5271e (RTL 8f2a013)
     - whole sign-off run, SIGNOFF PASS
     - +53.6 (sign-off)
     - 0
     - +9.6 (sign-off, FF)
     - 0 gcells
     - 0
     - 125,921 cells, 20,463 um2 of cells, box 284.58 x 237.06 um
   * - r07 regions, members fixed
     - not committed (regions held through placement)
     - detailed routing, stopped
     - +30.7 (placement, ideal clocks), +11.7 (global route)
     - 0
     - +5.2 (global route)
     - 0 gcells
     - 589 after 8 iterations, not converging
     - fullest 10 um bin 88%
   * - r08 regions as the start of placement
     - fca2481 (RTL e1d7087)
     - ECO, final DEF and GDS
     - +76.9 (flow)
     - 0
     - +9.8 (flow)
     - 0 gcells
     - 0
     - 126,013 cells, 21,252 um2 of cells, utilization 0.714
   * - r08 whole sign-off
     - 84ddfb1 (RTL e1d7087)
     - whole sign-off run, SIGNOFF PASS
     - +89.7 (sign-off)
     - 0
     - +8.8 (sign-off, FF)
     - 0 gcells
     - 0
     - 126,013 cells, 20,759 um2 of cells, box 284.58 x 237.06 um
   * - release 1.0, make signoff with the release bars from a clean clone
     - 31fa963 (RTL e1d7087)
     - whole build and release run, SIGNOFF PASS
     - +89.7 (sign-off)
     - 0
     - +8.8 (sign-off, FF)
     - 0 gcells
     - 0
     - the r08 layout again (final DEF 81e424b9)
   * - l8-r01 first layout of ilf_l8 and whole sign-off run
     - c4d92c4 (RTL 0a88fac, 8 lanes)
     - whole sign-off run, SIGNOFF FAIL (electrical, port_buffers)
     - +37.0 (flow), +46.9 (sign-off)
     - 0
     - +10.0 (flow), +9.0 (sign-off, FF)
     - 0 gcells
     - 0
     - 117,588 cells, 19,923 um2 of cells, box 280.80 x 233.82 um

   * - l8-r02 ECO with the reset port buffers
     - 96609d8 (RTL 0a88fac, 8 lanes)
     - ECO, final DEF and GDS; sign-off electrical check passed
     - +37.0 (flow)
     - 0
     - +10.0 (flow)
     - 0 gcells
     - 0
     - 117,590 cells, final DEF d0172518
   * - l8-r02 release run
     - d329d82 (scripts of 96609d8, RTL 0a88fac, 8 lanes)
     - ``make signoff-l8 SIGNOFF_ARGS=--release``, SIGNOFF PASS
     - +46.9 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0 gcells
     - 0
     - the l8-r02 layout (final DEF d0172518), release 1.1 of ilf_l8
   * - r09 spare cells
     - 07682a0 (RTL and netlist of release 1.0)
     - ECO, final DEF and GDS; record written by ``--only
       placement,routing,slack,power --record``
     - +18.7 (sign-off; +17.2 flow)
     - 0
     - +9.7 (sign-off, FF)
     - 0 gcells
     - 0
     - 127,044 cells, 20,834 um2 of cells with 423 um2 of spares, final DEF
       7216d7d1
   * - r09 release run
     - 706a230 (scripts of 07682a0)
     - ``make signoff-run SIGNOFF_ARGS=--release``, 26 checks passed by
       4,303 s; the constraint audit unfinished (the first attempt stopped
       when the disk filled, the second at the session's end)
     - +18.7 (sign-off)
     - 0
     - +9.7 (sign-off, FF)
     - 0 gcells
     - 0
     - the r09 layout
   * - eco1-r01 access_error in metal
     - 1c06713 (patched copy of the sources)
     - change on r09's spares, final DEF; lock, design, bench, structure,
       crossings, frozen and the equivalence proof pass
     - +18.0 (sign-off)
     - 0
     - +9.7 (sign-off, FF)
     - 
     - 0 (router on the 64 changed nets)
     - r09's cells, 0 added, moved or resized; final DEF e4f04209
   * - r10 register unit mend
     - 874e1f0 (RTL), bffecf9 (trunk copy in the ECO stage)
     - ECO, final DEF and GDS; ``--only slack,electrical``: electrical failed
       on one SRAM clock trunk (0.3296 ns against 0.32) until the ECO stage
       copied it, then 13 of 13
     - +48.8 (sign-off; +35.3 flow)
     - 0
     - +9.4 (sign-off, FF)
     - 0 gcells
     - 0
     - 126,213 cells; final DEF 846bc576; superseded by r11
   * - r11 register unit mend with the soft-reset fix
     - a9d6c8b
     - ECO, final DEF and GDS; ``--only slack,electrical`` pass
     - +78.5 (sign-off; +75.7 flow)
     - 0
     - +8.2 (sign-off, FF)
     - 0 gcells
     - 0
     - 88,127 cells after synthesis; final DEF fecb6868
   * - r11 whole run
     - a9d6c8b
     - ``signoff run signoff/ilf.toml --record``, SIGNOFF PASS, 29 checks
       passed, 2 hours 4 minutes
     - +78.5 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0 gcells
     - 0
     - the r11 layout; 21,024 um2 of cells, 258.5 mW
   * - r11 release run
     - 0b84f75 (RTL and scripts of 4d69c81)
     - ``signoff run signoff/ilf.toml --release``, SIGNOFF PASS, 30 checks
       passed (record 21 of 21), 1 hour 50 minutes
     - +78.5 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0 gcells
     - 0
     - the r11 layout; figures equal to the whole run's
   * - eco1-r03 access_error in metal on r11
     - 4d69c81 (patched copy of the sources)
     - change on r11's spares, final DEF; lock, design, bench, structure,
       crossings, frozen and the equivalence proof pass (the first attempt,
       with the reset tap on a named inverter, was NOT-EQUIVALENT);
       ``--only slack,electrical`` pass
     - +78.5 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 
     - 0 (router on the 66 changed nets)
     - r11's cells, 0 added, moved or resized; final DEF da67cb2a
   * - eco1-r03 whole run
     - 95622ce (RTL and scripts of 4d69c81)
     - ``signoff run signoff/ilf_eco1.toml --record``, SIGNOFF PASS, 29
       checks passed, 1 hour 47 minutes
     - +78.5 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 
     - 0
     - 21,024 um2 of cells, 258.5 mW; 88,097 cells after synthesis of the
       patched RTL
   * - l8-r04 register unit mend at 8 lanes
     - a9d6c8b
     - ECO, final DEF and GDS; ``--only slack,electrical`` pass
     - +80.8 (sign-off; +78.2 flow)
     - 0
     - +7.4 (sign-off, FF)
     - 0 gcells
     - 0
     - synthesized netlist 7fc6d73a, final DEF 558050d4
   * - l8-r04 whole run
     - 95622ce (RTL and scripts of 4d69c81)
     - ``signoff run signoff/ilf_l8.toml --record``, SIGNOFF PASS, 29 checks
       passed, 1 hour 50 minutes; own checks pass
     - +80.8 (sign-off)
     - 0
     - +7.4 (sign-off, FF)
     - 0 gcells
     - 0
     - 19,387 um2 of cells, 236.8 mW; 82,666 cells after synthesis

r05 and r06 are described in r05_signoff.rst, and the whole run on r06 in
r06_signoff.rst. r07 and r08 are in r07_r08_placement_regions.rst, the whole run on r08
in r08_signoff.rst, and the release run in release_1_0.rst. l8-r01 and l8-r02 are in l8_r01_first_layout.rst, and the release run on
l8-r02 in l8_r02_release.rst. r09 and its runs are in r09_spares.rst, and eco1-r01 in
eco1_r01.rst. r10, r11, eco1-r03 and l8-r04, with their whole runs, are in r10_r11_register_mend.rst.
