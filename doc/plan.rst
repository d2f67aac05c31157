=============================
Mendozite-IPRED specification
=============================

Mendozite-IPRED is the intra prediction and reconstruction unit of one decode
core in a broadcast set-top decoder for AVS3. The entropy decoder sends it
commands for coding units (CUs), and the inverse transform sends it residuals.
For every intra CU the block predicts each sample from the reconstructed
samples around it, adds the residual, clips the sum to the bit depth and passes
eight reconstructed samples a cycle to deblocking. It also keeps the neighbor
samples that later CUs are predicted from. The SoC carries two of these blocks,
one per decode core, and each must sustain an 8K60 4:2:0 10-bit stream.

The top module is ``ipred``. It runs on one clock of 943 ps (1.06 GHz), is
built flat on ASAP7 with sixteen ``fakeram_256x128`` macros, and is signed off
as one level named ``ipred``. Sequence and picture parameters arrive in the
command stream as configuration packets, so the block has no register port. It
has no error port either, and it reads every illegal value as a legal one. The
ports, packets and handshakes are specified in *Mendozite-IPRED interface*.

The arithmetic follows the intra prediction of AVS3 (IEEE 1857.10, the intra
prediction clauses) as this specification restates it. No conformance streams
are available to the project. The filter coefficients, the angle table, the IPF
and SAWP weights, the TSCPM model and the other tables in this specification
are this block's own, and the reference model and the testbench are written
from this specification. Conformance to the standard is not claimed beyond what
this specification states.


Data flow
=========

A command enters the command decoder, which holds it in a skid buffer,
legalizes its fields and keeps the configuration registers. The block sequencer
splits each CU into blocks and each block into beats, tracks which block
depends on which, and starts the reference load of the next block while the
current one is predicted. The reference builder assembles each block's
reference samples from the neighbor stores, which the line SRAMs fill at each
CTU start, pads the unavailable ones and accumulates the DC and plane sums. The
window shifter gives each of the eight lanes its four taps, the lanes compute
the angular, DC, plane and bilinear predictions, the weighting stage applies
IPF or the SAWP blend, and the cross-component stage computes TSCPM
chroma from the owner's reconstructed luma. Reconstruction adds the residual
beat from the residual buffer, clips the sum, updates the neighbor stores and
drives pix\_.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - unit
     - module
     - job
   * - command decoder
     - ``command_decoder``
     - cmd\_ skid buffer, packet decode, legalization, configuration registers
   * - block sequencer
     - ``block_sequencer``, ``mode_table``
     - blocks and beats, dependency tracking, reference loads, chroma owners, mode lookup
   * - neighbor store
     - ``neighbor_store``
     - column, row and corner stores, decoded depth, store read port, line SRAM control
   * - reference builder
     - ``reference_builder``
     - availability, substitution, reference array (two copies), bypass, DC and plane sums,
       TSCPM luma capture
   * - window shifter
     - ``window_shifter``
     - shift of the reference array to the beat's window, per-lane tap select
   * - angular predictor
     - ``angular_predictor``, ``angular_lane``
     - eight four-tap interpolation lanes
   * - weighting
     - ``weighting``
     - IPF and SAWP blend
   * - cross-component
     - ``cross_component``
     - TSCPM model fit, luma-derived chroma, CCP buffer control
   * - residual buffer
     - ``residual_buffer``
     - residual FIFO in six macros, bypass window
   * - reconstruction
     - ``reconstruction``
     - add, clip, store updates, bypass writes, pix\_ output
   * - memory BIST
     - ``memory_bist``
     - March C- controller, comparators, status
   * - wrappers
     - ``sram_256x128``, ``clock_gate``, ``clock_mux``
     - macro with its BIST mux, clock gate, test clock mux

``LANES`` is a parameter of ``ipred``, and 8 is its only legal value. The res\_
and pix\_ ports carry eight samples a cycle, a 64x64 luma block must take 512
cycles, and beats of 8 samples tile every block width from 4 to 64.


Blocks and beats
================

A block is one transform block of one color component. Blocks are predicted and
reconstructed one at a time, each from the reconstruction of every block before
it, in this order:

#. the luma blocks of CU n (one, or four for a derived-tree CU),
#. the Cb block and then the Cr block of CU n, if the CU carries chroma,
#. the luma blocks of CU n+1, and so on.

A chroma-only node gives its Cb and Cr blocks when its command arrives, which
is after the last luma CU of the node.

Every sample is reconstructed as ``rec = clip(pred + res)``, where ``clip``
limits a value to ``[0, (1 << bd) - 1]`` and ``bd`` is the bit depth (10 or 8).
A block whose coded-block flag is 0 uses a residual of 0.


Derived-tree CUs
----------------

A derived-tree CU is predicted one transform block at a time. The 3/4 PU of the
asymmetric splits is three transform blocks, so every derived-tree CU gives
exactly four luma blocks, and each is predicted from the reconstruction of the
one before. Derived tree is legal for W and H in {16, 32, 64}.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 24 40

   * - dt_split
     - split
     - luma block
     - block i at
     - mode of block i
   * - 0
     - none
     - W x H
     - (x0, y0), one block
     - mode0
   * - 1
     - 2NxhN
     - W x H/4
     - (x0, y0 + i*H/4)
     - mode_i (mode0 to mode3)
   * - 2
     - 2NxnU
     - W x H/4
     - (x0, y0 + i*H/4)
     - block 0 mode0, blocks 1 to 3 mode1
   * - 3
     - 2NxnD
     - W x H/4
     - (x0, y0 + i*H/4)
     - blocks 0 to 2 mode0, block 3 mode1
   * - 4
     - hNx2N
     - W/4 x H
     - (x0 + i*W/4, y0)
     - mode_i (mode0 to mode3)
   * - 5
     - nLx2N
     - W/4 x H
     - (x0 + i*W/4, y0)
     - block 0 mode0, blocks 1 to 3 mode1
   * - 6
     - nRx2N
     - W/4 x H
     - (x0 + i*W/4, y0)
     - blocks 0 to 2 mode0, block 3 mode1

The coded-block flag of luma block i is ``cbf_luma[i]``. A CU without derived
tree uses ``cbf_luma[0]``.


Chroma-only nodes and chroma owners
-----------------------------------

AVS3 codes chroma once for a node whose split makes a luma CU narrower or
lower than 8. Such a chroma-only node comes from one of these splits only:

* a quad split of 8x8,
* a vertical binary split of 8x8 or 8x16, or a horizontal one of 8x8 or 16x8,
* a vertical extended quad-tree split of 16x16 or 16x32, or a horizontal one of
  16x16 or 32x16.

The luma CUs of such a node carry no chroma, and a chroma-only node command
follows the last of them.

Every chroma block belongs to a chroma owner. A CU with ``has_chroma = 1`` is its
own owner. A CU with ``has_chroma = 0`` belongs to a chroma-only node. The first
such CU after an owner boundary opens the node, and its position is the node's
origin. An owner boundary is a CU with chroma, a chroma-only node command, a
configuration packet or a reset. The chroma-only node command closes the node
and gives its two chroma blocks, which take the packet's own position, size and
modes. In a legal stream that position equals the node's origin, and the node is
8, 16 or 32 luma samples in each direction. A configuration packet that arrives
while a node is open closes it without chroma.

The chroma blocks of an owner with luma size W x H at (x0, y0) are
W/2 x H/2 at (x0/2, y0/2), in chroma samples (4:2:0). A CU with chroma is at
least 8x8 and a chroma-only node is aligned to its size, so an owner's luma
origin is a multiple of 8 and its chroma blocks start on 4-sample boundaries.
The chroma stores rely on that alignment. Luma blocks need not be aligned to 8.
The 8x8 CUs in the middle of a vertical extended quad-tree split of 16x16, for
example, start at x0 + 4.


Beats
-----

A beat is 8 samples of one block in raster order. In a block at least 8 wide,
beats run over rows y = 0 to H-1, and within a row over x = 0, 8, 16 and so on.
Sample k of the beat is (x+k, y). In a block 4 wide, beats run over row pairs
y = 0, 2, 4 and so on. Samples 0 to 3 are (0..3, y) and samples 4 to 7 are
(0..3, y+1). Residual beats follow the same order, so residual sample k meets
predicted sample k.


Prediction modes
================

Each luma block has a mode from 0 to 65. Modes 0, 1 and 2 are DC, plane and
bilinear. Modes 3 to 65 are angular, and modes 33 to 65 are the extended modes,
which ``eipm_en`` enables. An angular mode has a class and an angle A. A
vertical-class mode (V) predicts from the top edge, with A in 1/32 sample per
row. A horizontal-class mode (H) predicts from the left edge, with A in 1/32
sample per column. A positive angle points up and to the right (V) or down and
to the left (H). A negative angle points up and to the left, and the mode reads
both edges.

======  ======  =====  ======  ======  =====  ======  ======  =====  ======  ======  =====
mode    class   A      mode    class   A      mode    class   A      mode    class   A
======  ======  =====  ======  ======  =====  ======  ======  =====  ======  ======  =====
3       V       88     19      H       -26    35      V       54     51      H       -16
4       V       64     20      H       -19    36      V       38     52      H       -10
5       V       44     21      H       -13    37      V       29     53      H       -6
6       V       32     22      H       -8     38      V       22     54      H       -2
7       V       26     23      H       -4     39      V       16     55      H       2
8       V       19     24      H       0      40      V       10     56      H       6
9       V       13     25      H       4      41      V       6      57      H       10
10      V       8      26      H       8      42      V       2      58      H       16
11      V       4      27      H       13     43      V       -2     59      H       22
12      V       0      28      H       19     44      V       -6     60      H       29
13      V       -4     29      H       26     45      V       -10    61      H       38
14      V       -8     30      H       32     46      V       -16    62      H       54
15      V       -13    31      H       44     47      V       -22    63      H       76
16      V       -19    32      H       64     48      V       -29    64      H       82
17      V       -26    33      V       82     49      H       -29    65      H       88
18      V       -32    34      V       76     50      H       -22
======  ======  =====  ======  ======  =====  ======  ======  =====  ======  ======  =====

For a negative angle, the inverse angle is ``invA = (8192 + |A|/2) / |A|``
(integer division), which is 8192 / ``|A|`` rounded to the nearest integer.

The table is held once, in the module ``mode_table``, whose case items
``scripts/pred_tables.py`` generates from this table and checks. The block
sequencer looks up the mode of every pass there and registers the 16-bit entry
(class, A and ``|A|``) with the mode, so the window shifter decodes no mode.

A chroma block takes its mode from ``chroma_mode``. Chroma never uses IPF or
SAWP.

===========  ==========  ==================================================
chroma_mode  name        prediction
===========  ==========  ==================================================
0            DM          the owner's luma mode (below)
1            DC          mode 0
2            horizontal  mode 24
3            vertical    mode 12
4            bilinear    mode 2
5            TSCPM       luma-derived, section TSCPM
===========  ==========  ==================================================

For DM, a CU owner uses its ``mode0`` after legalization, and a chroma-only node
uses its ``dm_mode``, legalized like a luma mode. The legalization of every
field is given in *Mendozite-IPRED interface*, section Illegal values.


Reference samples
=================

Reference array
---------------

For a block at (x0, y0) of size W x H, in its component's coordinates, the
reference array holds these samples:

* ``T[i]``, i = 0 to 2W-1, the sample (x0+i, y0-1),
* ``L[j]``, j = 0 to 2H-1, the sample (x0-1, y0+j),
* ``C``, the corner (x0-1, y0-1).

Availability
------------

A sample is available when it lies inside the picture of its component (picW x
picH for luma, picW/2 x picH/2 for chroma) and the block of that component that
contains it comes earlier in block order. This is the rule that the
reference model checks against a full picture store. The hardware reaches the
same answer from the decoded depth D of section Neighbor stores, using luma D
at twice the coordinates for chroma:

* C is available when x0 > 0 and y0 > 0.
* T[i] for i < W is available when y0 > 0. T[i] for i >= W is available when
  y0 > 0 and the sample is inside the picture and decoded. Inside the CTU the D
  rule decides. Beyond the CTU's right edge the sample is available only when y0
  is the CTU's top row.
* L[j] for j < H is available when x0 > 0. L[j] for j >= H is available when
  x0 > 0 and the sample is inside the picture and decoded. Inside the CTU the D
  rule decides. At the CTU's left edge the rows of the left CTU that lie inside
  this CTU row are available.

Substitution
------------

Unavailable samples are filled in the scan order L[2H-1], ..., L[0], C, T[0],
..., T[2W-1]. If no sample is available, every sample is ``1 << (bd-1)``.
Otherwise the first position in scan order, if it is unavailable, takes the
value of the first available sample in scan order, and then every unavailable
sample takes the value of its predecessor in scan order. Every mode uses the
substituted array.

