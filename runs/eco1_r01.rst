eco1-r01: the access_error change in metal on r09
==================================================

eco1-r01 is the first layout of ``ilf_eco1``: the final database of r09, the
layout of ``ilf`` with spare cells (runs/r09_spares.rst, final DEF 7216d7d1),
with the register change of the interface notes (section "Register change of
ilf_eco1") made on spare cells in metal and via layers. Final DEF SHA-256
e4f04209.

Stage
-----

``make eco-change LEVEL=ilf_eco1`` checks the base's final DEF against
eco/ilf_eco1_base.sha256, maps eco/ilf_eco1_delta.sv onto the gate kinds of a
spare cluster by synthesis, and runs the three steps of the change:

- flow/eco_change.tcl finds the base nets that the new logic reads (taps) and
  the pins that it drives (cuts), takes for each new cell the nearest free
  spare of its kind, rewires, and removes the wires of every net whose pins
  changed.
- flow/eco_nets.py makes every other routed net a special net with the same
  shapes, so that the router takes it as fixed metal.
- flow/eco_route.tcl routes the changed nets on M2 to M7, and
  flow/eco_nets.py splices their wires into the patched DEF.

The stage took 1 minute 27 seconds on 8 threads, of which the router took 17
seconds (global route 1 s, detailed route 16 s, 0 violations). Run twice, it
gave the same final DEF.

Two attempts failed before this one:

- With the changed nets held to M2 to M5, the script stopped at the first
  tap: the QN net of ``read_q`` (``_032259_``) runs from the register unit
  to the configuration crossing and has wires on M6. A tap net is routed
  again whole, so holding M6 and M7 would need taps on nets that stay below
  them. The change now routes on the base's signal layers, M2 to M7, and
  holds M8, M9 and the cuts to them. The script still stops on a changed net
  with wires on a held layer.
- The first tap of the synchronized ``hresetn`` took the output of the gate
  behind the synchronizer, which r09 placed at (44.6, 143.5) um, 130 um
  north of the register unit, and 3 new gates followed it there. The tap
  now takes, of the inverted reset's buffer tree, the copy nearest the
  register unit (through buffers and inverter pairs), at (24.6, 7.7) um.

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Function
   * - NAND2x1
     - 15
     - address decode, write and read enables, irq term
   * - NOR2x1
     - 11
     - decode, ID bits, status and enable next state
   * - INVx1
     - 9
     - polarity of the QN taps and of the outputs
   * - OAI22x1
     - 3
     - the read mux of bit 3, the hold of the enable, the error event
   * - SDFHx1 on ``hclk``
     - 2
     - ``int_status_q[3]`` (spare_208_sdfhx1_1) and ``int_enable_q[3]``
       (spare_208_sdfhx1_0)

The 40 cells come from nine clusters, spare_204 to spare_211 in the register
unit's ``hclk`` region and spare_001 beside it, all within 20 um of the
``irq`` register. No cell was added, removed, moved or resized, and the fill
stayed.

Nets and layers
---------------

64 nets were routed again: 38 new nets, 10 nets whose value the new logic
reads (``word_q``, ``read_q``, ``write_q``, ``phase_q``, the inverted reset,
``hwdata[3]`` behind its hold cells), 4 nets whose load moved to the new
logic (the inputs of the output buffers of ``hrdata[0]``, ``hrdata[1]`` and
``hrdata[3]``, and D of ``irq``), the QN nets of the two spare flops, and the
tie nets of the clusters used. Their shapes by layer, in the base and after
the change (``build/ilf_eco1/reports/eco_layers.txt``)::

    layer or via   nets changed  shapes before  shapes after
    M2                       64            259           317
    M3                       60            130           255
    M4                       54             51           163
    M5                       30             36            98
    M6                       13              8            21
    M7                        4              2             6
    VIA12                    64            224           262
    VIA23                    60            147           267
    VIA34                    54             64           182
    VIA45                    30             27            97
    VIA56                    13             12            30
    VIA67                     4              4            12

So the change needs new masks for M2 to M7 and V1 to V6. M8, M9, V7 and V8,
the base layers and every other net's wires are as signed off.

Checks
------

``signoff run signoff/ilf_eco1.toml --only lock,design,bench,frozen,structure,crossings -j 3``
on eco1-r01, the checks that CI runs for the change::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  bench        16 of 16 items passed, 191 s
    PASS  crossings    8 of 8 items passed, 346 s
    PASS  frozen       9 of 9 items passed, 407 s

``frozen`` reported 0 changes on ports, base_layers, pins, pin_order, outline
and layer/M8, M9, V7 and V8, with cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 64.

``signoff run signoff/ilf_eco1.toml --only design,bench,coverage,mutants`` on
the patched sources: all four passed, coverage 99.1% of lines and 98.7% of
branches, mutants 28 of 30 and 17 of 20. The one drawn mutant in the changed
code (``irq`` stuck at 0) is caught by the ``ahb`` run. Eleven mutants written
by hand into the new logic were tried as well. Ten fail the ``ahb`` run, and
the eleventh (a W1C write winning over a new error) cannot be seen from one
AHB manager, as the interface notes say.

The equivalence checker proved the final netlist equal to the patched RTL
(``make equiv-final LEVEL=ilf_eco1``, exit 0). Without the names of the two
registers given to their spare flops in the checker's copy of the netlist,
it found no relation between the registers and gave no answer (exit 2).

Timing
------

``signoff run signoff/ilf_eco1.toml --only slack,electrical -j 3`` on
eco1-r01 passed both checks (42 of 42 and 13 of 13 items). Worst slack over
all paths, in ps (shift setup in ns), against r09's release run:

.. list-table::
   :header-rows: 1

   * - Layout
     - func setup SS / TT / FF
     - func hold SS / TT / FF
     - shift setup SS / TT / FF (ns)
   * - r09
     - +18.7 / +181.0 / +266.8
     - +19.4 / +14.7 / +9.7
     - +8.366 / +8.551 / +8.641
   * - eco1-r01
     - +18.0 / +181.0 / +267.7
     - +19.4 / +14.7 / +9.7
     - +8.353 / +8.540 / +8.640

The worst setup path is r09's, from ``m_axis_tready`` to the output buffer.
The worst shift-mode setup path now runs from ``word_q[0]`` through the new
logic to ``hrdata[0]``, with 13 ps less slack than r09's worst.

The ``hclk`` paths through the new gates, from the flow's own extraction of
the changed layout (``make eco-timing LEVEL=ilf_eco1``, both corners loaded)::

    check   corner   slack_ps  endpoint
    setup   slow        632.4  hrdata[0]
    hold    slow        145.6  spare_208_sdfhx1_1/D
    hold    fast         62.7  spare_208_sdfhx1_1/D

The setup path runs from ``word_q[0]`` through the ID decode to ``hrdata[0]``
against the 1.2 ns output budget, and the hold path from ``hwdata[3]``,
behind its hold cells, to ``int_status_q[3]``.

Not run
-------

The whole sign-off run of ``ilf_eco1`` under the release bars has not been
made. The checks that it adds to those above are the constraint audit (sdc,
constrained, exceptions), equiv and rtl against the resynthesized netlist,
gatesim of the patched bench on the final netlist, placement, macros, grid,
routing, power, IR drop, DRC, LVS, clocks, corners, parasitics and the
record. The record has no rows for ``ilf_eco1`` yet, so that run needs a
``--record`` run before it.
