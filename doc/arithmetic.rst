Arithmetic
==========

Every value below is an integer, and the reference model and the RTL compute the same bits. Division by a power of two
is a floor (an arithmetic right shift) unless a rounding rule is stated. ``clip12(x)`` limits x to 0..4095 and
``sat8(x)`` limits x to -128..127.

Colour filter pattern
---------------------

The sensor repeats a 4x4 RGBW tile with white on a checkerboard. Row r and column c of the image (both counted from 0 at
the frame's first pixel) take the colour ``CFA[r mod 4][c mod 4]``.

.. list-table::
   :header-rows: 1

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
   * - 0
     - W
     - R
     - W
     - G
   * - 1
     - R
     - W
     - G
     - W
   * - 2
     - W
     - G
     - W
     - B
   * - 3
     - G
     - W
     - B
     - W

Output quads and phases
-----------------------

An output quad covers image rows y0 and y0+1 and columns x0 and x0+1, with y0 and x0 even. Its four positions are
numbered p = 0 (y0, x0), 1 (y0, x0+1), 2 (y0+1, x0) and 3 (y0+1, x0+1), and position p receives the Bayer colour
``T(p)``, which is R, G, G and B in that order (RGGB). The quad's phase is ``phi = 2*((y0/2) mod 2) + ((x0/2) mod 2)``.
Because a batch holds eight adjacent quads starting at an even quad column, tile t only ever sees the phases with
``phi mod 2 = t mod 2``, and the quad row parity selects between its two phases.

The quad's window is the 6x6 block of image rows y0-2 to y0+3 and columns x0-2 to x0+3. Window row u and column v
(0..5) hold pixel ``X[u][v]``, and the quad sits at window positions (2,2), (2,3), (3,2) and (3,3). A window site is
white when u+v is even, so positions 0 and 3 are white and positions 1 and 2 are not.

Image edges
-----------

Rows and columns outside the frame are replaced by the pixel four rows or columns inward, which keeps the colour of the
site. A column x < 0 reads column x+4, a column x >= W reads column x-4, and rows are treated alike with the frame
height H. Frames are at least 64 pixels wide and 8 rows high, so one step always lands inside the frame.

Network input
-------------

Each pixel of the window is normalized to INT8 as ``n = (X >> 4) - 128``, which is the pixel's upper eight bits with the
top bit inverted. The 36 inputs of layer 1 are ordered by column and then by row, so input ``k = 6*v + u``.

Layers
------

The network has three layers without bias. Layer 1 maps 36 inputs to 16 channels, layer 2 maps 16 to 16, and layer 3
maps 16 to 4. Weights are signed INT8, and each sum is exact in a signed 32-bit accumulator (the largest layer 1 sum is
36 x 128 x 128, so no sum can wrap).

.. code-block:: text

   a1[j] = sum over k < 36 of w1[j][k] * n[k]          j < 16
   h1[j] = max(0, requant(a1[j], m1[j], s1[j]))
   a2[j] = sum over k < 16 of w2[j][k] * h1[k]         j < 16
   h2[j] = max(0, requant(a2[j], m2[j], s2[j]))
   a3[o] = sum over k < 16 of w3[o][k] * h2[k]         o < 4
   r[o]  = requant(a3[o], m3[o], s3[o])

Requantization
--------------

Each channel has an unsigned 16-bit multiplier m and a shift s from 0 to 31. The product ``q = a * m`` is exact (48
bits). For s = 0 the result is q itself. Otherwise the result is rounded half away from zero and then saturated.

.. code-block:: text

   requant(a, m, s) = sat8(sign(q) * ((|q| + 2**(s-1)) >> s))    for s > 0
   requant(a, m, 0) = sat8(q)

Hidden layers (layers 1 and 2) clamp the result at zero after saturation. Layer 3 keeps the sign, and its four outputs
``r[0..3]`` are the chroma residual of quad positions 0 to 3.

Guide path
----------

The guide path works on the raw 12-bit window and the quad's phase.

White at each position
   ``W[0] = X[2][2]`` and ``W[3] = X[3][3]``. The colour sites take the mean of their four white neighbours,
   ``W[1] = (X[1][3] + X[3][3] + X[2][2] + X[2][4] + 2) >> 2`` and
   ``W[2] = (X[2][2] + X[4][2] + X[3][1] + X[3][3] + 2) >> 2``.

Local white level
   The eight white sites of the central 4x4 block (u and v from 1 to 4, u+v even) give the mean
   ``Wbar = (sum + 4) >> 3`` and the peak ``Wpk = max``.

Colour-only estimate
   Each position p takes four taps ``X[tap(phi,p,k)]``, k = 0..3, and the per-phase coefficients ``a[phi][p][k]``
   (unsigned 8-bit, 64 means unity).
   ``O[p] = clip12((sum over k of a[phi][p][k] * X[tap(phi,p,k)] + 32) >> 6)``.

Guided estimate
   The local colour difference ``D[p] = O[p] - Wbar`` is scaled by the per-phase gain ``g[phi][p]`` (unsigned 8-bit, 128
   means unity) and added to the white at the position:
   ``G[p] = W[p] + ((g[phi][p] * D[p] + 64) >> 7)``.

Luminance
   ``Y[p] = W[p]``.

The taps of each phase and position are the four sites of colour T(p) nearest to the position in the window, ordered
by squared distance and then by u and v. Where the window holds fewer than four such sites, the list repeats from its
start. The reference model derives the table from this rule, and the table below is its output.

.. include:: taps.rst

Fusion
------

The residual is added at four times its scale, and the sum is blended toward the colour-only estimate as the local
white peak nears clipping. The knee is a 12-bit level and the slope an unsigned 4.4 value.

.. code-block:: text

   F[p]   = G[p] + 4 * r[p]
   alpha  = min(255, (max(0, Wpk - knee) * slope) >> 4)        unsigned 0.8
   out[p] = clip12((F[p] * (256 - alpha) + O[p] * alpha + 128) >> 8)

The final shift rounds half up. Every intermediate value of the guide path and the fusion fits 24 signed bits, and the
RTL keeps each at its full range.

Output beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - out[0], R
   * - [23:12]
     - out[1], Gr
   * - [35:24]
     - out[2], Gb
   * - [47:36]
     - out[3], B
   * - [59:48]
     - Y[0]
   * - [71:60]
     - Y[1]
   * - [83:72]
     - Y[2]
   * - [95:84]
     - Y[3]
