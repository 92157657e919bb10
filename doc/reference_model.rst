Reference model
===============

The reference model filters whole pictures. It applies HEVC Main 10 4:2:0
deblocking and SAO as ITU-T H.265 (High efficiency video coding) describes
them in clauses 8.7.2 and 8.7.3, and it knows nothing of the RTL, the row-port
timing or the slot order. We use it to write the expected blocks of every test
case and to give the kernel work small unit vectors.

It takes exactly the fields that the row ports carry: the block fields
(``bs_left``, ``bs_top``, ``qp_left``, ``qp_top``, ``bypass``,
``bypass_left``, ``bypass_top``) for every 4x4 block and the header fields for
every CTU. A case is therefore fully defined by these fields and the input
samples, and the model never derives a boundary strength, a QP or a slice
boundary of its own.

The code is in two files. ``model/hevc_loopfilter.py`` holds the filters,
and ``model/ilf_ref.py`` makes random pictures and writes the case folders
described in the Verification document. Python 3 and NumPy are all it needs.

Filtering
---------

Deblocking runs in two passes over the picture, as the standard orders them.
The first filters every vertical edge on the 8x8 luma grid from the input
samples, and the second filters every horizontal edge from the result of the
first. The horizontal pass is the vertical pass run on the transposed
picture and fields.

* Luma segments of four lines take ``bs_left`` (or ``bs_top``) and
  ``qp_left`` (or ``qp_top``) of the block on the q side. The slice fields
  (``deblocking_disabled``, ``beta_offset_div2``, ``tc_offset_div2``) come
  from the CTU holding that block. An edge in a CTU with
  ``deblocking_disabled`` set is left alone, whatever its boundary strength.
* beta and tc come from the standard's threshold tables and are multiplied by
  4 for 10-bit samples. The decisions (dE, dEp, dEq) are made per segment from
  lines 0 and 3, and the weak filter's ``abs(delta) < 10 * tc`` test is made
  per line.
* Chroma edges lie on multiples of 16 luma samples and are filtered where the
  block on the q side has boundary strength 2. The two chroma lines of a block
  use that block's own ``bs``, ``qp`` and bypass flags. QpC comes from the
  4:2:0 table at ``qp + cb_qp_offset`` (or ``cr_qp_offset``) of the q-side
  CTU, and tc from index ``QpC + 2 + 2 * tc_offset_div2``.
* A bypass block keeps its samples on its own side of every edge. The p side
  reads ``bypass_left`` or ``bypass_top`` of the q block.

SAO then reads the deblocked picture and writes a new one, CTU by CTU and
component by component.

* Band offset uses bands of 32 codes (shift 5) and the four bands from
  ``position`` on, modulo 32.
* Edge offset uses the two neighbours of the class (0 horizontal,
  1 vertical, 2 down-right diagonal, 3 down-left diagonal) and the category
  order 1, 2, 0, 3, 4 of the standard. The offsets are added unscaled.
* A sample keeps its value when its block is a bypass block, when a neighbour
  lies outside the picture, or when a neighbour lies in another CTU and the
  ``sao_avail`` bit of the sample's own CTU for that direction is 0.
* Type 3 is treated as type 0. Results are clipped to 0..1023.

Python interface
----------------

Every function accepts scalars, lists or NumPy arrays, and leading dimensions
broadcast, so one call can filter many segments.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
     - Notes
   * - ``luma_edge_segment(p, q, bs, qp, beta_offset_div2, tc_offset_div2, bypass_p, bypass_q)``
     - ``(p', q')``
     - ``p[line][i]`` is p\ :sub:`i` of line 0..3, with p0 next to the edge,
       and ``q`` likewise. ``qp`` is the averaged QpY of the edge.
   * - ``luma_thresholds(bs, qp, beta_offset_div2, tc_offset_div2)``
     - ``(beta, tc)``
     - Already scaled for 10 bits.
   * - ``luma_decisions(p, q, beta, tc)``
     - ``(dE, dEp, dEq)``
     - dE is 0 (off), 1 (weak) or 2 (strong).
   * - ``chroma_tc(qp_avg, c_qp_offset, tc_offset_div2)``
     - tc
     - For boundary strength 2, scaled for 10 bits.
   * - ``chroma_edge_line(p1, p0, q0, q1, tc)``
     - ``(p0', q0')``
     - One chroma line. The caller applies bypass.
   * - ``sao_sample(value, sao_type, position, offsets, a, b, available, bypass)``
     - new value
     - ``a`` and ``b`` are the class neighbours (``EDGE_NEIGHBOURS`` gives
       their (dx, dy)), ``available`` is false where either may not be used.
   * - ``filter_picture(luma, cb, cr, fields, stats)``
     - ``(deblocked, output)``
     - Each a tuple of three planes. ``fields`` is a ``PictureFields``.
       ``stats`` is an optional ``collections.Counter`` of decisions.