Main array and extension
------------------------

Angular modes read a one-dimensional main array ``ref[]``. For a V-class mode:

* ``ref[0] = C``,
* ``ref[i] = T[i-1]`` for i = 1 to 2W,
* ``ref[i] = T[2W-1]`` for i > 2W.

For A < 0 the main array is extended beyond the corner by the left edge,
sampled at the mode's inverse angle, for i = -1 down to -64::

    ref[i] = L[clamp((((-i) * invA + 128) >> 8) - 1, 0, 2H-1)]

An H-class mode uses the same rules with T and L exchanged: ``ref[i] = L[i-1]``,
the extension is taken from T, and its clamp limit is 2W-1. For A >= 0 negative
indices are never read. With the extension, every vertical-class mode keeps one
integer offset per row, also when it points up and to the left, and no lane
reads the side edge directly. The steepest negative angle (-32) over 64 rows
reaches ``ref[-64]``, so 64 entries are enough.


Prediction arithmetic
=====================

All shifts are arithmetic, divisions are integer divisions, and ``clip`` is the
clip to ``[0, (1 << bd) - 1]`` of section Blocks and beats.

Filter sets
-----------

The angular lanes use four-tap filters with 32 phases, whose coefficients sum
to 64. Luma blocks with W*H <= 256 use set 0. Larger luma blocks and every
chroma block use set 1. Set 0 (sharp) is this table, where row f gives c0 to
c3:

====  ====  ====  ====  ====  ====  ====  ====  ====  ====
f     c0    c1    c2    c3    f     c0    c1    c2    c3
====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0     0     64    0     0     16    -4    36    36    -4
1     -1    64    1     0     17    -4    33    39    -4
2     -2    64    2     0     18    -3    30    41    -4
3     -2    62    4     0     19    -3    28    44    -5
4     -3    61    6     0     20    -3    25    47    -5
5     -4    61    8     -1    21    -2    22    49    -5
6     -4    59    10    -1    22    -2    20    51    -5
7     -4    57    12    -1    23    -2    17    54    -5
8     -4    56    14    -2    24    -2    14    56    -4
9     -5    54    17    -2    25    -1    12    57    -4
10    -5    51    20    -2    26    -1    10    59    -4
11    -5    49    22    -2    27    -1    8     61    -4
12    -5    47    25    -3    28    0     6     61    -3
13    -5    44    28    -3    29    0     4     62    -2
14    -4    41    30    -3    30    0     2     64    -2
15    -4    39    33    -4    31    0     1     64    -1
====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Set 1 (smooth) is computed::

    c0 = 16 - (f >> 1)    c1 = 32 - ((f + 1) >> 1)
    c2 = 16 + (f >> 1)    c3 = (f + 1) >> 1

At phase 0 set 1 is (16, 32, 16, 0), so modes 12 and 24 on luma blocks above
256 samples and on every chroma block smooth the edge with a 1-2-1 filter
instead of copying it. This is intended.

Angular prediction
------------------

For sample (x, y) of the block::

    V class:  p = (y + 1) * A    b = x + (p >> 5) + 1
    H class:  p = (x + 1) * A    b = y + (p >> 5) + 1
    f = p & 31
    pred = clip((c0*ref[b-1] + c1*ref[b] + c2*ref[b+1] + c3*ref[b+2] + 32) >> 6)

DC
--

The top is available when y0 > 0 and the left when x0 > 0. With
``sT = T[0] + ... + T[W-1]`` and ``sL = L[0] + ... + L[H-1]``::

    both:       dc = ((sT << log2H) + (sL << log2W) + W*H) >> (log2W + log2H + 1)
    top only:   dc = (sT + W/2) >> log2W
    left only:  dc = (sL + H/2) >> log2H
    neither:    dc = 1 << (bd-1)

For a non-square block with both sides available, dc is the mean of the two
side means. This rule is this block's own and differs from AVS3.

Plane
-----

With ``T[-1] = C`` and ``L[-1] = C``::

    gh = sum over i = -1 .. W-1 of (i - W/2 + 1) * T[i]
    gv = sum over j = -1 .. H-1 of (j - H/2 + 1) * L[j]
    MUL = {13, 17, 5, 11, 23}    SH = {7, 10, 11, 15, 19}    (index log2(size) - 2)
    b = ((gh << 5) * MUL[log2W-2] + (1 << (SH[log2W-2] - 1))) >> SH[log2W-2]
    c = ((gv << 5) * MUL[log2H-2] + (1 << (SH[log2H-2] - 1))) >> SH[log2H-2]
    a = (L[H-1] + T[W-1]) << 4
    pred = clip((a + b*(x - W/2 + 1) + c*(y - H/2 + 1) + 16) >> 5)

Here a is in 1/32 sample, and b and c in 1/32 sample per column and per row.
The slopes reach the lanes as 17-bit signed values. Their magnitude is at most
9,974 (10-bit samples, a 4-wide block for b or a 4-high block for c).

Bilinear
--------

::

    TR = T[W]    BL = L[H]
    wx = ((x + 1) << 5) >> log2W    wy = ((y + 1) << 5) >> log2H
    pred = ((32 - wx)*L[y] + wx*TR + (32 - wy)*T[x] + wy*BL + 32) >> 6

This bilinear mode is this block's own and differs from AVS3.

IPF
---

IPF is the post-prediction filter of luma blocks. It is applied to the luma
blocks of a CU for which it is on by the rules of *Mendozite-IPRED interface*,
section Illegal values. With ``w(d) = 24, 12, 6, 3, 1`` for d = 0 to 4 and 0
for d >= 5:

==================  ========  ========
mode                wl        wt
==================  ========  ========
0, 1, 2             w(x)      w(y)
V class             w(x)      0
H class             0         w(y)
==================  ========  ========

::

    pred' = (wl*L[y] + wt*T[x] + (64 - wl - wt)*pred + 32) >> 6

Here ``pred`` is the clipped prediction, and ``pred'`` needs no clip. In a
derived-tree CU, IPF applies to each of the four blocks with the class of that
block's own mode.

SAWP
----

SAWP blends two angular predictions of a luma block. ``pA`` is the clipped
prediction of ``mode0`` and ``pB`` that of ``mode1``, neither with IPF, and both
use the block's own filter set. For partition p (0 to 55), ``ai = p / 7`` and
``s = p % 7``::

    DX = {2, 2, 1, 1, 0, -1, -1, -2}    DY = {0, 1, 1, 2, 2, 2, 1, 1}    (index ai)
    d = (2x + 1 - W)*DX[ai] + (2y + 1 - H)*DY[ai]
    off = ((s - 3) * (W*|DX[ai]| + H*|DY[ai]|)) >> 2
    wgt = min(max((d - off + 8) >> 1, 0), 8)
    pred = (wgt*pA + (8 - wgt)*pB + 4) >> 3

A SAWP beat passes the lanes twice, direction A and then direction B in the next
cycle. The weighting stage holds the first result and blends, so a SAWP block
takes two cycles a beat. SAWP is on only when the conditions of *Mendozite-IPRED
interface*, section Illegal values, hold.

TSCPM
-----

TSCPM (chroma mode 5) predicts chroma from the owner's reconstructed luma with a
linear model fitted to neighbor samples.

The luma neighbors of the model are captured when the owner's first luma block
is issued, at that block's reference load. For an owner with luma origin
(ox, oy), the capture takes ``LT[k] = luma(ox + k, oy - 1)`` and
``LL[k] = luma(ox - 1, oy + k)`` for k in {0, 4, 8, 16, 32} from the column and
row stores, in up to six extra steps of that block's load. The capture is
taken only when tscpm_en is set and, for a CU owner, only when its chroma mode
is TSCPM.

The capture is needed because the owner's own luma blocks overwrite those store
entries before the chroma blocks start. In an 8x8 chroma-only node of four 4x4
CUs at (8, 8), for example, the four CUs replace columns 8 to 15 of the column
store and rows 8 to 15 of the row store, and a derived-tree CU loses its upper
row in the same way. The block just before an owner's first luma block is the
previous owner's Cr block (or there is none), so every earlier luma block lies
two or more places ahead. By the load rule of section Loading and the bypass,
every luma sample that the capture reads is then in the stores.

For a chroma block of Wc x Hc at (cx, cy), the four model points pair a chroma
sample of the block's own (substituted) reference array with a captured luma
sample, at twice the chroma offset:

===========  ==============  =============
point        chroma          luma
===========  ==============  =============
top0         T[0]            LT[0]
top1         T[Wc/2]         LT[Wc]
left0        L[0]            LL[0]
left1        L[Hc/2]         LL[Hc]
===========  ==============  =============

The Cb and Cr blocks each fit their own alpha and beta from their own reference
array, with the same luma capture. The top is available when cy > 0 and the left
when cx > 0. With both, the points are top0, top1, left0, left1. With the top
only they are top0, top1, top0, top1, and with the left only left0, left1,
left0, left1. With neither, ``alpha = 0`` and ``beta = 1 << (bd-1)``.
Otherwise::

    sort the four points by luma, ascending and stable (equal luma keeps point order)
    xMin = (l0 + l1 + 1) >> 1    yMin = (c0 + c1 + 1) >> 1     (first two points)
    xMax = (l2 + l3 + 1) >> 1    yMax = (c2 + c3 + 1) >> 1     (last two points)
    if xMax == xMin:  alpha = 0
    else:             n = (yMax - yMin) * 32    dl = xMax - xMin
                      alpha = sign(n) * ((|n| + dl/2) / dl), clipped to [-128, 127]
    beta = yMin - ((alpha * xMin) >> 5)
    S(x, y) = luma(2x, 2y) + luma(2x+1, 2y) + luma(2x, 2y+1) + luma(2x+1, 2y+1)
    pred(x, y) = clip(((alpha * S(x, y) + 64) >> 7) + beta)

In S, the luma positions are relative to the chroma block's co-located luma
position, and the samples are the owner's reconstructed luma from the CCP
buffer.

The fit starts in the cycle after the TSCPM block becomes active, with the
points ranked as they are taken. It forms the averages, divides in eight steps
and has alpha and beta 12 cycles later. It then reads the CCP words of the
block's first beat, which waits until the owner's luma is completely written to
its half, so the fit ends 16 cycles after its start at the earliest, and the
sequencer issues the first TSCPM beat only then. Alpha, beta and the clip depth
change only when the fit ends, so the beats of the block before may still be in
flight. A chroma beat of 8 needs two luma rows of 16, which is two CCP reads of
one word from each macro of the half. Each TSCPM beat makes the first of the
next beat's two reads in its own cycle and the second in the cycle after, so
TSCPM beats are issued every second cycle and TSCPM chroma runs at 4 samples a cycle.
Other chroma runs at 8.


Neighbor stores
===============

The macros have no write masks, so a word is always written whole. The line
SRAMs therefore hold only the row above the current CTU row, and the neighbors
inside a CTU row come from registers. CTUs are 32, 64 or 128 luma samples wide,
and the stores are sized for 128. Each component has its own column store, row
store and corner stores, indexed in its own samples. Chroma uses luma D.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - store
     - content
   * - line SRAM
     - the bottom row of the previous CTU row, luma in three macros and chroma in three
   * - column store T
     - the latest reconstructed sample of each column of the current CTU (128 luma, 64 Cb,
       64 Cr), and the first 64 luma (32 chroma) samples right of the CTU, from the line
       SRAM
   * - row store R
     - the latest reconstructed sample of each row of the current CTU row (128 luma, 64 Cb,
       64 Cr), so at a CTU's left edge it holds the left CTU's right column
   * - decoded depth D
     - for each 4-column group of the CTU, how many 4-row groups are decoded
   * - CornerRow, RowTop
     - one entry per 4-row group of the CTU row, persisting across CTUs
   * - CornerCol
     - one entry per 4-column group of the CTU

Availability follows decoding order, not reconstruction. D, RowTop and both
corner stores are updated when a block is issued, from its geometry and its
reference array. A sample to be saved into a corner store that reaches the
block's reference array through the bypass is saved when the bypass writes it.
T and R take sample values at reconstruction.

The reference builder reads T and R through one store read port, 16 samples a
cycle from four banks of 4-sample groups, rotated into order. It forms the
address of each load step from its next state and registers it, so the read
starts from flops. The corner is picked by RowTop and registered beside the
corner stores, and the reference builder takes it a cycle after its setup step.

Decoded depth
-------------

A column of a CTU is decoded from top to bottom in any quad, binary or extended
quad-tree order. A sample (c, r) of the CTU is therefore available exactly when
``r/4 < D[c/4]``. D is cleared at the start of each CTU, and a block at
(xB, yB) of height HB sets D of each of its 4-column groups to (yB + HB)/4,
with yB counted from the CTU's top.

