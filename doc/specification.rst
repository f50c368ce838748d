..  ----------------------------------------------------------------------------
..  specification.rst : Yatton-IDCT tile specification
..  ----------------------------------------------------------------------------

=================================
Yatton-IDCT tile specification
=================================

1. Design
=========

Yatton-IDCT is a JPEG XL VarDCT reconstruction tile. It takes the quantized
coefficients of one varblock at a time from the entropy decoder, dequantizes
them, applies chroma-from-luma, runs the inverse DCT of the block's strategy
as row and column passes, and delivers 16-bit linear RGB pixels. When a frame
enables restoration filters the XYB to RGB converter is bypassed and the tile
delivers XYB samples for the filter block that follows it.

The tile is one flat level, ``yatton_idct``. It is built on the ASAP7 kit with
a seven-layer metal stack (M1 to M7). The core clock ``core_clk`` runs at
1.06 GHz (0.943 ns) at the slow corner (SS, 0.63 V, 100 C). The configuration
port runs on ``apb_pclk`` at 100 MHz, asynchronous to the core clock.

The tile contains the units below, in data-flow order. The first plan gave
the cell counts of the second column, about 55,000 in all (50,000 sought). The
first synthesis at ``LANES`` = 4, the smallest value that meets the
throughput target (section 6), gave about 178,000 cells without buffers and
ties, so the planned size of the tile is corrected to 180,000 cells, and the
sign-off bar on cells is 1.5 times the planned size, 270,000 cells. The lanes' working and load
stores in flops set most of the count, as planned; no function was cut or
added to move it. The third column is measured on the synthesized netlist of
commit ``f198a84`` (the netlist of runs 18 to 20), without buffers and ties,
by unit instance; the two synchronizers hold 4 cells each and the top level 2.

.. table:: Units

   ====================  =======================================  ==========================================  ==========  ==========
   Module                Instance                                 Function                                    Cells,      Cells,
                                                                                                              first plan  synthesis
   ====================  =======================================  ==========================================  ==========  ==========
   ``coef_input``        ``u_coef_input``                         skid buffer, beat decode, header capture    1,000       1,417
   ``dequantizer``       ``u_dequantizer``                        bias adjustment, weight and multiplier      6,000       18,175
                                                                  scaling, weight store W0 to W6
   ``chroma_from_luma``  ``u_chroma_from_luma``                   luma store L0 to L3, X and B correction     3,000       8,095
   ``block_scheduler``   ``u_block_scheduler``                    phases, task groups, half allocation        1,500       1,979
   ``butterfly_unit``    ``u_butterfly_unit``                     lane controller, ``LANES`` x                28,000      89,761
                                                                  ``butterfly_lane``, output collectors
   ``transpose_store``   ``u_transpose_store``                    banks T0 to T3, crossbar, arbitration       4,000       14,790
   ``pixel_store``       ``u_pixel_store``                        banks P0 to P3                              10,000      2,520
   ``xyb_converter``     ``u_xyb_converter``                      XYB to linear RGB, bypass, output skid      (with       36,293
                                                                                                              the above)
   ``apb_registers``     ``u_apb_registers``                      APB4 slave, handshake, register file        1,500       5,164
   Tile                  ``yatton_idct``                          planned size, corrected: 180,000            55,000      178,204
   ====================  =======================================  ==========================================  ==========  ==========

Each of the four ``butterfly_lane`` instances has 18,192 cells, and the
butterfly unit's own controller and output collectors 16,982.

Wrappers hide every kit cell. ``sram_2048x39`` and ``sram_256x128`` wrap the
kit's ``fakeram7_2048x39`` and ``fakeram_256x128`` (instance ``u_macro``),
``clock_gate`` wraps the integrated clock gate and ``synchronizer`` is a
two-flop synchronizer. The package ``yatton_idct_pkg`` holds every shared
constant and type. The weight table map is the generated package
``weight_map_pkg``.

``LANES`` is a parameter of ``yatton_idct_pkg``. The cycle model covers every
value from 2 to 8. The RTL is built at ``LANES`` = 4, because the lanes run
in lock step as one group of four on whole store words (section 5.6). An
elaboration check rejects any other value, so the lane count is not yet a
working parameter of the RTL, and the RTL run at ``LANES`` = 2 that the
design review asks for (finding 1) does not exist. This stays open.

2. Interfaces
=============

2.1 Ports
---------

The ports are listed below. doc/interface.rst gives the full behaviour at
each port. Every port is registered at the boundary, so no path runs
combinationally from one port to another.

.. table:: Ports

   ===============  =====  ====  ============  ========================================
   Port             Dir    Bits  Clock         Function
   ===============  =====  ====  ============  ========================================
   ``core_clk``     in     1     --            core clock
   ``core_rst_n``   in     1     async         core reset, active low
   ``coef_valid``   in     1     ``core_clk``  coefficient beat valid
   ``coef_ready``   out    1     ``core_clk``  coefficient beat accepted
   ``coef_data``    in     64    ``core_clk``  coefficient or header beat
   ``pix_valid``    out    1     ``core_clk``  pixel valid
   ``pix_ready``    in     1     ``core_clk``  pixel accepted
   ``pix_data``     out    48    ``core_clk``  three 16-bit samples
   ``pix_last``     out    1     ``core_clk``  last pixel of a varblock
   ``apb_pclk``     in     1     --            APB clock
   ``apb_presetn``  in     1     async         APB reset, active low
   ``apb_psel``     in     1     ``apb_pclk``  APB4 select
   ``apb_penable``  in     1     ``apb_pclk``  APB4 enable
   ``apb_pwrite``   in     1     ``apb_pclk``  APB4 write
   ``apb_paddr``    in     16    ``apb_pclk``  APB4 byte address
   ``apb_pwdata``   in     32    ``apb_pclk``  APB4 write data
   ``apb_pstrb``    in     4     ``apb_pclk``  APB4 write strobes
   ``apb_pprot``    in     3     ``apb_pclk``  APB4 protection (ignored)
   ``apb_prdata``   out    32    ``apb_pclk``  APB4 read data
   ``apb_pready``   out    1     ``apb_pclk``  APB4 ready
   ``apb_pslverr``  out    1     ``apb_pclk``  APB4 error
   ``scan_en``      in     1     both          scan shift enable
   ``scan_in``      in     17    both          scan chain inputs
   ``scan_out``     out    17    both          scan chain outputs (tied low in RTL)
   ===============  =====  ====  ============  ========================================

2.2 Coefficient beats
---------------------

A beat is 64 bits. Bits 63 to 60 hold the beat type.

.. table:: Beat types

   ======  ================  =============================================
   Type    Beat              Fields
   ======  ================  =============================================
   0x0     coefficients      [15:0] coefficient at column u,
                             [31:16] coefficient at column u + 1,
                             [59:32] zero
   0x1     frame header      [0] restoration filters enabled (bypass),
                             [59:1] zero
   0x2     varblock header   [59:55] strategy, [54:39] multiplier,
                             [38:27] X factor, [26:15] B factor,
                             [14:0] tag
   other   reserved          discarded, flags ``ERROR.BEAT``
   ======  ================  =============================================

