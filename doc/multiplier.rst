Multiplier
----------

Every lane product comes from ``booth_fw``, a 12 x 12 radix-4 (modified) Booth multiplier that
keeps only the top 16 of the 24 product columns. The pilot sample is the multiplicand ``a`` and the
filter coefficient is the multiplier ``b``, the operand that is recoded. Columns 0 to 7 of the
partial-product matrix are never built. A small correction, formed from the Booth encoder outputs
and the bits of column 7, is added into column 8 instead. The method follows Ma, Xu and Chen,
"Improved Quantization Error Compensation Method for Fixed-Width Booth Multipliers" (VLSI Design,
2014), Sections 2 and 3, adapted to our widths as described below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Port
     - Width
     - Meaning
   * - ``a``
     - 12, signed
     - multiplicand (pilot sample ``x``)
   * - ``b``
     - 12, signed
     - multiplier (coefficient ``w``), Booth-recoded
   * - ``p``
     - 16, signed
     - product columns 8 to 23 plus the correction, about ``a b / 2^8``

``model/booth.py`` is the bit-exact definition (``booth_fw`` and the vectorised ``booth_fw_array``).
The RTL must match it on every one of the 2^24 operand pairs.

Booth recoding
~~~~~~~~~~~~~~

The multiplier is split into six overlapping triplets ``(b[2i+1], b[2i], b[2i-1])`` with
``b[-1] = 0``, which give the digits ``d_i`` of ``b = sum d_i 4^i``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - ``b[2i+1] b[2i] b[2i-1]``
     - ``d_i``
     - ``one``
     - ``two``
     - ``neg``
   * - 000
     - 0
     - 0
     - 0
     - 0
   * - 001, 010
     - +1
     - 1
     - 0
     - 0
   * - 011
     - +2
     - 0
     - 1
     - 0
   * - 100
     - -2
     - 0
     - 1
     - 1
   * - 101, 110
     - -1
     - 1
     - 0
     - 1
   * - 111
     - 0
     - 0
     - 0
     - 0