Line SRAM
---------

A luma word holds 12 samples, sample k in bits [10k+9 : 10k]. A chroma word holds
six Cb and Cr pairs, pair k with Cb in bits [20k+9 : 20k] and Cr in bits
[20k+19 : 20k+10]. Bits 120 to 127 are not used. Words are aligned to CTUs.
Word w of CTU c holds luma samples c*S + 12w to c*S + 12w + 11 for a CTU S wide,
and chroma pairs c*S/2 + 6w to c*S/2 + 6w + 5. The samples of a CTU's last word
that lie beyond the CTU are never read.

=========  ===============  ==================================
CTU size   words a CTU      widest picture (8,192) in words
=========  ===============  ==================================
32         3                768
64         6                768
128        11               704
=========  ===============  ==================================

The linear word ``a = c * (words a CTU) + w`` lies in macro ``a % 3`` of its
group at address ``a / 3``, so 768 words fill the three macros of a group
exactly. A transfer accesses one word of each group a cycle, luma and chroma
side by side at the same macro and address.

CTU transitions
---------------

When the first block of a new CTU is issued, the finished CTU's bottom row is
written from T into the line SRAMs. The write waits until the CTU's last block
is reconstructed into T, since that block is the Cr block right before the new
CTU's first block, and at issue its bottom row has only reached the bypass.
Then, unless the new CTU lies in the first CTU row, T of the new CTU is read
from the line SRAMs, together with the first 64 luma (32 chroma) samples right
of it, which come from the next CTU (and the one after it for CTUs 32 wide).
Head samples beyond the last CTU of a row are never needed. The line SRAMs are
read only at a CTU start, and that read never begins before the pending
bottom-row write has completed. In a picture one or two CTUs wide, the words
that the read needs can be the ones being written, so an earlier read would
return the row above the wrong CTU row.

The write takes three cycles a word, since each word is gathered from T
through the store read port in three steps (luma, Cb and Cr), and no
reference load runs then. The read takes one cycle a word, the CTU's own words
and the words of its head.

=========  ==========================  ==========================
CTU size   bottom-row write            line read
=========  ==========================  ==========================
32         3 words, 9 cycles           9 words
64         6 words, 18 cycles          12 words
128        11 words, 33 cycles         17 words
=========  ==========================  ==========================

Each captured word is rotated once, by 0, 4 or 8 luma samples (0, 2 or 4
chroma pairs) according to the CTU size and the word, so that every column
store entry takes its sample from a fixed place. Beat and line data are then
merged once for each of the 6 luma group places and 12 chroma pair places. No
beat is reconstructed while the line words of a CTU are captured, because the
transfer starts only when no block is in flight and no load runs until it has
ended, so a store entry takes the beat whenever one is valid.

Corner stores
-------------

When a block at (x0, y0) starts, with x0 > 0 and y0 > 0, both the sample left
of its top-left sample and the sample above its top-right sample have been
decoded, since every quad, binary and extended quad-tree order decodes them
first. Once they are reconstructed, T holds a sample of column x0-1 at row y0 or
below, and R holds a sample of row y0-1 at column x0+W-1 or further right.
Neither can be relied on to hold the corner (x0-1, y0-1), so two small stores
keep it.

A block at (xB, yB) of size WB x HB saves two samples of its own reference array
when it is issued. Its ``T[WB-1]``, the sample (xB+WB-1, yB-1) above its
top-right sample, goes into ``CornerRow[yB/4]``. Its ``L[HB-1]``, the sample
(xB-1, yB+HB-1) left of its bottom-left sample, goes into ``CornerCol[xB/4]``.
``RowTop[y/4]`` records whether the last block to cover row group y/4 in R had
its top edge in that group. The corner of a block at (x0, y0) is
``CornerRow[y0/4]`` when ``RowTop[y0/4]`` is set, and ``CornerCol[x0/4]``
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - case
     - where the corner lies
     - store that holds it
   * - the block to the left starts at row y0 (RowTop set)
     - above that block's top-right sample
     - CornerRow[y0/4], saved by that block
   * - the block to the left starts above row y0 (RowTop clear)
     - left of the bottom-left sample of the block above, which starts at column x0
     - CornerCol[x0/4], saved by the block above
   * - first block of a CTU, not in the first CTU column or row
     - above the top-right sample of the left CTU's block on the CTU's top row
     - CornerRow[y0/4], which persists across CTUs
   * - x0 = 0 or y0 = 0
     - outside the picture
     - none, the corner is substituted

In the first case, the last block to cover row group y0/4 is the block to the
left of (x0, y0). No other block with its top edge at y0 is issued between the
two, because such a block lies either left of that block, and so comes earlier,
or right of x0, and so comes later. In the second case, the sample (x0-1, y0-1)
belongs to the block to the left, so the block that holds (x0, y0-1) starts at
column x0 and ends at row y0-1. That block saved the corner into
``CornerCol[x0/4]``, and no block between it and the current one starts at
column x0. It lies in the same CTU, since a block on a CTU's top row is always
the first case. The same reasoning holds for the blocks of a derived-tree CU and
of extended quad-tree splits, whose blocks also start on 4-sample boundaries.
The corner never lies in the block right before. In the first case it lies in a
block that comes before the block to the left, and in the second it lies in the
block to the left, which comes before the block above. The bypass therefore
never delivers a corner, and the column store needs no sample left of the CTU,
since the first block of a CTU takes its corner from CornerRow. The reference
model checks every block's reference array, corner included, against a full
picture store.


Loading and the bypass
======================

The reference array has two copies. Each holds the corner, 128 T samples and
128 L samples, 10 bits a sample, with the substituted fill in every entry past
2W or 2H. The current block is predicted from one copy while the next block is
loaded into the other, 16 samples a cycle, through the store read port. When
the next block becomes active, its copy is taken into the active copy, and its
DC and plane values are formed from the edge sums one cycle later. The 64-entry
extension is a register gathered from the active copy for the mode of each beat
as it is issued, so direction B of a SAWP beat has its own.

A block's load never starts before every block of its own component that lies
two or more places ahead of it in block order is completely reconstructed.
Blocks of the other components never supply its reference, so a luma block can
load while the previous owner's Cr block is still in reconstruction. The block
right before it, when it is of the same component, need not be reconstructed,
but its reconstruction must not have started when the load begins, and
otherwise the load waits until it has ended. Its whole edge then reaches the
next block through the bypass. Reconstruction writes that block's bottom row
and right column from the reconstruction register straight into the next copy
and into its DC and plane sums. The position of each reconstructed beat is
compared with edge bounds prepared at the load start (the beat row that ends
just above the block and the beat column that ends just left of it), and these
compares mask the beat's contribution to the sums, which is formed from the
reconstruction register in parallel. The dependent block becomes active in the
cycle after the last bypassed sample is in the copy, with its substituted fill
formed from registers only. The lanes read the DC and plane values in the cycle
after a beat's issue, when they are formed, so every mode has the same loop
(section Derived-tree loop). The copy in use stays unchanged while its beats
are issued.


Pipeline
========

A beat is issued to the lanes at most once a cycle. The predicted beat reaches
reconstruction exactly 5 cycles after its issue for every mode (for SAWP, 5
cycles after its second pass). There it meets its residual beat, which can reach
reconstruction two cycles after its handshake on res\_. A beat whose residual is
not there yet waits in a queue of six beats at reconstruction, and the beats
that arrive after it join the queue in order. In each cycle reconstruction takes
the oldest beat when its residual is there or its block's coded-block flag is 0.
``PIX_DEPTH = 2``: a beat taken by reconstruction in cycle t leaves on pix\_ in
cycle t+2.

The block sequencer counts the residual beats accepted against the beats of
coded blocks that it has issued, and issues the beats of a coded block up to six
ahead of their residuals. A beat of a block whose coded-block flag is 0 is issued
only when every coded beat before it has its residual, since it would otherwise
wait behind them. At most six beats can therefore wait, and the RTL asserts that
the queue never overflows. Six is the smallest lead at which a block whose
residuals arrive one a cycle with none ahead has its last beat at reconstruction
when that beat's residual reaches it, which the derived-tree loop needs.

The beats of a block are issued in raster order, and the two passes of a SAWP
beat in consecutive cycles. The window shifter's coarse stage starts at the
issue edge with a window base predicted from the beat before in the same pass,
so it relies on that order.

Window size
-----------

Vertical-class modes share one integer offset per row, so the 8 lanes of a row
beat need 8 + 3 = 11 consecutive samples. Horizontal-class modes, and the two
rows of a 4-wide beat, have one offset per lane, so the window shifter delivers
a window of ``WINDOW`` samples from which each lane selects its four taps. The
steepest angle is ``|A| = 88/32`` (modes 3 and 65). In a horizontal-class row beat,
lanes 0 and 7 are 7 columns apart, so their positions differ by 7 * 88/32 =
19.25 samples and their integer offsets by at most 20. With four taps a lane,
the beat then spans 20 + 4 samples, so ``WINDOW = 24``. The other beats need
less:

===================  ==========  ================
beat                 class       samples needed
===================  ==========  ================
row of 8             V           11
two rows of 4        V           10
two rows of 4        H           14
row of 8             H           24
===================  ==========  ================

The negative angles have ``|A|`` of at most 32/32 and need less, and the
extension keeps their taps inside the same window.

Derived-tree loop
-----------------

The block right after a derived-tree block depends on its last reconstructed
edge, so reconstruction, the reference write, window selection and filtering
form one loop. The bound is 11 cycles from the handshake of a block's last
residual beat to the first predicted sample of the block that depends on it.
The plan's schedule takes 8 cycles. In the RTL, the residual buffer's output
mux, the 12-bit add and clip, the bypass write select, the padding of the tail
entries and the gather of the extension do not fit into one cycle of 943 ps,
and the window shifter reads the copy in the cycle in which a beat is issued.
Reconstruction therefore registers the beat before the reference write, and
block n+1 becomes active one cycle after its edge is written, with its copy,
substituted fill and extension formed from registers only. That adds two
cycles. The table gives the cycle in which each result is available, as built.

==============================================================  ======  ======
stage                                                           plan    RTL
==============================================================  ======  ======
block n's last residual beat accepted on res\_                  0       0
res\_ port register                                             1       1
bypass register beside reconstruction, add and clip             2       2
reconstruction register                                         (none)  3
edge of block n in the next reference copy, T and R             3       4
block n+1 active, with its fill and extension                   3       5
first beat of block n+1 issued                                  3       5
DC and plane values of block n+1                                3       6
window shifter and tap select                                   4, 5    6, 7
filter products, sum, round and clip                            6, 7    8, 9
IPF, predicted sample of block n+1 at reconstruction            8       10
==============================================================  ======  ======

Every dependent block thus takes 10 cycles, one under the bound. The DC and
plane sums take the bypassed edge in two stages after the reconstruction
register, so the values are formed a cycle after activation, and the lanes
read them in the cycle after the beat's issue, which is that cycle.

The table holds also when block n's last residual beat is the last input to
arrive. Block n's last predicted beat is then already waiting at reconstruction
(section Pipeline) and is taken in cycle 2, when the residual reaches it.

For consecutive luma blocks n and n+1 of a derived-tree CU the interval is
measured at the ports::

    E = (cycle of the first pix_valid of block n+1) - PIX_DEPTH
    S = Hn, when block n's last residual beat is accepted after the pix_valid
        of block n's preceding beat
    S = (cycle of the last pix_valid of block n) - PIX_DEPTH - 2, otherwise
    interval = E - S, at most 11

``Hn`` is the cycle of the handshake of block n's last residual beat. In the
first case that residual is the last input that block n+1 depends on, and the
interval counts from its handshake as the bound does. In the second, block n's
residuals were ahead, or its coded-block flag is 0, and S counts from the cycle
two before block n's last predicted beat reaches reconstruction, which is when
its last residual would have been accepted. The interval is 10 cycles when block
n+1's first residual beat, if it has one, is accepted by cycle S + 8, since block
n+1's first beat waits at reconstruction for it. Each cycle later adds one, so
the bound needs that beat by cycle S + 9. No register can be added inside the
loop without adding a cycle to the interval.

Memories
========

=============  ======  ========================  ==========================================
group          macros  word                      content
=============  ======  ========================  ==========================================
luma line      3       12 samples                row above the CTU row, luma
chroma line    3       6 Cb and Cr pairs         row above the CTU row, chroma
CCP luma       4       2 rows x 4 samples        reconstructed luma of one chroma owner a
                                                 half, two halves of 2 macros
residual       6       8 residuals (96 bits)     residual FIFO, two halves of 3 macros
=============  ======  ========================  ==========================================