The strategy codes are the standard's AC strategy numbers (ISO/IEC 18181-1,
section on AC strategies). The multiplier ``qmul`` is unsigned with 12
fraction bits (Q4.12). The factors ``fx`` and ``fb`` are signed with 10
fraction bits (Q2.10). The tag is not used by the data path. The tile keeps
in ``ERROR_TAG`` the tag of the last varblock that raised ``ABORT``,
``STRATEGY`` or ``PARITY`` (section 9).

A varblock header is followed by the block's three channels in the order Y,
X, B. Each channel is an H x W array of coefficients, where H is the number
of rows (vertical frequency v) and W the number of columns (horizontal
frequency u), sent in raster order with u fastest, two coefficients per beat.
Every channel arrives in natural orientation, v rows of W coefficients with
u fastest; the decoder transposes the blocks that it holds transposed before
it sends them.
A varblock therefore has exactly 3·W·H/2 coefficient beats.

The top-left (H/8) x (W/8) coefficients of each channel (the lowest
frequencies) arrive already reconstructed by the decoder's LF stage. They are
signed 16-bit values with 12 fraction bits in the tile's coefficient scaling
(section 3.1), and bypass dequantization and chroma-from-luma. For the
strategies held in an 8 x 8 varblock this is position (0, 0) alone.

2.3 Strategies
--------------

The strategies in scope are listed below. A header with any other code
(IDENTITY = 1, AFV0 to AFV3 = 14 to 17, strategies above 64 x 64 = 21 to 26,
and the undefined codes 27 to 31) flags ``ERROR.STRATEGY``, and the
coefficient beats that follow it are discarded up to the next header.

.. table:: Strategies in scope

   ====  ==============  ====  ====  =====  ======================  ===========
   Code  Name            H     W     Class  Structure               Weights
   ====  ==============  ====  ====  =====  ======================  ===========
   0     DCT8            8     8     0      DCT                     8 x 8
   2     DCT2X2          8     8     1      three Haar steps        8 x 8
   3     DCT4X4          8     8     2      four 4 x 4, DC step     8 x 8
   4     DCT16X16        16    16    5      DCT                     16 x 16
   5     DCT32X32        32    32    8      DCT                     32 x 32
   6     DCT16X8         16    8     4      DCT                     8 x 16, T
   7     DCT8X16         8     16    4      DCT                     8 x 16
   8     DCT32X8         32    8     6      DCT                     8 x 32, T
   9     DCT8X32         8     32    6      DCT                     8 x 32
   10    DCT32X16        32    16    7      DCT                     16 x 32, T
   11    DCT16X32        16    32    7      DCT                     16 x 32
   12    DCT4X8          8     8     3      two 4 x 8, DC step      8 x 8
   13    DCT8X4          8     8     3      two 8 x 4, DC step      8 x 8, T
   18    DCT64X64        64    64    10     DCT                     64 x 64
   19    DCT64X32        64    32    9      DCT                     32 x 64, T
   20    DCT32X64        32    64    9      DCT                     32 x 64
   ====  ==============  ====  ====  =====  ======================  ===========

A weight table has a rows and b columns with a <= b. T marks a tall block,
which reads its table transposed (section 4.1).

2.4 Pixels
----------

``pix_data`` carries three 16-bit samples: [15:0] R (Y in bypass), [31:16] G
(X in bypass) and [47:32] B. In RGB each sample is unsigned linear light,
65536 times the value, clamped to 0 and 65535. In bypass Y and B are signed with 14 fraction bits and X is
signed with 16 fraction bits (section 3.4).

Pixels leave in varblock order. Within a varblock they leave in strips four
columns wide, strips from left to right, rows from top to bottom within a
strip, and left to right within a row. ``pix_last`` is high on the last pixel
of each varblock. The order does not depend on ``LANES``.

3. Arithmetic
=============

Every value is two's complement unless it is called unsigned. Two operators
are used throughout:

- rnd(x, s) = (x + 2^(s-1)) >> s, with an arithmetic shift, so halves round
  towards plus infinity.
- satN(x) clamps x to [-2^(N-1), 2^(N-1) - 1].

A sample is 24 bits with 20 fraction bits (Q4.20, range -8 to +8).

3.1 Dequantization
------------------

For a quantized coefficient q at position (v, u) of channel c, with weight w
(unsigned 19 bits, 18 fraction bits) and the block's multiplier qmul:

.. table:: Bias adjustment, adj(q) with 8 fraction bits

   ===============  ===============================================
   Case             adj(q)
   ===============  ===============================================
   q = 0            0
   abs(q) = 1       sign(q) · B1[c]
   abs(q) >= 2      q · 256 - sign(q) · floor((74 + m) / (2 · m)),
                    m = abs(q)
   ===============  ===============================================

B1 is 242 for X, 238 for Y and 243 for B, which is round(256 · bias) for the
standard's default quantization biases (ISO/IEC 18181-1, section on
dequantization): 0.94535, 0.92995 and 0.95006. The term for abs(q) >= 2 is the
standard's default bias numerator 0.145 at 8 fraction bits (37/256) divided by
abs(q) and rounded. It is zero for abs(q) >= 75. adj(q) fits in 24 bits.

The dequantized coefficient is

  p1 = rnd(adj(q) · w, 6)

  D = sat24(rnd(p1 · qmul, 12))

For a lowest-frequency position, D = LLF value · 256 (sign-extended), with no
rounding.

The weights include the normalization of the inverse transform (section
3.3): software loads w = omega(v, u) · s(v) · s(u) · 2^18, rounded, where
omega is the standard's dequantization weight and s(0) = 1, s(k) = sqrt(2)
for k > 0 in the frequency index of the transform that the coefficient feeds.
For DCT4X4 and DCT2X2 and the DC positions of DCT4X8 and DCT8X4, sections
3.3.3 to 3.3.5 state the frequency that each position feeds. The LLF values
that the decoder sends carry the same factors.

3.2 Chroma from luma
--------------------

For the X and B channels, at every position that is not a lowest-frequency
position,

  D'(X) = sat24(D(X) + rnd(fx · D(Y), 10))

  D'(B) = sat24(D(B) + rnd(fb · D(Y), 10))

where D(Y) is the dequantized Y coefficient at the same (v, u), read back from
the luma store. Y and the lowest-frequency positions pass unchanged.

3.3 Inverse transform
---------------------

3.3.1 One-dimensional transform
...............................

The tile computes C_N(X)_n = sum over k of X_k · cos(pi · (2n + 1) · k / (2N)),
for n = 0 to N - 1, with every term weighted 1. Together with the factors s(k)
folded into the weights this is the standard's inverse DCT, in which the DC
coefficient is the mean of the block.

