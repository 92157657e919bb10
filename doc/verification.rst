Verification
============

Case files
----------

The reference model (``model/ilf_ref.py``) writes each case into its own
folder under ``tests/cases/``. The files are generated and are committed with
the generator; ``make cases`` rebuilds them. All files are text for
``$readmemh``, one word per line.

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - ``config.hex``
     - 32 bits
     - [0] W, [1] H, [2] log2 S, [3] lag, [4] pictures P in the files,
       [5] to [12] beats in ``port0.hex`` to ``port7.hex``, [13] blocks in
       ``expected.hex``, [14] the sustained-run flag (1 for the throughput
       case), [15] reserved.
   * - ``port<n>.hex``
     - 272 bits (68 hex digits)
     - Every beat row core n sends, header and block beats, all P pictures in
       order.
   * - ``expected.hex``
     - 240 bits (60 hex digits)
     - Filtered samples of every block in the block layout, picture by
       picture, each picture in raster order of (by, bx).

A testbench may replay the P pictures more than once; the expected blocks
repeat with them.