Every macro is an ``sram_256x128`` wrapper around a ``fakeram_256x128``
(instance ``u_macro``). Every macro input is driven by a flop, an existing
pipeline register where one serves, through the BIST mux of its wrapper, and
read data reaches a flop through at most one mux or adder. The mux select of
each wrapper comes from its own copy of the boundary register of bist_mode,
placed beside its macro, since a single flop could not reach the sixteen
selects across the macro row in one cycle. Read data is valid
in the cycle after the read and holds while the macro is not enabled. The kit's
model of the macro ORs writes into the word, so the project uses its own model
of ``fakeram_256x128`` in simulation.

CCP luma buffer
---------------

The two halves alternate by chroma owner. Owners are counted from 0 after each
configuration packet or reset, and owner n uses half n % 2. Every luma block of
an owner is written to the owner's half, addressed within the owner.
Owner-relative luma (x, y) lies in macro ``(x >> 2) & 1`` of the half, at
address ``(y >> 1) * 8 + (x >> 3)``. In the word, sample ``x & 3`` of row
``y & 1`` is in bits [40*(y&1) + 10*(x&3) + 9 : 40*(y&1) + 10*(x&3)]. Bits 80 to
127 are not used. A 4-wide beat is one word. A block 8 wide or more holds each even
row (at most 64 samples) in a staging register and writes it with the odd row,
two words at once, one in each macro of the half. A beat that starts at an x of
4 mod 8 writes its samples 0 to 3 to macro 1 at word a and its samples 4 to 7 to
macro 0 at word a + 1. A TSCPM read takes one word from each macro of the half.

Residual buffer
---------------

The residual buffer is a FIFO of 1,536 beats in stream order. Accepted beat i
(counted from reset, modulo 1,536) lies in half ``(i / 768) % 2``, macro
``i % 3`` of that half, at address ``(i % 768) / 3``, with residual k in bits
[12k+11 : 12k] and bits 96 to 127 unused. Writes take priority over reads on a
macro, and the reader fetches out of order among its next two beats, so the
buffer is written and read at full rate at once. Reconstruction takes its beats
from eight slot registers, which the buffer fills ahead from the macros. The
last four accepted beats are also held in flops, so a beat accepted in cycle c
can reach reconstruction in cycle c+2.

res_ready comes from a flop, whose next value is 0 when the beats held, the
beat in the res\_ port register and the beat that res_ready may still admit
would leave no room for one more. The buffer therefore holds exactly 1,536
beats when it fills with nothing taken, and res_ready returns in the cycle
after reconstruction takes a beat from the full buffer. Commands are accepted
independently of it.


Clocks, reset and modes
=======================

There is one functional clock domain, ``clk``, at 943 ps. ``scan_clk`` (10 ns)
reaches the registers only through ``clock_mux`` with ``test_mode`` high, and
only for scan shift. Every unit has a ``clock_gate``, an ICG cell whose test
enable is ``scan_en``. The register banks have their own gates, opened by their
writes: every store entry group, the top groups and left entries of the next
copy, the active copy, its DC and plane values, the extension, the residual
slots and window, the queue of beats at reconstruction, the CCP staging and read captures, the line SRAM write word
and read capture, the skid buffer entries and the block descriptors. A unit's
``clock_gate`` ORs the internal reset into its enable, so a reset reaches every
register with a reset, also in a unit whose clock is gated off. The gates of
banks without a reset take no reset term. The gates of the command unit and the
residual buffer, which hold cmd_ready and res_ready, open on ``rst_n`` at the
port as well as on the internal reset (release 1.1). The internal reset is
still unknown at the first edge that samples ``rst_n`` low, and without that
term those two gates latch an unknown enable for that edge, so a four-state
gate-level simulation shows both readies unknown in the cycle after it
(runs/xprop-65a2337.rst).

==========  ================  =========  =======  =========  =======
mode        clock             test_mode  scan_en  bist_mode  rst_n
==========  ================  =========  =======  =========  =======
func        clk, 943 ps       0          0        0          free
bist        clk, 943 ps       0          0        1          free
shift       scan_clk, 10 ns   1          1        0          1
==========  ================  =========  =======  =========  =======

One clock tree serves clk and scan_clk alike below the clock mux, which is
fixed beside the clk pin at the south centre. The tree is built on M5 to M7,
since M5 has about a third of the resistance that the kit estimates for clock
wires and M4 carries the macro pins and most of the horizontal signal demand.
The clock gates are sinks of the tree, and their branches are balanced with
the free ones. The SRAM clock pins are taken off the tree before it is built
and then hung on its ungated nets by chains of BUFx12f every 80 um, with
delay cells ahead of each chain's last repeater that bring the pin to its early
offset against the register mean. The delay cells are chosen against both
corners, because the ratio of the FF offset to the SS offset is 0.60 to 0.64
for a macro branch (long repeater chains, whose wire delay does not scale with
the corner) and 0.45 to 0.5 for a delay cell. A macro is trimmed until it is
within 10 ps of 90 ps at SS and 4 ps of 50 ps at FF, by the cell that gives the
smaller relative error of the two, and no cell may take it below 76 ps at SS
or 44 ps at FF. Deriving one SS aim from a fixed ratio was not chosen, since
the ratio differs from macro to macro. At the layout of beeaecd the tree has
26 ps of skew and 354 ps of mean insertion delay at SS (24 ps and 199 ps at
FF), on estimated wires without derate, and the routed SRAM clocks are 76.3 to
93.4 ps early at SS and 48.3 to 58.3 ps at FF (runs/cts-beeaecd.rst). The four
corner macros (ccp2, ccp3, residual0 and residual1) lie 250 to 270 um from the
nearest ungated net, which limits how early their chains can arrive; they
reach 86.8 to 91.3 ps at SS.

Reset
-----

``rst_n`` is synchronous to ``clk``, active low, and is registered at the
boundary by one flop, which drives the internal reset. ``rst_n`` also drives the
D inputs of both ready flops and, with the internal reset, the enables of the
command and residual unit gates directly from the port. There is one reset for
the one functional clock domain. ``scan_clk`` has none, since ``rst_n`` is held
at 1 in shift.

The minimum reset length is 4 cycles of ``clk`` with ``rst_n`` low at the port.
The logic needs two of them, one for the boundary register and one for the
internal reset to clear every control register, and the other two are margin. A
reset of that length brings every control register from any state to its reset
value, and no unknown reaches an output after it.

A reset clears the control registers: valid flags, counters, pointers, states,
the configuration registers (to their reset values), the valid and position of
the reconstruction register, the BIST status and the pix\_ outputs, pix_data
included. The data registers have no reset:

* the data that is always written before it is read: the command words in the
  skid buffer, the column, row and corner stores, both reference copies, the
  extension, the DC and plane values, the block descriptors, the line SRAM
  data registers, and the CCP and capture values,
* the data that every reader takes only with its valid: the reconstructed
  samples of the reconstruction register, which load every cycle, and the
  residual slots, window and read capture.

A data register is read only after a write that a reset-cleared valid, count
or state allows, so its content before that write never reaches a port.
Resetting them would add about 16,000 reset gates and change nothing at the
ports. The testbench runs in four states, where every register without a reset
starts unknown, and the synthesized netlist also passes every run from random
and all-ones start states, with no unknown reaching an output. The SRAM
contents are not cleared either, and a picture writes every word that it reads
before reading it.

A transfer in the cycle in which ``rst_n`` is first sampled low is void,
cmd_ready and res_ready are low from the next cycle, and they rise in the
second cycle after ``rst_n`` is first sampled high. The edge that first samples
``rst_n`` low clocks both ready registers from any start state, because their
clock gates open on ``rst_n`` itself. The routed netlist is run in four states
from an unknown start with a reset of the minimum length, and every output
that the interface fixes after reset must be known and at its value. *Mendozite-IPRED interface*,
section Reset, gives every cycle.

Memory BIST
-----------

Memory BIST runs March C- on all sixteen macros in parallel at the main clock:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-0 and
all-1 words of 128 bits. That is 10 operations a word and 2,560 cycles for 256
words, and with the controller's pipeline bist_done rises 2,565 cycles after
bist_start rises at the port. Every read is compared with the expected word, 16
bits at a time in registered groups, and a mismatch sets the macro's sticky
``bist_fail`` bit.

=========  ===================  ===================================
bist_fail  macro group          instances
=========  ===================  ===================================
0 to 2     luma line            ``u_mem_luma_line0`` to ``2``
3 to 5     chroma line          ``u_mem_chroma_line0`` to ``2``
6, 7       CCP half 0           ``u_mem_ccp0``, ``u_mem_ccp1``
8, 9       CCP half 1           ``u_mem_ccp2``, ``u_mem_ccp3``
10 to 12   residual half 0      ``u_mem_residual0`` to ``2``
13 to 15   residual half 1      ``u_mem_residual3`` to ``5``
=========  ===================  ===================================

BIST is entered only when the block is idle, and it leaves every macro holding
the March background, so a reset must follow before traffic resumes. The port
behavior is in *Mendozite-IPRED interface*, section Modes and BIST.

Scan
----

Every register is a plain flop and takes a scan twin after the floorplan.
``scan_out`` is tied low in the RTL and is connected by scan insertion. After
global placement the scan flops are cut into 16 strips of equal count from
west to east, and each chain runs north through the west half of its strip and
back south through the east half, so both of its ends lie near the south edge.
The chains are balanced to within one flop (1,394 or 1,395 flops at RTL
1a7c77a). Each flop's QN drives the next one's scan input, so the data inverts
at every stage. Shift runs at 10 ns from ``scan_clk``.


Configuration
=============

A configuration packet starts a new picture. It is held in the command decoder
until every block before it has left on pix\_, and the commands after it wait
too. Then it loads the configuration registers and clears the picture state
(decoded depth, RowTop, chroma owner tracking and CTU position). Blocks
before it use the old configuration and blocks after it the new one. Only a
configuration packet or a reset clears the picture state, so every picture must
begin with one, even when its parameters are unchanged. The first picture after
a reset may instead use the values after reset.

===============  ======================
register         value after reset
===============  ======================
bit depth        10
CTU size         64
picture          3840 x 2160
ipf_en           0
sawp_en          0
tscpm_en         0
dt_en            0
eipm_en          0
===============  ======================

Illegal values are read as legal ones in the command decoder, and the reference
model does the same. *Mendozite-IPRED interface*, section Illegal values, lists
every rule.


Throughput
==========

8K60 4:2:0 10-bit is 7,680 x 4,320 x 1.5 x 60 = 2,985,984,000 samples a second,
which is 2.817 samples a cycle at 1.06 GHz. The datapath gives 8 samples a
cycle, 2.84 times that, and these cases run below full rate:

* a 64x64 luma CU with one direction takes 512 cycles back to back, and a whole
  64x64 CU in 4:2:0 takes 768 cycles (6,144 samples at 8 a cycle),
* a SAWP block takes two cycles a beat, and TSCPM chroma runs at 4 samples a
  cycle,
* a block whose mode reads the last row or column of the block just before it
  waits at least 10 cycles for the loop of section Derived-tree loop, more
  where its load must wait for the block just before it to finish
  reconstruction (section Loading and the bypass), which weighs most on small
  blocks,
* the first luma block of a TSCPM owner loads for up to six more cycles, for
  the luma capture,
* a CTU start waits for the bottom-row write and the line read (section CTU
  transitions).

The rate of 2.817 holds for the sustained workload of section Verification, an
intra region of random splits down to 4x4, which the testbench measures. A
stream made only of the smallest dependent blocks, or only of TSCPM chroma,
runs below it.


Timing budgets
==============

The limits are the specification's: 943 ps at SS, 0.63 V, 100 C, with 5% OCV,
setup uncertainty 28 ps and hold uncertainty 8 ps, and hold checked at SS and
FF. Every input but the test pins is registered at the boundary, and cmd_ready
and res_ready come straight from flops. The budget of a port path is the
period less its external delay and the setup uncertainty. With the 5% late
derate on the path inside the block, the path itself gets that budget divided
by 1.05.

=================================  ========  ===========  ===============
path                               external  budget       after derate
=================================  ========  ===========  ===============
cmd_valid, cmd_data to flop        519 ps    396 ps       377 ps
rst_n to flop                      519 ps    396 ps       377 ps
flop to cmd_ready                  519 ps    396 ps       377 ps
res_valid, res_data to flop        377 ps    538 ps       512 ps
flop to res_ready                  377 ps    538 ps       512 ps
flop to pix\_                      424 ps    491 ps       468 ps
bist\_ to or from flop             472 ps    443 ps       422 ps
=================================  ========  ===========  ===============