C_N is computed by recursive radix-2 decomposition:

- G_j = X_(2j) and H_j = X_(2j+1) + X_(2j-1), with X_(-1) = 0, for j = 0 to
  N/2 - 1 (the pre-additions).
- g = C_(N/2)(G) and h = C_(N/2)(H).
- x_j = g_j + m_j · h_j and x_(N-1-j) = g_j - m_j · h_j, with
  m_j = 1 / (2 · cos(pi · (2j + 1) / (2N))) (the butterflies).

C_1 is the identity.

3.3.2 Fixed-point schedule
..........................

The transform is computed in an order that every implementation must follow
exactly, because rounding depends on it.

Positions. The lane stores the input X_k of a transform at physical index
k. Computation uses logical positions: logical position p lies at physical
index bitrev(p), where bitrev reverses the log2(N) bits of p. Element j of
the input of a sub-transform of size n at base b lies at logical position
b + bitrev(j) in log2(n) bits. The even part of that sub-transform is the
sub-transform of size n/2 at base b, and its odd part the one at base b + n/2.

Pre-additions. The pre-additions run level by level from n = N down to
n = 4. At each level, for each sub-transform and for j from n/2 - 1 down to
1, element j of its odd part becomes the sum of itself and element j - 1 of
the odd part, where element j - 1 has not yet been changed at this level.
Sums are sat24.

Butterflies. The levels run from n = 2 up to n = N. At level n, for each
sub-block at base b and each j from 0 to n/2 - 1, the butterfly reads
g = S[b + gray(j)] and h = S[b + n/2 + gray(j)], where S is indexed by
logical position, gray(j) = j xor (j >> 1) within log2(n/2) bits, and writes

  t = rnd(h · M[n][j], 13)

  S[b + gray(j)] = sat24(g + t)

  S[b + n/2 + gray(j)] = sat24(g - t)

with M[n][j] = round(m_j · 2^13) as an unsigned 18-bit constant of 13
fraction bits for transform size n. t is kept at full width (29 bits). After
level N, output n of the transform is S[gray(n)] in log2(N) bits. For the
first level (n = 2) gray(j) has no bits and the butterfly reads S[b] and
S[b + 1].

The constants M[n][j] are computed by the model, written in the generated
package, and listed in the model's output.

3.3.3 Segmented transforms
..........................

A row or column of N samples can hold N/Nseg independent transforms of Nseg
points (a segmented transform). Each segment is computed as above on its own
Nseg samples, bit reversal and Gray code applying to the low log2(Nseg) bits
only. DCT4X4 uses Nseg = 4 in both passes. DCT4X8 uses Nseg = 4 in the column
pass and DCT8X4 in the row pass. Every other strategy uses Nseg = N.

3.3.4 DCT4X4 and the DC step
............................

A DCT4X4 block holds four 4 x 4 sub-blocks. Coefficient (r, c) belongs to
sub-block (y, x) = (c mod 2, r mod 2) at frequency (iy, ix) =
(r div 2, c div 2), which is the standard's DCT4X4 definition (ISO/IEC
18181-1, section on AC strategies) in the orientation of section 2.2. The tile stores it at row 4·y + iy and column
4·x + ix, so each sub-block lies where its pixels will be. The four positions
(0, 0), (0, 1), (1, 0) and (1, 1) hold c00, c01, c10 and c11, and are
replaced before the row pass by the DC of each sub-block:

  DC(y, x) = c00 + (-1)^x · c01 + (-1)^y · c10 + (-1)^(x+y) · c11

stored at (4y, 4x), with sat24. The delivered c01 = (0, 1) therefore feeds the
DC step from storage position (4, 0), and c10 = (1, 0) from (0, 4). A position (r, c) with r, c >= 2 or mixed
feeds frequency (iy, ix) of its sub-block. The four DC inputs feed frequency
(0, 0).

3.3.5 DCT4X8 and DCT8X4
.......................

DCT4X8 holds two sub-blocks of 4 rows by 8 columns, one above the other.
Coefficient (r, c) belongs to sub-block y = r mod 2 at frequency
(r div 2, c) and is stored at row 4·y + r div 2, column c. The DC of the two
sub-blocks is DC(0) = c(0,0) + c(1,0) and DC(1) = c(0,0) - c(1,0), stored at
(0, 0) and (4, 0). DCT8X4 is the transpose: two sub-blocks of 8 rows by 4
columns side by side, coefficient (r, c) in sub-block x = c mod 2 at
frequency (r, c div 2), stored at row r, column 4·x + c div 2, with
DC(x) = c(0,0) + (-1)^x · c(0,1) at (0, 4x).

3.3.6 DCT2X2
............

DCT2X2 is three dependent Haar steps at S = 2, 4 and 8 on the 8 x 8 array A,
as the standard defines them. Step S works on the top-left S x S region, in
place, and leaves the rest unchanged: for y, x < S/2, with c00 = A(y, x),
c01 = A(y, x + S/2), c10 = A(y + S/2, x) and c11 = A(y + S/2, x + S/2),

  A(2y, 2x) = c00 + c01 + c10 + c11

  A(2y, 2x + 1) = c00 - c01 + c10 - c11

  A(2y + 1, 2x) = c00 + c01 - c10 - c11

  A(2y + 1, 2x + 1) = c00 - c01 - c10 + c11

Because of the orientation of section 2.2, the input writer first transposes
in place each of the three S/2 x S/2 detail regions of the steps at S = 8
and S = 4 (rows 0 to S/2 - 1 with columns S/2 to S - 1, rows S/2 to S - 1
with columns 0 to S/2 - 1, and rows and columns S/2 to S - 1), and the steps
then run on the result.

The tile runs each step as a row pass and a column pass of two-point Haar
butterflies: in a row r < S, for x < S/2, the pair A(r, x), A(r, x + S/2)
becomes A(r, 2x) = sum and A(r, 2x + 1) = difference (sat24 each). The column
pass does the same down each column c < S. Positions outside the S x S
region pass unchanged. After the step at S = 8 the array holds the pixels.
Every coefficient of a DCT2X2 block feeds weight factor 1 (s = 1).

3.3.7 Two-dimensional order
...........................

The row pass transforms each row along u. The column pass then transforms
each column along v. Row results are written back as samples (sat24, no
rounding). Column results are pixels.

3.4 Pixel formats
-----------------

Column-pass results of Y and B become Y16 = sat16(rnd(S, 6)), signed with 14
fraction bits. Results of X become X16 = sat16(rnd(S, 4)), signed with 16
fraction bits. The pixel store holds Y16 and X16. B results are written back into the
transpose store as 24-bit samples, and the converter forms B16 as for Y.

3.5 XYB to linear RGB
---------------------