This is the usual table (Prabhakaran and Karthika, "Low Complexity and High Accuracy Fixed Width
Modified Booth Multiplier", Section II, Table I) except that 111 clears ``neg``, so every zero digit
gives an all-zero row. The correction counts nonzero digits and relies on this.

Partial-product matrix
~~~~~~~~~~~~~~~~~~~~~~

Row ``i`` holds ``d_i a`` as 13 bits starting at column ``2i``. Its bit ``j`` is
``pp[i][j] = (one_i & a[j] | two_i & a[j-1]) ^ neg_i`` with ``a[12] = a[11]`` and ``a[-1] = 0``,
and ``neg_i`` is added at the row's lowest column. We avoid sign extension in the usual way: the
top bit of every row is complemented and the constant ``-(2^12 + 2^14 + ... + 2^22) mod 2^24`` is
added, which is a one in columns 12, 13, 15, 17, 19, 21 and 23 (``16'hAAB0`` in units of column 8).

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 16 24

   * - Row
     - Triplet
     - Retained bits (columns)
     - Column 7
     - ``neg_i``
   * - 0
     - ``b[1:0], 0``
     - ``pp[0][11:8]`` (8 to 11), ``~pp[0][12]`` (12)
     - ``pp[0][7]``
     - column 0, dropped
   * - 1
     - ``b[3:1]``
     - ``pp[1][11:6]`` (8 to 13), ``~pp[1][12]`` (14)
     - ``pp[1][5]``
     - column 2, dropped
   * - 2
     - ``b[5:3]``
     - ``pp[2][11:4]`` (8 to 15), ``~pp[2][12]`` (16)
     - ``pp[2][3]``
     - column 4, dropped
   * - 3
     - ``b[7:5]``
     - ``pp[3][11:2]`` (8 to 17), ``~pp[3][12]`` (18)
     - ``pp[3][1]``
     - column 6, used by the correction
   * - 4
     - ``b[9:7]``
     - ``pp[4][11:0]`` (8 to 19), ``~pp[4][12]`` (20)
     - none
     - column 8
   * - 5
     - ``b[11:9]``
     - ``pp[5][11:0]`` (10 to 21), ``~pp[5][12]`` (22)
     - none
     - column 10
   * - constant
     -
     - ones in 12, 13, 15, 17, 19, 21, 23
     -
     -
   * - correction
     -
     - ``c`` (0 to 3) added at 8
     -
     -

Only the retained bits, ``neg_4``, ``neg_5``, the constant and ``c`` are summed. Every other bit in
columns 0 to 7 is dropped without its carry. The column-7 bits and ``neg_3`` are formed only as
inputs of the correction.

Truncation correction
~~~~~~~~~~~~~~~~~~~~~

The correction is::

   c = (2 s + z + neg_3 + 1) >> 2

- ``s`` is the number of ones among the four column-7 bits ``pp[0][7]``, ``pp[1][5]``,
  ``pp[2][3]`` and ``pp[3][1]``.
- ``z`` is the number of nonzero digits among ``d_0`` to ``d_3`` (``one_i | two_i``).
- ``neg_3`` is the negation bit of row 3.

The sum is at most 14, so ``c`` is 0 to 3, and ``p = (retained columns + c) mod 2^16``.

The paper divides the truncated part of an ``n x n`` multiplier into the column next to the
retained part, an adaptive section and a constant section (its Section 3.1). With 8 truncated
columns only digits 0 to 3 reach them, and we map the sections as follows:

- Column 7 is the major column. Its four bits are formed and counted exactly, each worth half the
  retained LSB.
- Columns 0 to 6 form the adaptive section. For a uniformly distributed multiplicand, a nonzero
  digit's row puts on average about a quarter LSB into these columns and a zero digit puts in
  nothing. The adaptive term is therefore ``z / 4``, taken straight from the Booth encoder. This
  is the paper's count of nonzero recoded digits, used as a quarter-LSB weight instead of its
  category-to-carry table.
- ``neg_3`` sits in column 6 with a weight of exactly a quarter LSB and is the largest single bit
  whose mean depends on the digit's sign. We add it exactly.
- The constant section of the paper (columns 0 to 3 here, reached only by rows 0 and 1) carries
  under 1/16 LSB on average. We fold it into one constant of a quarter LSB, which the exhaustive
  error run below selects (a constant of 0 or a half gives a mean error of -0.29 or +0.21).

The hardware needs no separate adder for ``c``. The four column-7 bits go into column 7 of the
partial-product array, and the four nonzero flags, ``neg_3`` and the constant one go into column 6,
each in its own row. Their carry into column 8 is then exactly ``c``. The choice keeps the
zero-coefficient case exact, because ``b = 0`` gives ``s = z = neg_3 = 0``.

Error and range
~~~~~~~~~~~~~~~

Errors are ``p`` minus the round-half-up value ``(a b + 128) >> 8``, in units of the retained LSB.
``python3 -m model.booth`` computes them over all 2^24 operand pairs. The last column is the
largest mean error of one coefficient over all multiplicands, which is what a fixed filter tap
accumulates.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Correction
     - ``c``
     - Mean
     - Mean square
     - Max abs
     - Worst coefficient bias
   * - Plain truncation
     - 0
     - -1.5088
     - 2.7865
     - 4
     - 2.234
   * - Constant only
     - 2
     - +0.4912
     - 0.7513
     - 2
     - 2.000
   * - Chosen (above)
     - 0 to 3
     - -0.0391
     - 0.1844
     - 1
     - 0.500

No integer constant can remove the bias, because the dropped columns carry 1.5 LSB on average. The
round-half-up reference itself sits 1/128 LSB above the exact product, so the chosen correction has
a mean error of -0.031 LSB against ``a b / 2^8``. The error of the chosen correction is zero for
81.6% of all pairs and never exceeds one LSB.

Over all operand pairs ``p`` lies in ``[-16376, 16384]``. The top value occurs only for
``a = b = -2048``. Every result fits the 16-bit signed output, so the modulo-2^16 sum never wraps.
Two cases are worth knowing for the lanes:

- ``b = 0`` gives ``p = 0`` for every ``a``.
- ``a = 0`` gives 0, +1 or -1 (3,664, 112 and 320 of the 4,096 coefficients). A zero pilot, such
  as a reach-back slot without a previous symbol, therefore still adds up to one LSB per product.
  The model reproduces this exactly.

Timing
~~~~~~

The multiplier is one combinational stage between the lane's operand isolation registers and its
product registers. It has the 941 ps ``core_clk`` period less the register clock-to-Q and setup
(about 100 ps) and the 28 ps setup uncertainty, about 810 ps at SS. The RTL therefore reduces the
rows (columns 6 to 23, the sign constants folded into the rows) with an explicit carry-save tree of
full adders to two vectors, and one 18-bit addition then gives ``p`` as bits 2 to 17 of the sum.
That addition must be mapped as a parallel-prefix adder (the flow's Kogge-Stone map), because a
ripple adder leaves the stage slower than the budget at SS in LVT. A row is inverted by its
triplet's top bit ``b[2i+1]`` rather than by ``neg_i``. The two differ only for triplet 111, whose
row is cleared anyway.