``PictureFields`` holds the block fields as arrays of H/4 x W/4, the header
fields as arrays of R x N, and the SAO fields as arrays of 3 x R x N (and
3 x R x N x 4 for the offsets), in the order Y, Cb, Cr. ``check_fields``
asserts the rules of the Interface document that the model relies on, such as
``bs`` being 0 off the 8x8 grid.

Test pictures
-------------

``model/ilf_ref.py`` draws every value from a PCG64 stream of raw words and
converts them with plain integer and float arithmetic, because NumPy keeps the
raw stream fixed between releases but not its distributions. The same seed
therefore gives the same files on every machine, and ``make cases-check``
compares a fresh run with the committed folders.

* Samples are a smooth field (bilinear between random points 32 luma samples
  apart) plus a step per 8x8 area and noise per 8x8 area. The step and noise
  sizes vary per CTU and per 8x8 area, so some edges take the strong filter,
  some the weak one and some none. The smooth field runs past 0 and 1023 in
  places and is clipped there, which exercises the clipping in both filters.
* QpY is set per 8x8 area around a CTU value, which is in -12..21 for 15% of
  CTUs and in 22..51 otherwise. Intra and bypass flags are set per 8x8 area,
  with rates that vary per CTU.
* Boundary strength is 2 where either side is intra, and otherwise 0 or 1 per
  block. Because intra, bypass and QpY follow whole 8x8 areas, boundary
  strength 2 and the QP are equal in both blocks of every 8-line chroma
  segment, as they are in any real stream.
* Each CTU gets its own ``deblocking_disabled`` (10%), beta and tc offsets,
  SAO types, band positions near the CTU median, edge classes, offsets with
  the signs a real stream allows, and random ``sao_avail`` bits with those
  pointing outside the picture cleared. Cb and Cr share type and edge class.
  The chroma QP offsets are fixed per picture.

The ``sao_edges`` profile targets the findings R1, R5 and R9 of the design
review. Every CTU edge and the horizontal edge 8 lines into every CTU have
boundary strength 2, no CTU is disabled or bypassed, and ``sao_avail`` allows
every neighbour in the picture. Luma SAO alternates between edge and band
offset in a checkerboard of CTUs and chroma takes the opposite type. The beta
and tc offsets of every CTU differ from those of its left and upper
neighbours. Over its six pictures the checkerboard swaps each picture and the
edge class steps through 0, 2 and 3 every two pictures, so every CTU meets
each of these classes once for luma and once for chroma.

Cases
-----

``make cases`` writes the folders below in about 10 s. The beat columns count
headers and blocks.

.. list-table::
   :header-rows: 1

   * - Case
     - Picture
     - S
     - Lag
     - P
     - Beats, ports 0 to 7
     - Blocks
   * - ``s64_small``
     - 256 x 128
     - 64
     - 1
     - 2
     - 2056, 2056, 0, 0, 0, 0, 0, 0
     - 4096
   * - ``s32_partial``
     - 200 x 136
     - 32
     - 2
     - 1
     - 407, 407, 407, 407, 107, 0, 0, 0
     - 1700
   * - ``s16_lag3``
     - 272 x 272
     - 16
     - 3
     - 1
     - 867, then 578 on ports 1 to 7
     - 4624
   * - ``s64_17rows_lag1``
     - 320 x 1088
     - 64
     - 1
     - 1
     - 3855, then 2570 on ports 1 to 7
     - 21760
   * - ``w4096``
     - 4096 x 64
     - 64
     - 2
     - 1
     - 16448, 0, 0, 0, 0, 0, 0, 0
     - 16384
   * - ``sao_edges``
     - 384 x 192
     - 64
     - 1
     - 6
     - 9252, 9252, 9252, 0, 0, 0, 0, 0
     - 27648
   * - ``sustained_1080p``
     - 1920 x 1080
     - 64
     - 1
     - 1
     - 22170, then 15420 on ports 1 to 7
     - 129600