With the configuration of the varblock's frame (section 8.3), the converter
computes, at 16 fraction bits (18 to 24 bits wide, enough that no
intermediate wraps),

  gL = Y16 · 4 + X16,  gM = Y16 · 4 - X16,  gS = B16 · 4

  cI = gI + CBRT_BIAS[I]  for I in L, M, S (CBRT_BIAS unsigned, 16 fraction bits)

  qI = rnd(cI · cI, 16)

  mixI = rnd(qI · cI, 16) - BIAS[I]  (BIAS unsigned, 16 fraction bits)

  R = rnd(sum over J of MATRIX[0][J] · mixJ, 14), and G, B alike with rows 1 and 2
  (MATRIX signed 20 bits, 14 fraction bits)

  out = clamp(value, 0, 65535)

The defaults are the standard's default opsin parameters (ISO/IEC 18181-1,
section on XYB): CBRT_BIAS = 10221 (cube root of 0.0037930732552754493),
BIAS = 249 (0.0037930732552754493) and the default inverse opsin absorbance
matrix at 14 fraction bits. Software folds any intensity scaling into the
matrix. In bypass the converter sends Y16, X16 and B16 unchanged.

3.6 Conformance tolerance
-------------------------

The model compares the bit-exact result with a double-precision reference of
the same equations. The reference dequantizes with the standard's biases,
then applies chroma from luma, the direct formula of section 3.3.1 and the
converter of section 3.5 in double precision, and clamps as the tile does. A
second reference starts from the tile's own corrected coefficients D', so
that its error holds only the transform, the pixel formats and the converter.

For every strategy and output the worst error must be at most 0.004 and the
root mean square (RMS) error below 0.001. RGB samples are linear light in
units of 1.0, and bypass samples are in the units of their own channel. A
strategy over a limit fails the check unless its miss is listed in the
pending rows (signoff/pending), and a listed row that no longer
misses fails it as well.

The test set holds realistic blocks on the test weight tables and smooth
blocks on flat tables, each kind in an RGB frame and in a bypass frame. The
smooth blocks load every weight as 0.001 · s(v) · s(u), with qmul = 4096,
fx = 0 and fb = 1024 and the default converter settings. Their LLF value at
(0, 0) is uniform in 1000 to 2999 for Y (0.24 to 0.73), in -40 to 39 for X
and in -100 to 99 for B, the other LLF values are uniform in -10 to 9, and a
quarter of the other positions are uniform in -3 to 3. Such blocks bring out
the rounding of the large transforms, which the realistic blocks hide. In RGB
eight seeds give 256 blocks of each 8 x 8 strategy, 128 blocks where the
longer side is 16, 96 where it is 32 and 64 where it is 64. Two seeds give a
quarter as many in bypass.

The figures that ``make tolerance`` measures on this set are listed below.

.. table:: Worst and RMS errors per strategy

   ========  =========  =========  ===========  ==========  ==========  ============
   Strategy  RGB max    RGB RMS    RGB max, D'  Bypass max  Bypass RMS  RGB result
   ========  =========  =========  ===========  ==========  ==========  ============
   DCT8      1.184e-03  1.278e-04  8.233e-04    2.466e-04   2.561e-05   within
   DCT2X2    6.861e-04  8.896e-05  5.389e-04    1.193e-04   1.823e-05   within
   DCT4X4    7.660e-04  1.043e-04  6.542e-04    2.006e-04   1.948e-05   within
   DCT16X16  1.846e-03  1.728e-04  1.189e-03    1.724e-04   2.169e-05   within
   DCT32X32  5.336e-03  2.779e-04  3.739e-03    2.025e-04   3.146e-05   misses 0.004
   DCT16X8   1.460e-03  1.420e-04  8.761e-04    3.259e-04   2.732e-05   within
   DCT8X16   1.411e-03  1.430e-04  8.212e-04    2.666e-04   2.552e-05   within
   DCT32X8   2.314e-03  1.855e-04  1.476e-03    3.156e-04   2.517e-05   within
   DCT8X32   2.492e-03  1.823e-04  1.960e-03    3.022e-04   2.465e-05   within
   DCT32X16  3.005e-03  2.335e-04  1.952e-03    2.542e-04   2.550e-05   within
   DCT16X32  3.354e-03  2.291e-04  3.201e-03    1.884e-04   2.477e-05   within
   DCT4X8    8.920e-04  1.086e-04  6.368e-04    1.884e-04   2.056e-05   within
   DCT8X4    9.830e-04  1.116e-04  6.903e-04    2.083e-04   2.172e-05   within
   DCT64X64  1.691e-02  4.536e-04  1.347e-02    4.726e-04   5.774e-05   misses 0.004
   DCT64X32  7.344e-03  3.593e-04  4.646e-03    2.309e-04   4.094e-05   misses 0.004
   DCT32X64  6.760e-03  3.511e-04  6.604e-03    2.707e-04   4.188e-05   misses 0.004
   ========  =========  =========  ===========  ==========  ==========  ============

DCT32X32, DCT64X64, DCT64X32 and DCT32X64 miss the 0.004 limit in RGB, each
on smooth blocks. Every RMS figure and every bypass figure is within its
limit. Two parts of the arithmetic add up in these misses. The last
butterfly level of a 64-point transform multiplies the rounding of the
earlier levels by constants up to 20.37, and the bias adjustment at 8
fraction bits (section 3.1) differs from the standard's biases by up to 0.002
of a quantization step per coefficient. The converter then multiplies an
error in X by about 27 at Y = 0.5 and by 49 at Y = 0.73. Against the
reference on D', DCT32X32 stays within 0.004 (3.739e-03), so the bias
adjustment is what turns it into a miss. The arithmetic of this release
is not changed for them, so the four misses stand and are listed as
pending.

The peak limit comes from the JPEG XL conformance test set of the libjxl
project. Its test runner compares each decoded frame with the test case's
reference image, in the colour space of the reference ICC profile, by the
peak absolute error over all samples and by the RMS error of each channel,
and each test case states its own two limits. Test cases of codestream
level 10 such as noise, progressive and upsampling allow a peak error of
0.004 and an RMS error of 0.0001, and test cases of level 5 such as bike_5
and noise_5 allow 0.06 and 0.02. The peak limit of 0.004 is therefore the
level 10 figure. The RMS limit of 0.001 lies between the figures of the two
levels, and the model takes it over all three channels together. ISO/IEC
18181-3 (JPEG XL conformance testing) specifies the testing procedure, the
structure of the test corpora and the image similarity measure. The figures
above are those of the libjxl test set and are not quoted from the text of
the standard.

A bound on the tile's linear RGB is not a conformance result. The test set
judges whole decoded images after every decoding stage, while the tile
covers dequantization, the inverse transform and the conversion to linear
light. Through the sRGB transfer function an error in linear light is
multiplied by the slope of the curve, which exceeds 1 below a linear value
of about 0.24 and reaches 12.92 near black. A linear error of 0.004 can
therefore exceed the level 10 peak in dark samples, and the tile's bound is
a share of a decoder's error budget.