rst_n also reaches the ready flops and two unit gates directly (section
Reset). cmd_valid drives the enable of the command unit's gate and res_valid
that of the res\_ port register's gate. These are the block's tightest input
paths, and they have the budgets above and no more. For a gate enable the
budget is shorter by the lead of the gate's clock over the register mean.
Synthesis sees no clock tree, so it reads constraints/synthesis.sdc after the
functional constraints, which gives rst_n, cmd_valid and res_valid 150 ps more
input delay, about the lead of the unit gates' clock over the register mean.

The external delays count from the mean clock arrival at the block's
registers, so a port flop clocked later than the mean gains the difference on
an input and loses it on an output. An input budget covers the wire from the
pin, any buffers and the setup of the first flop. An output budget covers the
last flop's clock-to-output delay and the wire to the pin. The test pins, and
every port in shift, have 40% of their clock's period outside. The minimum
external delay is 0 on every port, so an input path must be longer than the
capture flop's clock arrival over the mean plus its hold time plus 8 ps. Port
flops close to their pins, on a short clock branch, keep that hold repair
small.

The macro view is typical only (25 C, 0.7 V), so every macro figure is derated
by 10% and every result that rests on it is an estimate.

==================  ==================================================================
SRAM path           budget at SS
==================  ==================================================================
read                218 ps access plus 10% is 240 ps, which leaves 943 - 28 - 240 =
                    675 ps (643 ps after the 5% derate) for the wire out of the macro
                    band (up to 84 um from rd_out), at most one mux or adder and the
                    flop's setup. The macro clock's early offset adds to it.
write and inputs    flop, BIST mux and wire to the macro pin, against a setup of 50 ps
                    plus 10% (55 ps) and the macro clock's early offset of about 90 ps:
                    943 - 28 - 55 - 90 = 770 ps (733 ps after derate).
hold at the macro   hold of 50 ps plus 10% and 8 ps uncertainty, less the early offset
                    of about 50 ps at FF, leaves 13 ps that the flop and BIST mux cover
                    without delay cells.
==================  ==================================================================

The macro clock pins are taken off a separate macro tree and hung on the
register tree with a planned early offset. The offset buys hold at the macro
inputs and helps the read path, and only the write setup pays for it. It
shrinks at the fast corner, where the buffers are faster and the hold need is
not, so it is set for about 50 ps at FF and about 90 ps at SS, and the tree
stage trims each macro against both corners.


Speed grade of 833 ps
=====================

Release 1.1 runs at 943 ps. The 833 ps grade (1.20 GHz) is a second
implementation of the same RTL for a faster decode core: the function is the
same cycle for cycle at the ports, and the outline, the pins and their order,
the macro field and the power grid are those of release 1.1, so that an
integrator can place either grade in the same slot. clk runs at 833 ps in
func and bist, and scan_clk at 10 ns in shift. Every other limit of this
specification stands as it is: the external delays of the port budgets stay
in picoseconds, and the uncertainty, derates, corners, clock slew, SLVT share
and IR drop limits are unchanged. Two limits are shares of the period and
therefore scale with it: the port skew (5% of the period, 41.6 ps) and the
external delay of the test pins (40% of the period, 333 ps).

``make GRADE=833 ...`` builds the grade in build/g833 from the RTL of release
1.1 (rtl/ with the patches of eco/), with the settings of flow/grades/833/ and
the constraints of constraints/g833/. signoff/ipred_833.toml signs it off.
The figures of release 1.1 in this section are those of its layout at commit
2e96892, on which the grade was planned.

Starting point
--------------

The routed layout of release 1.1, timed by the sign-off at 833 ps with
nothing else changed (runs/grade833-start.rst), misses setup at SS by
75.8 ps (TNS -49.7 ns, 2,777 of 47,662 endpoints) in func and in bist alike,
and meets hold (+34.5 ps at SS, +11.8 ps at FF) and setup at FF (+89.2 ps).
2,722 of the failing endpoints are datapath (the reference builder, the
weighting, the cross-component unit, the neighbor store). The worst single
paths are rst_n and cmd_valid into the enables of the residual and command
unit gates (-75.8 and -61.9 ps). No SRAM pin fails, and the thinnest SRAM
write has 10.2 ps (u_mem_chroma_line1).

Port budgets at 833 ps
----------------------

The budget of a port path is the period less its external delay and the setup
uncertainty, divided by 1.05 for the late derate on the path inside the block.
The external delays count from the mean clock arrival at the registers, as in
release 1.1.

=================================  ========  ===========  ===============  ================
path                               external  budget       after derate     at 943 ps
=================================  ========  ===========  ===============  ================
cmd_valid, cmd_data to flop        519 ps    286 ps       272 ps           377 ps
rst_n to flop                      519 ps    286 ps       272 ps           377 ps
flop to cmd_ready                  519 ps    286 ps       272 ps           377 ps
res_valid, res_data to flop        377 ps    428 ps       408 ps           512 ps
flop to res_ready                  377 ps    428 ps       408 ps           512 ps
flop to pix\_                      424 ps    381 ps       363 ps           468 ps
bist\_ to or from flop             472 ps    333 ps       317 ps           422 ps
test pins                          333 ps    472 ps       449 ps           512 ps
=================================  ========  ===========  ===============  ================

An input budget covers the port buffer, the wire and the setup of the first
flop, and an output budget the flop's clock-to-output delay and the wire. A
port register clocked later than the mean gains the difference on an input
and loses it on an output. The command inputs have the least room, so their
port registers are aimed at or after the mean, never before it: a register
41.6 ps early, at the edge of the port skew, would leave 233 ps after derate
against 272 ps. Hold at a port register must cover its lateness over the mean,
its hold time and 8 ps, since the minimum external delay is 0.

Clock gate enables
------------------

An enable must reach a clock gate's ENA a setup time before the edge at the
gate's own CLK pin. That edge comes earlier than the register mean by the
gate's delay and the tree below it. For an enable from a port the time left
for the port buffer, the wire and the enable logic is

    (833 - 519 - 28 - (mean - gate CLK arrival) - ENA setup) / 1.05

In the layout of release 1.1 the residual unit's gate drives 360 clock pins
and takes its clock 183 ps before the mean, and it is an ICGx8DC with 78 ps of
ENA setup at SS. That leaves 24 ps, against the 92 to 101 ps that the path
takes there (-75.8 ps). The DC gates have 58 to 78 ps of ENA setup at SS,
ICGx1 to ICGx5 34 to 51 ps.

The plan for the grade:

* No DC clock gate, and every clock gate on LVT like the flops and the tree,
  so that a gated branch tracks the free ones from SS to FF. With an SLVT gate
  high in the tree, the command port registers of an early layout were 73 ps
  early at SS and 33 ps late at FF.
* The tree builder may copy clock gates by region, so that each copy drives
  fewer registers through a shallower tree.
* The residual and command unit gates and their copies, whose enables come
  from rst_n and cmd_valid, are clocked 25 ps late at SS: delay cells at each
  gate's clock pin bring the mean of its registers to 25 ps after the register
  mean. The gate then takes its clock about 115 ps before the mean, which
  leaves (286 - 115 - 47) / 1.05 = 118 ps for about 100 ps of buffer, logic and
  fanout to the copies. The command port registers behind these gates then sit
  after the mean, as the port budgets above ask, and within the port skew.