``sustained_1080p`` has the sustained-run flag set. ``s16_lag3`` and
``s64_17rows_lag1`` have 17 CTU rows, so port 0 carries rows 0, 8 and 16.
``python3 model/ilf_ref.py --stats`` prints how often each decision was taken.
In ``sustained_1080p``, for example, 93,385 luma segments have nonzero
boundary strength, and of these 5,017 take the strong filter, 63,609 the weak
one and 24,759 none.

Hand-worked checks
------------------

``make model-test`` runs ``model/test_hevc_loopfilter.py``, which prints one
line per check and a count of passes and failures. The figures below were
worked by hand from the equations of the standard and typed into the checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Worked figures
     - Expected
   * - Luma strong
     - p 500, 502, 504, 506, q 540, 542, 544, 546 on all lines, bS 2, QP 37
     - beta 144, tc 20, d 0, step 40 below 50
     - p 516, 512, 508, 506, q 526, 532, 538, 546
   * - Luma weak
     - p 500, 510, 512, 530, q 560, 556, 550, 540, bS 1, QP 37
     - tc 16, delta 25 clipped to 16, side limit 27
     - p 516, 516, 512, 530, q 544, 548, 550, 540
   * - Weak, one side
     - p 500, 508, 500, 520, same q
     - dp 32 is not below 27
     - p1 stays 508
   * - Weak, too large
     - p 300, q 420 flat, bS 1, QP 20
     - tc 4, delta 45 not below 40
     - unchanged
   * - Busy edge
     - p 500, 540, 500, 540, q flat
     - d 160 not below 144
     - unchanged
   * - Bypass, bS 0
     - the strong case with ``bypass_p``, then with bS 0
     - 
     - p unchanged and q as strong, then all unchanged
   * - Chroma tc
     - QP 37 with offset 0, QP 45 with offset 3, QP 25 with offset 5 and tc offset -1
     - QpC 34, 42, 29
     - tc 16, 36, 8
   * - Chroma line
     - 400, 410, 450, 452 at tc 16, then 100, 100, 300, 300 at tc 8
     - delta 14, then 100 clipped to 8
     - 424, 436, then 108, 292
   * - Band offset
     - 600 at position 17 with offsets 3, -5, 7, 2, then 20 at position 30
     - bands 18 and 0, second and third of the four
     - 595, then 27, and 1020 and 3 clip to 1023 and 0
   * - Edge offset
     - 3x3 valley and peak around 500, offsets 6, 3, -2, -7
     - categories 1, 2, 2, 0 and 3, 3, 0, 4 for classes 0 to 3
     - 506, 503, 503, 500 and 498, 498, 500, 493
   * - Picture edges
     - the strong segment in 16x8 and 8x16 pictures, with bypass and a
       disabled CTU
     - 
     - the same figures through the picture passes
   * - Chroma slice fields
     - chroma edge at x = 16 between two CTUs with different offsets
     - offsets of the right CTU, tc 36, then 12 with tc offset -6
     - 424, 436 and 136, 264, then 422, 438 and 112, 288
   * - SAO availability
     - class 0 across two 16x16 CTUs, left of CTU 1 unusable
     - 
     - five changed samples, none at x = 0 or next to the blocked edge

Two further checks are not worked by hand. One runs random small pictures
through a plain per-sample loop, written separately from the array code, and
compares every sample of both stages. The other reads back ``s64_small``,
``s32_partial``, ``s16_lag3`` and ``sao_edges`` bit by bit from the layouts
of the Interface document, checks the header order, the windows and the
reserved bits, rebuilds the pictures and fields, and compares the model's
output with ``expected.hex``.

What the model leaves out
-------------------------

* Bit depths other than 10, and chroma formats other than 4:2:0.
* The derivation of boundary strength, QP, slice and tile boundaries. These
  arrive as fields, as they do at the ports.
* The scaled SAO offsets and other range-extension tools.
* The output stream order, ``m_axis_tuser``, ``m_axis_tlast`` and the row
  counters. The testbench checks these from the Interface document.

The model has not been compared with a decoder on a conformance stream,
because no decoder is installed. Its agreement with the standard rests on the
hand-worked figures above. The standard filters chroma in segments of four
chroma lines (two blocks) and takes the boundary strength and QP of the first
block for both, where the model uses each block's own fields. The two agree on
every picture that the generator makes, so the cases cannot tell them apart.