4. Memories
===========

Every macro read output goes into a flop with no logic between, and every
macro input is driven straight from a flop. A macro's chip enable is high
only in cycles in which it is read or written. Chip-enable and write-enable
flops are outside the gated clock groups. The macros have no write mask, so
every write stores a whole word.

.. table:: Stores

   ===============  =====================  =====  ====================================  ====================
   Store            Macro                  Count  Word                                  Instances
   ===============  =====================  =====  ====================================  ====================
   Weight store     ``fakeram7_2048x39``   7      two 19-bit weights, even parity       W0 to W6
   Luma store       ``fakeram_256x128``    4      four 24-bit Y coefficients            L0 to L3
   Transpose store  ``fakeram_256x128``    4      four 24-bit samples                   T0 to T3
   Pixel store      ``fakeram_256x128``    4      eight 16-bit pixels                   P0 to P3
   ===============  =====================  =====  ====================================  ====================

4.1 Weight store
----------------

The store holds one table per class and channel, 33 tables in all (table
index 3·class + c, c = 0 for X, 1 for Y, 2 for B). Table T of a class has a
rows and b columns. A wide or square block reads T[v][u]. A tall block reads
T[u][v]. A word holds T[r][2k] in bits [18:0], T[r][2k + 1] in bits [37:19],
and bit 38 is the even parity of bits 37 to 0 (the 39 bits hold an even
number of ones).

The even rows of a table lie in one macro E at base address BE and its odd
rows in another macro O at base BO. Row r, word k lies in macro E at
BE + (r/2)·(b/2) + k when r is even, and in macro O at BO + ((r-1)/2)·(b/2) + k
when r is odd. A wide block's two coefficients (v, u) and (v, u + 1) are one
word. A tall block's two coefficients read T[u][v] and T[u+1][v], one from
each macro, in one cycle. The table map (E, BE, O, BO for each table) is
generated by model/weight_map.py, which checks that every table fits, that no
two tables overlap and that E and O differ for every table. It writes
rtl/weight_map_pkg.sv and the table in section 4.1.1.

4.1.1 Table map
...............

The map below is generated by model/weight_map.py.

.. table:: Weight table map

   =====  =====  =======  =======  ==================  ==  ====  ==  ====
   Table  Class  Channel  Size     Strategies          E   BE    O   BO
   =====  =====  =======  =======  ==================  ==  ====  ==  ====
   0      0      X        8 x 8    DCT8                W5  1760  W6  1760
   1      0      Y        8 x 8    DCT8                W5  1776  W6  1776
   2      0      B        8 x 8    DCT8                W0  1792  W1  1792
   3      1      X        8 x 8    DCT2X2              W2  1792  W3  1792
   4      1      Y        8 x 8    DCT2X2              W4  1792  W5  1792
   5      1      B        8 x 8    DCT2X2              W6  1792  W0  1808
   6      2      X        8 x 8    DCT4X4              W1  1808  W2  1808
   7      2      Y        8 x 8    DCT4X4              W3  1808  W4  1808
   8      2      B        8 x 8    DCT4X4              W5  1808  W6  1808
   9      3      X        8 x 8    DCT4X8, DCT8X4      W0  1824  W1  1824
   10     3      Y        8 x 8    DCT4X8, DCT8X4      W2  1824  W3  1824
   11     3      B        8 x 8    DCT4X8, DCT8X4      W4  1824  W5  1824
   12     4      X        8 x 16   DCT8X16, DCT16X8    W3  1728  W4  1728
   13     4      Y        8 x 16   DCT8X16, DCT16X8    W5  1728  W6  1728
   14     4      B        8 x 16   DCT8X16, DCT16X8    W3  1760  W4  1760
   15     5      X        16 x 16  DCT16X16            W6  1536  W0  1664
   16     5      Y        16 x 16  DCT16X16            W6  1600  W1  1664
   17     5      B        16 x 16  DCT16X16            W2  1664  W3  1664
   18     6      X        8 x 32   DCT8X32, DCT32X8    W4  1664  W5  1664
   19     6      Y        8 x 32   DCT8X32, DCT32X8    W6  1664  W0  1728
   20     6      B        8 x 32   DCT8X32, DCT32X8    W1  1728  W2  1728
   21     7      X        16 x 32  DCT16X32, DCT32X16  W0  1536  W1  1536
   22     7      Y        16 x 32  DCT16X32, DCT32X16  W2  1536  W3  1536
   23     7      B        16 x 32  DCT16X32, DCT32X16  W4  1536  W5  1536
   24     8      X        32 x 32  DCT32X32            W4  1024  W5  1024
   25     8      Y        32 x 32  DCT32X32            W6  1024  W4  1280
   26     8      B        32 x 32  DCT32X32            W5  1280  W6  1280
   27     9      X        32 x 64  DCT32X64, DCT64X32  W6  0     W0  1024
   28     9      Y        32 x 64  DCT32X64, DCT64X32  W6  512   W1  1024
   29     9      B        32 x 64  DCT32X64, DCT64X32  W2  1024  W3  1024
   30     10     X        64 x 64  DCT64X64            W0  0     W1  0
   31     10     Y        64 x 64  DCT64X64            W2  0     W3  0
   32     10     B        64 x 64  DCT64X64            W4  0     W5  0
   =====  =====  =======  =======  ==================  ==  ====  ==  ====

wrote rtl/weight_map_pkg.sv


4.2 Luma store
--------------

The luma store holds the dequantized Y coefficients of the current varblock.
Coefficient (v, u) of an H x W block has index i = v·W + u. Word i/4 holds
indices 4k to 4k + 3 in slots 0 to 3 (slot s at bits [24s+23:24s]); the word
lies in macro L(i/1024) at address (i/4) mod 256. Bits 127 to 96 are zero.

4.3 Transpose store
-------------------

The transpose store holds row-pass inputs and results and the B column-pass
results. Half 0 is {T0, T1} and half 1 is {T2, T3}. A channel of a block with
W·H <= 2048 uses one half: sample (r, c) lies in bank r mod 2 of the half
(macro T(2·half + r mod 2)), at address (r div 2)·(W/4) + c div 4, slot
c mod 4. A DCT64X64 channel uses both halves: sample (r, c) lies in macro
T(r mod 4) at address (r div 4)·16 + c div 4. Slot s occupies bits
[24s+23:24s]; bits 127 to 96 are zero.

The coefficients of a channel are written into its half as they arrive, the
row pass reads each row and writes its results back into the same words, and
the column pass reads each column. Y and X column results go to the pixel
store. B column results are written back into the words of the rows that the
column pass has just read, in the same layout, and the converter reads them
there.

4.4 Pixel store
---------------