For an enable from a register (the reset register, the reconstruction
position into the reference builder's entry and group gates) the time is
(833 - 28 - ENA setup - clock-to-output - (mean - gate CLK arrival)) / 1.05,
about 560 ps for a gate 115 ps early, a 47 ps setup and a 55 ps flop.

SRAM paths at 833 ps
--------------------

The macro view is typical only, so every macro figure is derated by 10%, and
every result that rests on it is an estimate.

==================  ==================================================================
SRAM path           budget
==================  ==================================================================
read, SS            218 ps access plus 10% is 240 ps, which leaves 833 - 28 - 240 =
                    565 ps (538 ps after the 5% derate) for the wire out of the macro
                    band, at most one mux or adder and the flop's setup, plus the
                    macro clock's early offset. In the layout of release 1.1 at 833 ps
                    no read path is the worst path into any endpoint.
write, SS           flop, BIST mux and wire to the macro pin, against a setup of
                    55 ps and the early offset: 833 - 28 - 55 - offset, 670 ps
                    (638 ps after derate) at 80 ps. At 90 ps the layout of release 1.1
                    left 10.2 ps on the worst macro. This is the thinnest SRAM budget.
write, FF           833 - 28 - 55 - 46 = 704 ps, with several hundred picoseconds to
                    spare, since the paths are about half as long at FF.
hold at the macro   hold of 55 ps and 8 ps of uncertainty, less the early offset at
                    FF: 17 ps at 46 ps, 22 ps at the trim's floor of 41 ps and 26 ps
                    at the own check's lower end of 36.8 ps, which the flop, the BIST
                    mux and the wire must cover at FF. It does not depend on the
                    period. Hold repair pads the macro inputs at FF where they are
                    shorter, and each picosecond of padding there costs about two at
                    SS on the write path, so a macro is trimmed only against its own
                    two targets.
==================  ==================================================================

The early offset helps the reads and hold at the macro inputs, and costs the
writes. At 833 ps the writes are the thinner side and the reads have hundreds
of picoseconds to spare, so the grade lowers the offset at SS from about 90
ps to about 80 ps, and the FF offset follows to about 46 ps. The tree stage
trims each macro until it is within 6 ps of 80 ps at SS and 4 ps of 46 ps at
FF, and no delay cell may take it below 68 ps at SS or 41 ps at FF. A macro
whose repeater chain is long keeps a higher ratio of FF to SS offset than a
delay cell, so such a macro can stay early at SS where the next cell would take
its FF offset below the floor. The own clock check judges the routed offsets
against 80 ps at SS and 46 ps at FF with its tolerance of 20% (64 to 96 ps and
36.8 to 55.2 ps), and the record of each layout of the grade gives the write
slack of every macro at SS and the hold at FF.

Derived-tree loop, BIST and shift
---------------------------------

The derived-tree loop takes 10 cycles against its bound of 11, which the
bench measures. Its stages hold the same logic, so the cluster of the loop's
units under the line macros stays as it is, and each stage has 833 - 28 = 805
ps (767 ps after derate) like any other register path. BIST runs March C- at
the main clock, so its paths are timed at 833 ps in bist: the bist\_ ports
have 317 ps after derate, and the paths from the BIST controls, fixed beside
their pins, to the sixteen macros' muxes and the result flops 767 ps. The
bench's bist run must pass 16 of 16 macros at 833 ps. Shift runs at 10 ns as
before, with about 5.6 ns of setup slack at SS.

Threshold voltages
------------------

Synthesis maps the grade at 833 ps with LVT, RVT and SLVT cells, and puts
13,019 of 95,401 cells (13.6%) on SLVT. Layout repair may swap a cell to SLVT
on a critical path. The clock tree, the clock gates and the flops stay off
SLVT, since an SLVT flop shortens the hold paths that it starts and an SLVT
gate changes the tree's ratio of FF to SS delay. The own SLVT check holds the
share of the routed layout to 25% of the cells.

Reset distribution
------------------

rst_n is registered once in reset_n_q, fixed beside the rst_n pin, which
drives the internal reset of every unit (435 endpoints, among them the unit
gates' enables and the BIST result flops). At 833 ps its worst path in the
layout of release 1.1 is -30.7 ps, into the reconstruction unit's gate, with a
register-driven enable budget of about 560 ps. Its tree is left to the repair,
which buffers it by region, and the LVT gates without DC lower the setup at
its ends. The port term of the two ready gates (rst_n) is an enable from a
port, and is covered by the late gates above.

Power
-----

At 1.20 GHz each macro draws 1.5 x 943 / 833 = 1.70 mW at full rate, against
the specification's 1.5 mW, and the logic and clock power rise with the
frequency. The sign-off judges the static IR drop at 1.5 mW a macro with the
workload run at 833 ps, and the figure at 1.70 mW is taken by a second run
of the power and IR checks (signoff/ipred_833_fullrate.toml).

Levers by class
---------------

====================================  =========================================================
class (worst in release 1.1 at 833)   lever in the grade
====================================  =========================================================
datapath (-74.0 ps, 2,722 endpoints)  synthesis at 833 ps with SLVT; repair with SLVT swaps
rst_n, cmd_valid into the unit gates  no DC gates, LVT gates, copies by the tree builder, and
(-75.8, -61.9 ps)                     the two unit gates and their copies clocked 25 ps late
cmd_data into port registers          port registers behind the late gates, after the mean
(-40.5 ps)                            and within the port skew at SS and FF
reset_n_q fanout (-30.7 ps)           repair of its tree; LVT gates without DC
entry and group gate enables          LVT gates without DC, copies by the tree builder
(-36.4 ps)
SRAM write (+10.2 ps)                 early offset at SS lowered to about 80 ps
====================================  =========================================================


Low-power revision
==================

The low-power revision (release 1.3) is another implementation of release
1.1 at 943 ps for the same slot in the decode core. The function is the same
cycle for cycle at the ports, and the outline, the pins and their order, the
macro field and the power grid are those of release 1.1. Every limit of this
specification stands as it is. Its target is the total power of the
sign-off's workload run: at most 70.0 mW, against 93.52 mW for release 1.1.
The workload, its window, the power corner and mode, the 1.5 mW added for
each macro, the clock, the uncertainty and the derates are those of release
1.1.

``make REVISION=lp ...`` builds the revision in build/lp from the RTL of
release 1.1 with the patch eco/lp/macro_gates.patch, the constraints of
release 1.1 and the settings of flow/revisions/lp/. signoff/ipred_lp.toml
signs it off. The figures of release 1.1 in this section are those of its
layout at commit 2e96892, on which the revision was planned.

Where the power goes
--------------------

The sign-off's power check on the routed layout of release 1.1
(runs/power-1.1.rst) reads 93.52 mW on the workload run, whose activity covers
9,285 cycles of clk at 943 ps (8,880 of them from the first command to the
last beat). The macro view is typical only, so every macro figure is an
estimate.

=======================================  ======  ================================
part                                     mW      changes with
=======================================  ======  ================================
macros' clock pins (1.345 pJ an edge)    45.64   the clock edges that reach them
1.5 mW added for each macro              24.00   nothing
macros' leakage                           2.06   nothing
macros' other pins and read data nets     0.27   the macros' input and read toggles
clock network                             7.28   the tree and its gates
registers                                 8.61   the registers' clock and data
combinational logic                       5.66   the data
total                                    93.52
=======================================  ======  ================================

The clock network holds 0.82 mW in the repeater chains from the tree to the
macros. Cell leakage is 0.05 mW in all, 0.04 mW of it on LVT.

Each macro's Liberty view charges 1.345 pJ of internal power on every edge of
clk, rising and falling, whatever ce_in is, which is 2.85 mW a macro at 943
ps. Release 1.1 clocks all sixteen macros in every
cycle from an ungated branch, so most of the block's power is spent on macros
that are not enabled. On the workload the residual macros are enabled in 15.3
to 16.5% of the cycles, the CCP macros in 12.5 to 15.2% and the six line
macros in 0.15%, a mean duty of 0.095.

Levers
------

==============================  ===============================================================
lever                           expected effect on the workload run
==============================  ===============================================================
a clock gate for each macro     the macros' clock-pin power falls with each macro's duty, to
                                47.9 + 45.6 x d mW in all at a mean duty d: 52.2 mW at 0.095,
                                and at most 70.0 mW for any d up to 0.483 with the gates' own
                                power
clock tree of the gated         the repeater chains from the tree keep running up to each
branches                        gate (0.82 mW), since the gate sits beside its macro to keep
                                its output wire short; the gates add about 0.05 mW
register gating where an        not taken: the unit gates of release 1.1 already stop each
enable exists                   unit's registers while the unit is idle, and the macro gates
                                alone reach the target
RVT in place of LVT             not taken: cell leakage at TT is 0.05 mW in all, and a swap
                                costs setup margin at SS
holding idle macro inputs       not taken: the macros' other pins take 0.27 mW, less than the
                                logic that would hold them
==============================  ===============================================================

The 1.5 mW added for each macro (24.0 mW) and the macros' leakage
(2.06 mW) do not change with the design.

SRAM clock gates
----------------

The SRAM wrapper holds a clock gate behind the clock gate wrapper, between the
clock and the macro's clk pin. Its enable is the macro's ce after the BIST
mux, so it follows ce in functional mode and bist_ce in BIST. Its test enable
is scan_en, as at the unit gates. Its reset input is held inactive, since the
macro has no reset and the gate need not open in reset. A cycle in which ce
is 0 gives the macro no clock edge, and its read data hold as they do when
ce_in is 0 with the clock running, so the wrapper's behaviour at its ports is
unchanged. The gate's latch holds the enable while the clock is high, so a ce
that changes in a cycle takes effect at the next rising edge, as ce_in does.

The gate drives only the macro's clk pin, about 28 fF with its wire. An ICGx1
would give about 300 ps of slew there at SS, over the macro's limit of 227 ps
and the clock-pin limit of 60 ps at TT, so the floorplan sizes each gate to an
ICGx5 on LVT (43 to 50 ps at TT, 51 to 56 ps of delay at SS) and fixes it in
the logic band just below the macro's clk pin, which lies at the macro's
south corner on the channel side.

Enable budget
~~~~~~~~~~~~~

The enable must reach the gate's ENA a setup time (up to 51 ps at SS) before
the edge at the gate's own CLK pin, which comes the macro's early offset and
the gate's delay before the register mean, about 80 + 55 = 135 ps at SS. For
an enable launched by a register the time left for the BIST mux, the wire and
the ce logic is

    (943 - 28 - 135 - 51 - 55) / 1.05 = 642 ps

with 55 ps of clock-to-output. In release 1.1 the same paths ended at the
macro's ce_in, whose setup is 55 ps with the derate, at an offset of about
90 ps, and had at least 232 ps of slack at SS. The enable must now arrive by
943 - 28 - 135 - 51 = 729 ps against 770 ps there, or by 716 ps for the
earliest macro (93 ps), so the gate takes 41 to 54 ps of that slack. Every ce and bist_ce is a register output, so no enable of a macro comes from a
port.

Hold at the gate's ENA is met by construction: its clock comes about 75 ps
before the register mean at FF, and the enable is launched at the mean.

SRAM clock offsets behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage takes each gate's CLK pin off the clock net before the tree is
built, and hangs it on the ungated tree by a repeater chain, as release 1.1
hangs the macro's own pin. The gate takes the place of the chain's last
repeater, and adds about 20 ps to the branch. The offset is measured at the
macro's clk pin, behind the gate, and trimmed by delay cells at the input of
the chain's last repeater.

The far macros of release 1.1 already hung from the earliest ungated nets,
and the gate adds about 20 ps to every branch. The two kinds of branch keep
different shares of their SS offset at FF: about 0.51 on the long chains to
the far macros and 0.62 to 0.69 on the short branches near the root, while a
delay cell moves FF by about half its SS delay. In the third layout of the
revision (runs/lp-layouts.rst) three far macros (u_mem_residual1, u_mem_ccp2
and u_mem_ccp3) therefore stayed at 88 to 93 ps at SS with 44 to 47 ps at FF,
since any further cell would have taken their FF offset below its floor, and
the near ones came to 68 to 80 ps at SS with up to 55 ps at FF. The targets lie between the two kinds: 80 ps at SS and 48 ps at
FF. The tree stage trims each macro until it is within 8 ps of 80 ps at SS and
6 ps of 48 ps at FF, and no delay cell may take it below 70 ps at SS or 42 ps
at FF. These floors lie 6 ps and 3.6 ps inside the lower ends of the own clock
check's ranges (20% under each target: 64 ps at SS, 38.4 ps at FF), because a
cell at a repeater's input has moved the SS offset up to 6 ps more than its
estimate. A macro that can meet only one
corner's window stays where the next cell would take either corner below its
floor. The own clock check judges the routed offsets against 80 ps at SS and
48 ps at FF with its tolerance of 20% (64 to 96 ps and 38.4 to 57.6 ps), and
reports the slew at every macro clock pin at SS, TT and FF. The constraints
set no clock-path slew limit, so the limit on that slew is the sign-off's
60 ps at TT, and the macro's own 227 ps at every corner.

==================  ==================================================================
SRAM path           budget at 943 ps with the gates
==================  ==================================================================
read, SS            218 ps access plus 10% is 240 ps, which leaves 943 - 28 - 240 =
                    675 ps (643 ps after the 5% derate) for the wire out of the macro
                    band, at most one mux or adder and the flop's setup, plus the
                    early offset, which is measured behind the gate and so holds its
                    delay. In release 1.1 the worst read path had about 600 ps of
                    slack.
write, SS           flop, BIST mux and wire to the macro pin, against a setup of
                    55 ps and the early offset: 943 - 28 - 55 - 80 = 780 ps (743 ps
                    after derate), 10 ps more than at 90 ps.
hold at the macro   hold of 55 ps and 8 ps of uncertainty, less the early offset at
                    FF: 15 ps at 48 ps and 24.6 ps at the own check's lower end of
                    38.4 ps, which the flop, the BIST mux and the wire must cover at
                    FF, plus the 5% derate on the clock paths that the launching
                    register and the macro branch do not share, up to about 17 ps
                    for a branch that leaves the tree at its first nets. Hold repair
                    pads the shorter inputs.
==================  ==================================================================

Reset, BIST and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset does not open the macro gates. The macro has no reset, and in release
1.1 a clock edge with ce_in at 0 left it unchanged, so stopping that edge
changes nothing: in reset as at any other time, a macro sees an edge exactly
when its ce is 1, and does then what it did in release 1.1. From an unknown
start, the ce registers are cleared one edge after the internal reset is
known, so in a four-state simulation the gate latches an unknown enable for
up to two edges and the macro's clock pin is unknown there, as ce_in was in
release 1.1. No read data are used before the word is written, so no output
that the interface fixes after reset depends on them.

BIST entry and exit switch each macro's mux with its bist_mode register, and
the gate's enable follows the mux output. The latch of the gate holds the
enable while the clock is high, so a change of the mux in any cycle gives
either a whole clock pulse or none to the macro, and never a short one. In
BIST every macro sees an edge exactly in the cycles in which bist_ce is 1.

In scan shift, scan_en opens every macro gate as it opens the unit gates, so
the macros see every edge of scan_clk, as in release 1.1. Their contents are
not kept through shift in either release. In capture, with scan_en at 0, the
gates follow ce as in functional mode.


Power in other modes
~~~~~~~~~~~~~~~~~~~~

The figure of 70.0 mW is that of the workload run. In BIST every macro is
enabled in every cycle of a March element, and in scan shift every macro gate
is open and the macros see every edge of scan_clk. The compact derivative,
which has the revision's RTL, draws 74.1 mW over the first BIST run of the
testbench's bist run, and the revision draws 40.9 mW in scan shift, 24.0 mW
of it the 1.5 mW added for each macro (runs/compact-signoff.rst, section
"Power in the test modes", for both methods). Both figures rest on the
macro's typical-only view and are estimates.

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check simulates the workload on the revision's own
routed netlist, so the gated clock nets carry their own activity, and the
record of the revision gives each macro's clock-pin toggles against its
duty. ce_in is still driven by ce after the BIST mux. The sign-off's
equivalence check compares the revision's netlist with the patched RTL, and
its bench runs every case of the testbench on that RTL and on the routed
netlist, BIST among them. The own four-state run covers the reset from an
unknown start on the RTL and the routed netlist.

Compact derivative
==================

The compact derivative (release 1.4) is the low-power revision on a smaller
die, for a smaller slot in the decode core. Its RTL is that of the revision
(rtl/ with every patch of eco/ and eco/lp/macro_gates.patch), so it is the
same cycle for cycle at the ports. Every limit of this specification stands:
943 ps, the port budgets, 28 ps and 8 ps of uncertainty, the 5% derate, hold
at SS and FF, shift at 10 ns, BIST at 943 ps, static IR drop within 3% at
1.5 mW a macro, SLVT at most 25% of the cells and signal routing on M1 to M7.
The ports, their edges and the order of the pins along each edge are the
revision's, and so is its power target of at most 70.0 mW on the sign-off's
workload run. The target of the derivative is its die: at most 59,000 um2,
against 69,251 um2 for release 1.1.

``make REVISION=compact ...`` builds the derivative in build/compact from the
revision's patched RTL, the constraints of release 1.1 and the settings of
flow/revisions/compact/. signoff/ipred_compact.toml signs it off.

Outline
-------

The frozen outline of release 1.1 gives the area to be placed. Cells with
their scan flops, the taps and the macros take 36,961 um2, 22,472 um2 of it
the sixteen macros. The core stays 2:1, its width a multiple of four sites
(0.216 um) so that the channels fall on the manufacturing grid, and its
height a whole number of rows of 0.27 um, with the die margin of 2.7 um. The
largest such core whose die stays under 59,000 um2 is 6,200 sites by 620
rows.

=======================  ==================================  ==================================
item                     release 1.1                         compact derivative
=======================  ==================================  ==================================
core                     364.176 x 181.980 um, 66,273 um2    334.800 x 167.400 um, 56,046 um2
die                      369.576 x 187.380 um, 69,251 um2    340.200 x 172.800 um, 58,787 um2
starting utilization     56.0%                               66.1% (66.06%)
channel between pairs    12.08 um                            8.41 um
band to the macro halo   364.2 x 96.98 um                    334.8 x 82.39 um
cells over the band      45.9% after routing                 59.8% after routing
west pins (165)          0.59 um apart on average            0.50 um apart on average
=======================  ==================================  ==================================

The core is fixed at that size in the settings, and not derived from a
utilization. A 2:1 core under 59,000 um2 needs at least 65.75% utilization, so
an outline derived from a target of 66% would cross the aim with 1% more
logic, and one derived from 65% (about 59,630 um2) misses it by construction.
A re-synthesis with a little more logic therefore raises the utilization and
leaves the outline where it is. The own utilization check measures the
starting utilization (cells with scan flops, taps and macros over the core,
66.06% on the first layout) and holds it to 66% rounded to a whole percent,
so any figure from 65.5% to 66.5% passes on the fixed core.

With 620 rows the north edge of the core lies 0.036 um off the M4 track grid
for the macros' pins (pitch 0.048 um, offset 0.012 um), which release 1.1
kept by its choice of row count. The floorplan therefore places the macro
row 0.012 um below the north edge, the least shift that puts the pins on the
tracks. The logic band is then 83.39 um deep to the macros, or 82.39 um to
their halo of 1 um, against 97.98 um and 96.98 um in release 1.1. The figures
of this section count to the halo.

Floorplan
---------

The floorplan, power grid, tap, loop cluster, scan strip and clock tree
scripts are those of release 1.1. They take the fixed core from the settings
and derive everything on it by query, as they do on release 1.1's outline, so
the macro row stays one row of eight facing pairs along the north edge with
the outer macros flush with the west and east core edges.

Channels
   The channels between facing macros come to (334.8 - 16 x 16.72) / 8 =
   8.41 um, against 12.08 um. Each macro has its 267 signal pins on M4 along
   the 84 um side that faces the channel, and obstructions on M1 to M4, so
   its nets leave on M3 down the channel (about 233 tracks at 0.036 um) and on
   M5 and M7 over the macros. The channels stay under a hard placement
   blockage, since their rows are too short for taps.

Logic band
   The logic band loses 14.6 um of depth and 29.4 um of width, and its cells
   cover 59.8% of it after routing on the first layout, against 45.9% in the
   revision. The starting utilization of the cells alone over the band is
   53%. The global placement density of 0.62 stays.

Loop cluster
   The region of the loop cluster stays centred at 56.25% of the core width,
   under the line macros, and is sized for its cells at the density of 0.6. It
   ends 5.4 um below the macro band, as in release 1.1. Its cells (about
   11,700 um2) then take x 64.1 to 318.0 um, 254 um of the 334.8 um, against
   214 um of 364.2 um in release 1.1, because the band is shallower. That
   leaves 19.5 um east of the region for the cross-component stage, against
   52.4 um, and 61.4 um to the west for the command decoder, the residual
   buffer and the block sequencer. The cross-component stage's cells and the
   CCP wrappers take about 1,007 um2 with their scan flops, 62% of the east
   zone's 1,626 um2 if they all stood there. The placer spreads about a third
   of them west of the region, and the east zone holds 46% of cells after
   routing on the first layout.

Reference shifter
   The window shifter's wide buses meet the line macros' read data in the
   north half of the loop cluster. That half keeps its density limit of 60%
   during global placement, so that the buses have tracks on M2 to M4 there.
   The same buses now cross a half band of 41.2 um in place of 48.5 um, and
   a cluster 254 um wide in place of 214 um. The congestion map at placement and
   the global route's track use by layer judge it.

Pins
   Each west, east and south pin keeps its edge and its place in the order
   along that edge that the revision's abstract gives. The floorplan scales its
   position from the revision's outline to this one (over the logic band on
   the west and east edges, by 0.8495, and over the core width on the south
   edge, by 0.9193) and puts it on the nearest track of its layer, at least its
   old spacing in tracks (up to two) from its neighbour, so that no two pins
   meet and the order stays. clk stays at the middle of the south edge.

Power grid and IR drop
   The grid keeps its straps and pitches, counted from the core's corner, so
   the smaller block has fewer M8 and M9 straps. The power stays about that
   of the revision on 15% less area, so the drop rises with the power
   density from the revision's 0.75%, and stays far within the 3% limit.

SRAM paths
----------

The macros, their pins, the clock gates and the offset targets are the
revision's. The targets of the SRAM clocks' early offset stay 80 ps at SS and
48 ps at FF. The band is 15% shallower and the core 8% narrower, but the
wider loop cluster pushes the cross-component stage and the residual buffer
further from some of their macros: from the pins of u_mem_ccp0 and
u_mem_ccp1 to the east zone the read data now run 47.5 um and 39.1 um,
against 22.0 um and 9.9 um, and from u_mem_residual4 and u_mem_residual5 to
the west zone 39.0 um and 47.4 um, against 9.9 um and 21.9 um. At about 1 ps
a micrometre on buffered M4 at SS that is within the read budget's hundreds
of picoseconds of margin, so no budget gives a reason to change the
targets.

==================  ==================================================================
SRAM path           budget at 943 ps in the derivative
==================  ==================================================================
read, SS            218 ps access plus 10% is 240 ps, which leaves 943 - 28 - 240 =
                    675 ps (643 ps after the derate) for the wire out of the macro
                    band, at most one mux or adder and the flop's setup, plus the
                    early offset. The read data still leave at the north end of each
                    macro, up to 84 um from the band. The budget leaves out the
                    5% derate on the clock paths that the macro branch and the
                    capturing register do not share, about 31 ps at SS.
write, SS           flop, BIST mux and wire to the macro pin, against a setup of 55
                    ps and the early offset: 943 - 28 - 55 - 80 = 780 ps (743 ps after
                    the derate), less about 31 ps of derate on the clock paths that
                    the launching register and the macro branch do not share.
hold at the macro   hold of 55 ps and 8 ps of uncertainty, less the early offset at
                    FF: 15 ps at 48 ps and 24.6 ps at the own check's lower end of
                    38.4 ps, plus the 5% derate on the clock paths that are not
                    shared, about 17.5 ps at FF (0.05 x 199 + 0.05 x 151): 32.5 ps
                    at 48 ps and 42.1 ps at 38.4 ps, which the flop, the BIST mux
                    and the wire must cover. Hold repair pads the shorter inputs at
                    the channel mouths, where the 5.4 um between the loop cluster and
                    the macro band leaves rows for the buffers.
gate enable         as in the revision: the enable must reach ENA by 943 - 28 - 135 -
                    51 = 729 ps at SS, and its hold is met by construction.
==================  ==================================================================

On the smaller outline the routed offsets come out 0 to 4 ps over the tree
stage's estimates at SS and 6 to 10 ps over them at FF, since the routed tree
wires delay the registers, and with them the register mean, more than the
estimate. The tree stage therefore aims at 77 ps at SS (within 8 ps) and 42
ps at FF (within 4 ps), with floors of 67 ps and 36 ps, so that the routed
offsets land on the targets. The targets of the own clock check are
unchanged. The ECO stage swaps any delay cell that the settings name
(eco_cell_swaps) in a chain whose routed offset leaves the check's window,
and the derivative's settings name none.

The residual unit's clock gate takes its enable from rst_n at the port,
through the input buffer and four cells, against an enable setup of about
85 ps and a gate clock that comes about 190 ps after the edge, near the root.
The tree stage clocks that gate 18 ps late at SS (the least delay that a
cell gives there), as the 833 ps grade does for its port-fed gates. Its
registers, the residual port registers among them, gain 18 ps on their
inputs, and the port skew stays within 5% of the period.

The own clock check judges the routed offsets against 80 ps at SS and 48 ps
at FF with its tolerance of 20% (64 to 96 ps and 38.4 to 57.6 ps), and the
record gives each macro's offsets at SS and FF, its write and read slack at
SS, and hold at FF at its inputs and at its gate's enable. An ICGx5 into the
macro's clk pin gives about 72 ps of slew at SS by its table. The constraints
set no clock-path slew limit, so that slew is held to the sign-off's 60 ps at
TT and the macro's own 227 ps at every corner, and the record gives it at
every macro clock pin at SS, TT and FF.

Power in the test modes
-----------------------

The target of 70.0 mW is that of the workload run. BIST and scan shift are
measured on the derivative's routed netlist at the sign-off's power corner
(TT). BIST is the testbench's own BIST run, read by the sign-off's power check
in a configuration of its own (signoff/ipred_compact_bist.toml, mode bist).
Shift is the own scan shift simulation through all 16 chains, read by
scripts/shift_power.tcl. Both rest on the macro's typical-only view and on
the 1.5 mW added for each macro, so both are estimates.

=============  =========  ===============================================================
mode           power      run (runs/compact-signoff.rst)
=============  =========  ===============================================================
workload       51.88 mW   the sign-off's power check on the workload run
BIST           74.1 mW    the BIST configuration over the first BIST run (1,170 to 3,560
                          ns), 71.9 mW of it in the macros; IR drop 1.15%
scan shift     41.2 mW    ``make REVISION=compact power-shift``, the last 256 cycles of the
                          shift run, 17.2 mW from the cells and 24.0 mW added for the macros
=============  =========  ===============================================================

Checks of the derivative
------------------------

The own utilization and floorplan checks take their targets from the
implementation checked. Release 1.1, the grade and the revision are held to
56% and the frozen outline, and the derivative to 66% and its fixed core.
Each check fails on the other implementation's outline. The locked limits
hold no utilization, and their die goal of at most 69,252 um2 holds for the
derivative too. The derivative's own goal of at most 59,000 um2 stands in its
sign-off configuration, with its power goal of at most 70.0 mW.

If three different, well-founded attempts at the fixed core fail to close,
the derivative is released at the smallest 2:1 core that closes, and the miss
stays listed with that figure and what limits it.


Floorplan
=========

The floorplan script derives the outline from the synthesized netlist: a 2:1
core at 56% starting utilization of cells, taps and macros, with the scan
flops in place of the plain flops, and with the macro row across the whole
core width. The outline is fixed at RTL freeze, which is declared at commit
1a7c77a. The frozen outline is given at the end of this section. The first table is
the plan's estimate. The flops that this specification names come to about
16,500 (stores, both reference copies, macro interfaces and ports), so the
logic was taken as about 9,000 um2 at 50,000 cells.

.. list-table:: First estimate
   :header-rows: 1
   :widths: 24 76

   * - item
     - value
   * - macros
     - 16 x ``fakeram_256x128`` of 16.72 x 84.0 um, 22,472 um2
   * - logic
     - 50,000 cells, about 9,000 um2
   * - core
     - about 56,000 um2, 335 x 167 um (2:1), 56% utilization (cells and macros over core)
   * - macro band
     - one row of 16 along the north edge, 84 um deep
   * - orientation
     - MX and R180 only, so clk, ce_in, we_in and addr_in face south to the logic
   * - pairs
     - 8 pairs, the two macros of a pair facing each other across a channel, backs of
       neighboring pairs abutting, outer macros flush with the core edge
   * - channel
     - about 8.4 um ((335 - 16 x 16.72) / 8), routing only (hard placement blockage)
   * - macro order, west to east
     - residual 0 to 5, luma line 0 to 2, chroma line 0 to 2, CCP 0 to 3
   * - logic band
     - about 335 x 83 um below the macro band
   * - loop cluster
     - neighbor stores, reference builder, window shifter, lanes, weighting and
       reconstruction as one region below the line macros, centred at 56% of the core
       width and sized for a cell density of 0.6, with the density over its northern half,
       where the shifter meets the line macros, limited to 60%
   * - pins
     - cmd\_, res\_ and rst_n on the west edge and pix\_ on the east edge, on M4 within
       the logic band. Scan, BIST and test pins on the south edge on M5, with clk at the
       middle of that edge
   * - power grid
     - M1 and M2 follow-pin rails, M5 and M6 straps, M8 and M9 straps over the whole block
       (the M9 straps are the supply pins), M5 straps of a macro grid across the macros'
       M4 pins, coarse strap pitch over the macro band
   * - IR drop
     - static, within 3% of each rail, with 1.5 mW a macro
   * - SRAM clock
     - macro clock pins on the register tree, early offset about 50 ps at FF (90 ps at SS)

The synthesis of commit 2fd3c79 first replaced the estimate here. Its logic
is about 1.5 times the estimated area, so the core grew and the
channels widened, because the macro row spans the whole core width with its
outer macros flush. The RTL of commit 97d79a3 synthesizes to fewer cells, and
the outline shrinks with it. From commit f851efd on, the core is sized with
the scan flops and an estimate of the taps, which the earlier outlines left
out (they stood at 58.8% by that measure). The column of 1a7c77a is the
frozen outline.

.. list-table:: Outline derived from synthesis
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - 2fd3c79
     - 97d79a3
     - 1a7c77a, frozen
   * - cells, flops
     - 105,011, 22,123
     - 92,641, 22,230
     - 93,836, 22,308
   * - synthesized area with macros
     - 35,803 um2
     - 34,775 um2
     - 34,878 um2
   * - cell footprints and macros, as the floorplan sums them
     - 36,260 um2
     - 35,232 um2
     - 36,961 um2 with scan flops, taps estimated at 183 um2
   * - core (2:1)
     - 359.856 x 179.820 um
     - 354.672 x 177.660 um
     - 364.176 x 181.980 um, 66,273 um2
   * - die (2.7 um margin)
     - 365.256 x 185.220 um
     - 360.072 x 183.060 um
     - 369.576 x 187.380 um, 69,251 um2
   * - starting utilization
     - 56.0% of synthesized cells
     - 55.9% of synthesized cells
     - 56.0% with scan flops and taps
   * - channel ((core width - 16 x 16.72) / 8)
     - 11.54 um
     - 10.89 um
     - 12.08 um
   * - logic band below the macros
     - 359.9 x 95.8 um
     - 354.7 x 93.7 um
     - 364.2 x 97.0 um
   * - loop cluster region
     - x 95.0 to 315.2 um
     - x 97.0 to 307.4 um
     - x 100.6 to 314.5 um, 5.4 um below the macro band
   * - setup WNS at SS after placement
     - -143.7 ps
     - -14.7 ps
     - -22.5 ps

The channel width follows from the core width, so it moves with the logic area
until RTL freeze. The core height is the row count nearest the target at which
the north-flush macros have their M4 pins on the M4 tracks.

The next table gives the synthesis of 1a7c77a by unit.
``python3 scripts/unit_size.py build/flow/synth/ipred.v`` prints it for the
netlist of ``make synth``, which is that of the patched RTL, and sums the cell
areas of the slow-corner LVT and RVT Liberty files and the macro's Liberty
file. The netlist is flat, so a cell is counted with a unit when its instance
name starts with that unit's instance (``u_neighbor_store``, for example).
Synthesis leaves most combinational cells of the smaller units unnamed at the
top level, so the top-level row holds them. The two columns by fanout count
each unnamed cell with the unit whose named cells it reaches first, which puts
the cells that drive the macro pins, the BIST muxes among them, with the SRAM
wrappers. The SRAM wrapper area is that of the 16 macros. The totals are those
of synthesis. The sign-off size check reports 93,820 cells, which is the same
count without the 16 macros.

==========================  ======  ======  ==========  ===============  ====================
unit                        cells   flops   area (um2)  cells by fanout  area by fanout (um2)
==========================  ======  ======  ==========  ===============  ====================
command decoder                451     445       131.3              985                 170.0
block sequencer                346     343       100.8            1,182                 167.9
neighbor store              19,173   8,485     3,473.9           19,241               3,477.7
reference builder           30,326   6,910     3,962.3           30,529               3,976.2
angular predictor           24,684   2,140     2,773.0           24,821               2,779.1
cross-component              1,589   1,577       463.0            5,849                 867.5
residual buffer              1,512   1,503       440.7            3,907                 642.9
reconstruction               1,746     432       231.7            2,281                 278.7
memory BIST                    357     357       104.1            2,940                 312.4
SRAM wrappers (16)              16       0    22,015.1            1,906              22,164.2
unit clock gates (10)           10       0         2.6               43                   5.4
test clock mux                   2       0         0.2                2                   0.2
top level (no unit prefix)  13,624     116     1,179.2              150                  35.6
total                       93,836  22,308    34,877.9           93,836              34,877.9
==========================  ======  ======  ==========  ===============  ====================

The first estimate gave totals only, with no figure for a unit. Against it,
synthesis has 88% more cells (93,836 against 50,000), 35% more flops (22,308
against about 16,500) and 43% more logic area (12,863 um2 without the macros
against about 9,000 um2), so only the cell count is off by more than half.
Nearly all of the excess lies in the neighbor store, the reference builder and
the angular predictor, which hold 74,591 cells but only 17,535 flops, because
every sample of their register arrays passes through wide muxes (the store
read port, the load, bypass and substitution paths into both reference
copies, and the window and tap select of the lanes) and the predictor adds
the filter and blend adders of the eight lanes and the weighting stage (2,336
full-adder cells). The area grows less than the count because most of these
extra cells are small two-input gates and inverters, so the average logic cell
is 0.137 um2 against the 0.18 um2 that the estimate assumed.

::

   north | res res | res res | res res | luL luL | luL chL | chL chL | ccp ccp | ccp ccp |
         |-------------------------------------------------------------------------------|
   west  | cmd, res |  seq | neighbor stores, reference array, window, | cross-  | pix | east
   cmd_  | residual |      | lanes, weighting, reconstruction          | compo-  | out | pix_
   res_  | buffer   |      | (loop cluster region)                     | nent    |     |
   south |            scan, BIST status, clk and scan_clk at the centre                 |

The residual macros sit at the west end next to the res\_ pins, the line macros
in the middle above the loop cluster region, and the CCP macros
toward the east next to the cross-component stage. The macro pins of the ASAP7
macro lie on one long side, with clk, ce_in, we_in and addr_in at one end, so
MX and R180 put those pins at the south end of each macro, next to the logic.
The read data then leaves at the north end, which is why the read path is
budgeted for up to 84 um of wire. The channels are too narrow for rows with
taps, so they carry routing only, and the macro nets also leave over the macros
on M5 to M7. Signals are routed on M1 to M7, and M8 and M9 carry only power.
The clock enters at the south centre.

The placers keep every cell that is not a member of the loop cluster out of
its region. The region therefore ends 5.4 um below the macro band, so that
the BIST muxes and the BIST flops of the line macros can stand under their
pins, and it is removed after placement, before the clock tree is built. The
clock mux is fixed beside the clk pin, and the boundary flops of rst_n,
bist_mode and bist_start beside their pins. Each scan chain's scan_in and
scan_out stand on the south edge under the chain's sixteenth of the core
width, since the chains are stitched in vertical strips from west to east.

The RTL is frozen at commit 1a7c77a. The frozen outline is a core of
364.176 x 181.980 um (66,273 um2) inside a die of 369.576 x 187.380 um
(69,251 um2), at 56.0% starting utilization. After freeze, an RTL change
needs a reason from a report, a review finding or a failing test, and is a
patch in eco/. make applies every patch of eco/ to a copy of rtl/
(mk/eco_rtl.mk), and every implementation is synthesized from that copy and
laid out anew. Release 1.1 is laid out on the frozen outline (``core_fixed``
in flow/settings/floorplan.tcl) with every signal pin where views/ipred.lef
has it (``pin_reference``), and its views come from the routed layout after
the ECO stage.


Verification
============

The reference model reads a command and residual stream and writes the expected
pix\_ beats, and it checks every block's reference array against one built from
a full picture store. The self-checking testbench is written from this
specification and *Mendozite-IPRED interface*, compares every pix\_ beat with the
model, and reads its cases from ``tests/cases/``. Its runs print these figures:

.. list-table::
   :header-rows: 1
   :widths: 22 12 50 16

   * - figure
     - run
     - measured
     - target
   * - samples_per_cycle
     - workload
     - output samples over (last pix_valid cycle - first command handshake cycle + 1)
     - at least 2.817
   * - cu64_cycles
     - cu64
     - the largest (last - first + 1) over the luma beats of each 64x64 one-direction CU,
       back to back with vertical-class modes
     - at most 512
   * - dt_loop_cycles
     - dt
     - the largest loop interval of section Derived-tree loop over all derived-tree block
       transitions
     - at most 11
   * - bist_macros_passed
     - bist
     - macros whose March C- run passed
     - 16

=========  ===========================================================================
run        covers
=========  ===========================================================================
smoke      a short stream of every block kind, every field of every beat
modes      every luma mode with IPF off and on, and every chroma mode, at 8 and 10
           bits, blocks from 4x4 to 64x64, picture and CTU edges
dt         all six derived-tree splits at 16, 32 and 64, blocks with coded-block
           flag 0, residuals ahead and last residuals that come last,
           dt_loop_cycles
sawp       SAWP over all 56 partitions, direction pairs with negative angles
tscpm      TSCPM with derived-tree owners and every kind of chroma-only node, partial
           CTUs at the picture edges
cu64       six back-to-back 64x64 one-direction CUs, cu64_cycles
workload   an intra region of eight 64x64 CTUs with random splits down to 4x4, every
           tool, residuals offered every cycle, samples_per_cycle and the activity
           for power
stalls     random gaps on cmd_valid and res_valid, residuals ahead of and behind
           their commands
reset      four resets in mid-traffic at the minimum length, with a transfer in the
           first reset cycle, one reset while a gated unit holds state, and the first
           cycle after each reset (segments reset_a and reset_b)
bist       traffic with a test_mode freeze in mid-traffic (segment bist_a), ten BIST
           runs (whole, restarted, stopped by a reset, stopped by bist_mode falling
           early, late and in the last cycle that stops a run, and entered again without a start,
           bist_start falling and rising with bist_mode), reset, traffic again
           (bist_b), bist_macros_passed, and a stuck bit in the macro model that must
           fail
config     configuration changes with blocks in flight, illegal values and dropped
           packets, the widest picture at CTU 32
narrow     pictures one and two CTUs wide at each CTU size
=========  ===========================================================================

The widest picture is run at CTU 32 only, where the line SRAM words of the last
CTU of a row (765 to 767) are written and read back. Pictures 8,192 wide at CTU
64 and 128 are not in the cases, since each further CTU row costs about 110,000
or 209,000 beats. The dt and workload runs offer a residual beat in every
cycle, so the residuals run ahead until the buffer holds exactly 1,536 beats
and res_ready falls. Only in the first cycles of a run is a beat's residual
not yet accepted.

The unit benches (``make unit``) check the residual buffer, filled to exactly
1,536 beats, the memory BIST, the SRAM wrapper, the clock gate and clock mux,
and the prediction datapath against the model's vectors. They read the
release's RTL, the copy of rtl/ with the patches of eco/ applied. The project's own
scripts add a scan shift simulation through all 16 chains on
the final netlist, a four-state simulation in which no control output is
unknown after reset, the SLVT share (at most 25% of cells), the utilization,
and clock slew and skew where the constraints limit them.

Case files
----------

The model's generator writes each case NAME into ``tests/cases/`` as five files
of one hexadecimal value a line. The first line of every file is a comment that
names the generator, which ``$readmemh`` skips.

=================  ==============================================================
file               content
=================  ==============================================================
``NAME.cmd.hex``   one 64-bit command word a line (16 digits), in the order sent
``NAME.res.hex``   one 96-bit residual beat a line (24 digits)
``NAME.pix.hex``   one expected beat a line, 110 bits in 28 digits (top 2 bits 0)
``NAME.len.hex``   four 32-bit counts (8 digits each): command words, residual
                   beats, pix beats, blocks
``NAME.blk.hex``   one 32-bit line (8 digits) per block, in output order
=================  ==============================================================

=============  ===========  =====================================================
expected beat  field        meaning
=============  ===========  =====================================================
[109:108]      pix_comp     0 Y, 1 Cb, 2 Cr
[107:95]       pix_x        position of sample 0
[94:82]        pix_y
[81]           pix_shape    1 for two rows of 4
[80]           pix_last     last beat of the block
[79:0]         pix_data     sample k in bits [10k+9 : 10k]
=============  ===========  =====================================================

=============  =================================================================
block line     field
=============  =================================================================
[31:28]        kind: 0 luma block of a CU without derived tree, 1 luma block of
               a derived-tree CU, 2 chroma block
[27:26]        component
[25:23]        log2 of the block width in its component
[22:20]        log2 of the block height
[19:18]        derived-tree block index
[17]           coded-block flag (0: the block has no residual beats)
[16]           0
[15:0]         beats in the block
=============  =================================================================



Known risks
===========

* Sixteen macros at 56% leave thin channels. Each carries the nets of two facing
  macros, so the macro nets also leave over the macros on M5 to M7, the straps
  over the band are coarse, and global-route overflow at the channel mouths is
  checked on every layout.
* Every SRAM read carries the 218 ps access on a typical-only view, the wire out
  of the macro band and at most one mux or adder, and every macro input carries
  the BIST mux. Both budgets above rest on the early offset of the macro clock,
  which the clock tree must deliver at SS and FF.
* The window shifter feeds every lane's taps from the reference array and sits
  between the line macros and the lanes, where congestion is expected. Its
  region has a density limit.
* The derived-tree loop ties reconstruction, the reference write, window
  selection and filtering into one loop against a bound of 11 cycles. More
  pipelining cannot break it, because every register added inside the loop adds
  a cycle to the interval. The plan's 8 cycles became 10 for every mode, so one
  register is left to spend inside the loop.