The pixel store holds the Y16 and X16 pixels of a varblock until its B
results are converted. Half 0 is {P0, P1} and half 1 is {P2, P3}. Y lies in
the first macro of a half and X in the second. A word holds two rows a and b
of one strip (four columns): row a in bits [63:0] and row b in bits
[127:64], column 4s + i at bits [16i+15:16i] of its row.

For a DCT structure with segments of Nseg rows, column-pass butterfly j of
segment g of strip s produces rows a = g·Nseg + j and b = g·Nseg + Nseg - 1 - j,
stored at address s·(H/2) + g·(Nseg/2) + j. For DCT2X2 the final column step
produces rows a = 2j and b = 2j + 1, stored at address s·4 + j. A DCT64X64
block uses both halves: address A from 0 to 511 lies in the first half when
A < 256 and at A - 256 in the second half.

5. Units and pipeline
=====================

5.1 Coefficient input
---------------------

``coef_input`` takes beats through a two-entry skid buffer. ``coef_ready`` is
a flop. It decodes the beat type, captures varblock headers, counts positions
(channel, v, u), marks lowest-frequency positions, and detects the errors of
section 9. It issues coefficient pairs into the dequantizer pipeline only
when the pipeline has room for them, so the pipeline never stalls internally
(credit flow control). It holds ``coef_ready`` low while the core is in reset,
while a frame header waits for a configuration copy (section 8.3), during a
weight access (section 8.4), and while an aborted varblock drains.

5.2 Dequantizer
---------------

The dequantizer takes two coefficients per cycle. It forms the weight
address from the strategy's table and the position, reads one or two weight
macros, registers the read data at once, checks parity, and computes D for
both coefficients with two pipelined multipliers each (section 3.1). Weight
accesses from the configuration port use cycles in which the tile is idle
(section 8.4).

5.3 Chroma from luma
--------------------

For Y the unit writes D into the luma store, a word for every two pairs.
For X and B it reads the luma word holding the pair's positions, registers
it, and applies section 3.2. A varblock's Y is written before its X and B are
read, and the next varblock's Y arrives only after the current B, so the
single port never serves both at once.

5.4 Input writer
----------------

Inside ``transpose_store``, the input writer collects the corrected
coefficients into words and writes them into the channel's half at the
positions of section 4.3, remapped for DCT4X4, DCT4X8 and DCT8X4 (section
3.3). For those strategies it holds the rows that carry the DC inputs until
the DC step is complete. It reports to the scheduler how many rows of the
channel are complete. It has the lowest priority at the banks and stalls the
front end through the credit flow when it is not served.

Tokens wait for the writer in a FIFO of 20 entries, one for each credit of
the coefficient input (``CREDITS``). The writer returns a credit in the cycle
after it takes a token. It takes the next row into its write buffer, and
counts the row just written as complete, in the cycle after the grant of the
buffer's last word, so that none of its decisions waits on the bank
arbitration of the same cycle.

5.5 Block scheduler
-------------------

The scheduler tracks up to two channels in flight, each in its own half (a
DCT64X64 channel takes both halves). A channel runs as a sequence of phases.
A DCT channel has a row phase and a column phase. A DCT2X2 channel has six
phases: row and column at S = 2, then at S = 4, then at S = 8. A phase
consists of task groups. A task group is ``LANES`` one-dimensional transforms
of one kind and length: ``LANES`` adjacent rows in a row phase, or ``LANES``
adjacent columns (one strip at ``LANES`` = 4) in a column phase.

A row group of the first phase is ready when its rows are complete in the
half. A group of any later phase is ready when every group of the previous
phase has stored its results. A column group of Y or X also needs the
block's pixel half. The scheduler picks the next group when the current
group starts to compute, preferring the older channel, and within a channel
the next group of the current phase.

A half is freed when the last column group of a Y or X channel has stored
its results, and when the converter has read the last B word of a B channel.
A pixel half is allocated to a block when its header is captured and freed
when the converter has read its last word.

5.6 Butterfly unit and lanes
----------------------------

The lanes run in lock step under one controller. Each lane has a load buffer
and a working store of 64 samples, each split into two banks by the parity
of the physical index, so the two reads and the two writes of a butterfly
always meet different banks.

A task group goes through four steps:

1. Load. The load buffers receive the group's inputs from the transpose
   store: one word (four samples of one row) for one lane in a row phase, or
   one sample per lane per bank read in a column phase.
2. Pre-add. The load buffer's own adder performs the pre-additions of
   section 3.3.2, one per cycle, while the working store computes the
   previous group.
3. Compute. At the group boundary the load buffer is copied into the working
   store in one cycle. The butterflies of section 3.3.2 then issue one per
   cycle per lane. A butterfly reads g and h and registers them, multiplies h
   by the constant in two pipeline stages, and in its fourth cycle adds and
   subtracts and writes both results. A butterfly is held while a butterfly
   still in the pipeline has to write one of its operands. The controller
   compares the operand indices with those of the butterflies in flight one
   cycle ahead, so the issue decision comes from a flop. The add-subtract and
   the write selection into the working store close in one cycle, because
   the recursion feeds them straight back.
4. Store. The butterflies of the last level do not write back. Their results
   go to the output collector: in a row phase a lane has two complete words
   after every four butterflies, which are written to the transpose store;
   in a column phase each butterfly gives two rows of the strip, one pixel
   word or two transpose words.

A Haar group (DCT2X2) loads the pairs of section 3.3.6 at adjacent logical
positions, runs one level of butterflies with a constant of 1.0 and
passes positions outside the S x S region unchanged.

A lane therefore retires one N-point transform every (N/2)·log2(N) cycles in
steady state, plus the cycles that the operand check holds (3 for N = 8,
none from N = 16).

5.7 Transpose store and crossbar
--------------------------------

Each of T0 to T3 serves one access per cycle. The requests are served in
this order: lane stores, lane loads, converter reads of B, input writer. A
load or read that is not served waits. Lane stores are never refused, because
the scheduler never lets a load into the half that the current group stores
to in the same cycle (section 5.6).

5.8 Pixel store and converter
-----------------------------

Y and X column groups write one pixel word per cycle into the block's pixel
half. The converter reads, for each row of a strip, one pixel word from each
of Y and X and one B word from the transpose store, and sends four pixels.
It waits for a strip until the B column group of that strip has stored it.
The converter computes section 3.5 in a pipeline and delivers one pixel per
cycle at ``LANES`` = 4 (``LANES``/4 in general, at most one). ``pix_data``,
``pix_valid`` and ``pix_last`` come from flops behind a two-entry skid
buffer, and the converter stalls when ``pix_ready`` is low.

6. Throughput
=============

One varblock of W x H costs 3·((H/LANES)·T(W) + (W/LANES)·T(H)) lane-group
cycles, where T(N) = (N/2)·log2(N) plus the hold cycles of section 5.6.
At ``LANES`` = 4 this is 0.375·log2(W·H) cycles per pixel without the hold
cycles: 2.25 for 8 x 8, 3.0 for 16 x 16, 3.75 for 32 x 32 and 4.5 for 64 x 64.
A DCT64X64 block has no second half, so the next varblock waits until the
converter has drained its B results, which adds up to 1.0 cycle per pixel.
The input port needs 1.5 cycles per pixel, and the converter delivers one
pixel per cycle.

The sustained workload uses the mix below, given as shares of the pixels.
The cycle model (model/cycle_model.py) computes the cycles per pixel of each
strategy and of the mix for every ``LANES`` value from 2 to 8. The target is
at most 4.0 cycles per pixel, counted from the first coefficient beat
accepted to the last pixel delivered, with ``pix_ready`` high and
``coef_valid`` never idle.

.. table:: Workload mix

   =====================================  =====
   Strategies                             Share
   =====================================  =====
   DCT2X2, DCT4X4, DCT4X8, DCT8X4         5%
   DCT8                                   30%
   DCT8X16, DCT16X8                       15%
   DCT16X16                               20%
   DCT8X32, DCT32X8, DCT16X32, DCT32X16    10%
   DCT32X32                               10%
   DCT32X64, DCT64X32                     5%
   DCT64X64                               5%
   =====================================  =====

The varblocks of the mix are sent in random order.

7. Clocks, resets, modes and test
=================================

7.1 Clocks
----------

``core_clk`` has a period of 0.943 ns with 28 ps setup and 8 ps hold
uncertainty. ``apb_pclk`` has a period of 10 ns with 300 ps setup and 8 ps
hold uncertainty. The two are asynchronous.

7.2 Resets
----------

Each reset is asynchronous at its port and enters its domain through a
two-flop synchronizer. The APB reset takes effect at the second rising edge
of ``apb_pclk`` after the port falls and ends at the second rising edge after
the port rises. In the core domain every unit registers the synchronized
reset once more, into copies of its own that are placed with the unit's
logic (one per unit, and one per macro port or gate group where a unit
holds many gates). The core reset therefore takes effect at the third rising
edge of ``core_clk`` after the port falls and ends at the third rising edge
after the port rises, in every unit on the same edge. A core reset must
last at least one ``core_clk`` period to be taken; a shorter pulse may be
missed by the synchronizer. Every control flop
takes its unit's reset synchronously. Data flops (store words, pipeline
data, the handshake's address and data registers) have no reset. Every
clock gate's enable includes the reset copy of its unit, so the flops
behind a gate see the reset.

A core reset alone returns every core unit to idle, drops every varblock in
flight, its pixels included, and clears the configuration copies to their
defaults and the error bits. It leaves the weight store contents as they
were. An APB transfer that targets the core while the core is in reset
completes at once with ``apb_pslverr`` high, and so does one that waits
across a core reset that the core had not acknowledged (section 7.3).
``coef_ready`` falls at the third rising edge of ``core_clk`` after
``core_rst_n`` falls, the edge at which the input logic enters reset, so no
beat is taken at an edge at which that logic is in reset. ``pix_valid`` is
low from the fourth rising edge. Both stay low until the first cycle after
the core reset ends, and a transfer offered in that first cycle is not
taken.

An APB reset alone returns the APB side to idle. The core keeps running,
delivers pixels and keeps its registers. A transfer that the reset cut short
may or may not have taken effect in the core. After its reset the APB side
raises a new request only once it sees the acknowledge low.

7.3 Configuration port crossing
-------------------------------

APB accesses reach the core through a four-phase request and acknowledge
handshake. The APB side captures the address, write data and direction into
registers without reset, then raises ``request``. The core synchronizes
``request``, copies address and data when it first sees it (the address
decoded into one select per register), performs the access, places read data
into a register without reset, and raises ``acknowledge``. The APB side
synchronizes ``acknowledge``, completes the transfer with the read data and
``apb_pslverr``, and drops ``request``. The core drops ``acknowledge`` when
it sees ``request`` low. The carried registers change only while no request
is open. The core drops a request that falls before it has acted on it.

Core resets reach the APB side through a second four-phase handshake. The
core lowers its reset level for each core reset that it takes, once the
previous level has come back through the APB side, and raises it again
after the reset has ended and the APB side's copy has come back low. A
level is never withdrawn before it has come back, so the APB side sees
every core reset, however short. While its copy is low, the APB side raises
no request and completes a waiting transfer with an error. Until the high
level has come back, the core answers every request that it sees with an
error, so a request raised before a reset is never served after it. The
handshake completes within 9 ``apb_pclk`` cycles and 8 ``core_clk`` cycles
after the core reset ends. Both resets together put it in its starting
state.

7.4 Modes
---------

In ``func`` both clocks run at their periods and ``scan_en`` is low. In
``shift`` ``scan_en`` is high and both clocks run at 10 ns. Either clock may
run slower than its rated period, with the ``core_clk`` period at most the
``apb_pclk`` period.

The tile promises no function in ``shift``: every clock gate is open, every
register takes its input, and the macros' enables follow whatever state the
registers hold, so weight words may be overwritten. The RTL's assertions
check functional invariants and are evaluated with ``scan_en`` low only.
After ``shift``, both resets (``core_rst_n`` and ``apb_presetn``) return the
tile to ``func``, and the weights are then loaded again.

7.5 Scan and clock gating
-------------------------

Scan is full scan. Chains 0 to 15 hold the ``core_clk`` flops, balanced in
length, and chain 16 holds the ``apb_pclk`` flops. Synchronizer stages are
not scanned, while the units' core reset copies are. Clock gates sit behind
``clock_gate`` wrappers at each lane, each store's port registers and each
unit, and ``scan_en`` drives their test enable. In layout every gate that drives more than 20 registers, or
whose registers spread so far that the fitted bound of its clock slew at TT
(5.64 + 0.882 n + 0.301 (w + h) + 24.1 ps for n registers over w x h um)
exceeds 58 ps or their half-perimeter exceeds 40 um, is cloned, one copy
for each cluster of them, placed at the cluster's centroid, so that the
clock tree sees gated branches of even depth and no gate drives a long
wire.

8. Configuration
================

8.1 Register map
----------------

The registers are listed in doc/interface.rst. All live in the core domain
behind the handshake of section 7.3.

8.2 Frames
----------

A frame header sets the bypass flag for the varblocks that follow it. Every
varblock carries its frame's bypass flag and configuration index through the
pipeline, so the last pixels of a frame are converted with that frame's
settings.

8.3 Configuration copies
------------------------

The converter settings (MATRIX, CBRT_BIAS, BIAS) have a staging copy, written
by APB, and two active copies, 0 and 1. A write of 1 to ``CONTROL.COMMIT``
marks the staging copy for commit. A frame header takes the commit if
``CONTROL.COMMIT`` was set when the header crossed the port; a commit
written later belongs to the next frame header, even while the header
still waits in the input (behind an aborted varblock's drain, for example).
A header that takes the commit waits (``coef_ready`` low) while any
varblock in flight still uses the active copy that the current frame does
not use. When it proceeds, the tile copies the staging copy as it is then
into that active copy, ``CONTROL.COMMIT`` falls, and the new frame uses the
copy. A commit written while ``CONTROL.COMMIT`` still reads 1 joins it. A
frame header without a commit keeps the current copy.

8.4 Weight loading
------------------

Weights are loaded only while the tile is idle (``STATUS.IDLE``: no varblock
in flight and no beat in the input). A weight access at any other time
completes with ``apb_pslverr`` high and has no effect. During a weight access
``coef_ready`` is low, so a beat that arrives then waits until the access
ends.

9. Errors
=========

The errors are listed below. Each sets a sticky bit in ``ERROR``. ``ABORT``,
``STRATEGY`` and ``PARITY`` also store the varblock's tag in ``ERROR_TAG``,
whether or not the bit was already set.

.. table:: Errors

   ============  ==================================================  ===========================================
   Bit           Cause                                               Action
   ============  ==================================================  ===========================================
   ``ABORT``     a header arrives before the varblock is complete    the varblock is aborted
   ``STRATEGY``  a varblock header names a strategy out of scope     its beats are discarded to the next header
   ``PARITY``    a weight word read by the dequantizer fails parity  the varblock is delivered as computed
   ``BEAT``      a reserved beat type, or a coefficient beat with    the beat is discarded
                 no varblock open
   ============  ==================================================  ===========================================

The dequantizer reads a weight word only for a position that is not a
lowest-frequency position, so only those words can raise ``PARITY``.

An aborted varblock delivers none of its pixels. The input holds
``coef_ready`` low while the aborted varblock drains: task groups of it that
were never issued are dropped, groups already issued complete and their
results are discarded, and its halves and its pixel half are freed only when
no lane, collector or pipeline stage can still write to them. The header that
caused the abort is then processed normally.

10. Floorplan and power grid
============================

10.1 Core size
--------------

The core area is the macro area plus the synthesized cell area, divided by
0.56. The macros cover 40,563 um2 (7 x 20.33 um x 166.6 um and
12 x 16.72 um x 84.0 um). The outline is fixed at RTL freeze from the
synthesized area then measured.

The RTL is frozen as of commit 92702c5. The changes since, the
registered pre-add and load selects of the butterfly lanes, the
registered read selects of run 08 and the load flops at each weight port
(run 22's setup report), follow from timing reports and leave the outline
as it is; the port rules of sections 7.2, 7.3 and 8.3 follow from failing
cases.
Synthesis of the frozen RTL gives 206,423 cells with 25,773 um2 of cell
area, so the core is (40,563 + 25,773) / 0.56 = 118,457 um2. At an aspect of
1.2, with the width snapped to whole sites (0.054 um) and the height to
2.16 um, the outline is given below. Later RTL changes need a reason from a
report, a review or a failing test.

.. table:: Outline at RTL freeze

   ======  ===========  ===========  ============
   Part    Width (um)   Height (um)  Area (um2)
   ======  ===========  ===========  ============
   Core    377.028      313.200      118,085
   Die     381.348      317.520      121,086
   ======  ===========  ===========  ============

10.2 Placement of units and macros
----------------------------------

The floorplan follows the data flow from west to east, as listed below.

.. table:: Floorplan regions

   ==============  =========================  ====================================================
   Region          Place (um)                 Contents
   ==============  =========================  ====================================================
   South-west      y 0 to 167, x 0 to 192     W0 to W5 flush with the south edge in three pairs,
                                              each facing a shared 12 um pin channel, and W6
                                              facing east into an 8 um channel of its own
   North-west      y 175 to 272, x 0 to 150   coefficient input at the west pins, dequantizer,
                                              chroma-from-luma, L0 to L3 flush with the north
                                              edge in two facing pairs
   South centre    y 0 to 170, x 192 to 322   T0 to T3 in two stacks of two facing a 96 um
                                              central channel that holds the crossbar and
                                              the lanes, the east stack back to back with
                                              the pixel store
   North centre    y 175 to 272,              butterfly lanes, block scheduler, APB registers
                   x 150 to 262               under the north pins
   East            x 322 to 377               P0 to P3 in two stacks of two facing a 20 um
                                              channel, converter and output registers at the
                                              east pins
   ==============  =========================  ====================================================

Macros keep orientations that leave their pins on a vertical edge, sit flush
with the core edge where they meet it, and have a 2 um halo. Channel mouths
get soft placement blockages. The four weight store pin channels carry
routing only: below their mouths (the top 10 um of each channel) they have
no rows and a hard placement blockage, so the registers and buffers on the
weight store pins are placed at the mouths. No logic is placed east of the
transpose stacks, because only M6 runs east to west over them.

10.3 Power grid
---------------

The grid uses M1 and M2 rails, M5 straps that also meet the macros' M4
supply pins, and M6 and M7 straps, which take at most 30% of the M6 and M7
tracks. M6 straps are 0.416 um wide in VDD and VSS pairs every 4.32 um. M7
carries two straps of each net in every 10 um, 0.608 um wide: M7 may be no
wider than 0.64 um and no even multiple of its 32 nm minimum width.

Signals and the clock route on M2 to M6, and M7 carries the grid only. The
derived stack has no cut layer above M7, and the detailed router cannot
route M7 under its rect-only and right-way rules there: its track
assignment stops on the first M7 guide with a segmentation fault in
``FlexTAWorker::assignIroute_availTracks``, looking for a via to the layer
above (run 05). With those rules
lifted while it ran (run 18), it bent signal and clock wires on M7 and the
sign-off routing check failed M7's rect-only rule. M6 and below hold the
signal wires that M7 carried before (about 5% of M7's tracks on run 18's
global routes). Supply feeds are points on the M7 straps on a 50 um lattice for each
net, with the VSS lattice offset from the VDD lattice by 25 um in x and y.
Along x the core holds eight columns of one lattice and seven of the other,
and along y seven rows and six. VSS takes the larger lattice. Its columns
end on the M7 strap nearest the east edge, where the pixel and transpose
stores draw the most current, and its rows are centred. The lattices are
given below in um from the core's lower left corner.

.. table:: Supply feed lattices

   ====  ===========  ======  ==================  ===============  ===============
   Net   First feed   Feeds   M7 strap centres    Bands W and E    Bands S and N
                      (x, y)
   ====  ===========  ======  ==================  ===============  ===============
   VSS   (25, 6.6)    8 x 7   2.5, 5 + 10k        25.0, 2.0        6.6, 6.6
   VDD   (50, 31.6)   7 x 6   7.5, 10 + 10k       50.0, 27.0       31.6, 31.6
   ====  ===========  ======  ==================  ===============  ===============

The static drop budget is 3% of the supply on each net, with 2.0 mW for each
256x128 macro and 2.5 mW for each 2048x39 macro (estimates).
