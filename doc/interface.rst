=========================
Mendozite-IPRED interface
=========================

``ipred`` has three streams. Commands come in from the entropy decoder on
cmd\_, residuals come in from the inverse transform on res\_, and reconstructed
samples go out to deblocking on pix\_. Both inputs use a valid and ready
handshake, and pix\_ has no back-pressure. There is no register port, since the
configuration arrives as packets in the command stream, and there is no error
port, so every illegal value is read as a legal one by the rules below. This
document gives everything that you see at the ports. The function behind them
is in *Mendozite-IPRED specification*.


Ports
=====

Every output comes straight from a flop. cmd_data, res_data, bist_mode and
bist_start are registered at the boundary before use. rst_n, cmd_valid and
res_valid have boundary registers too, but they also drive these gates and
flops directly:

=========  ===============================================================
input      drives directly
=========  ===============================================================
rst_n      the D inputs of the cmd_ready and res_ready flops, and, with the
           internal reset, the enables of the clock gates of the command
           unit and the residual unit
cmd_valid  the enable of the command unit's clock gate
res_valid  the enable of the clock gate of the res\_ port register
=========  ===============================================================

These are the block's tightest input paths. They have the budgets of the
specification's limits and no more (*Mendozite-IPRED specification*, section
Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 8 65

   * - port
     - dir
     - width
     - edge
     - use
   * - clk
     - in
     - 1
     - south
     - main clock, 943 ps
   * - rst_n
     - in
     - 1
     - west
     - synchronous reset, active low, from the core's reset controller
   * - cmd_valid
     - in
     - 1
     - west
     - command word offered
   * - cmd_ready
     - out
     - 1
     - west
     - command word can be taken
   * - cmd_data
     - in
     - 64
     - west
     - command word, section Command packets
   * - res_valid
     - in
     - 1
     - west
     - residual beat offered
   * - res_ready
     - out
     - 1
     - west
     - residual beat can be taken
   * - res_data
     - in
     - 96
     - west
     - eight residuals, residual k in bits [12k+11 : 12k], two's complement
   * - pix_valid
     - out
     - 1
     - east
     - reconstructed beat, taken by deblocking in every cycle in which it is 1
   * - pix_data
     - out
     - 80
     - east
     - eight reconstructed samples, sample k in bits [10k+9 : 10k]
   * - pix_comp
     - out
     - 2
     - east
     - component of the beat, 0 Y, 1 Cb, 2 Cr
   * - pix_x, pix_y
     - out
     - 13, 13
     - east
     - position of the beat's sample 0 in that component's samples
   * - pix_shape
     - out
     - 1
     - east
     - 1 when the beat is two rows of 4
   * - pix_last
     - out
     - 1
     - east
     - 1 on the last beat of a block
   * - scan_clk
     - in
     - 1
     - south
     - test clock, 10 ns, shift only
   * - test_mode
     - in
     - 1
     - south
     - selects scan_clk through the clock mux
   * - scan_en
     - in
     - 1
     - south
     - shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs, 0 in the RTL and connected by scan insertion
   * - bist_mode
     - in
     - 1
     - south
     - selects the BIST side of every SRAM wrapper
   * - bist_start
     - in
     - 1
     - south
     - a rising edge starts a BIST run
   * - bist_done
     - out
     - 1
     - south
     - the last BIST run has finished
   * - bist_fail
     - out
     - 16
     - south
     - one sticky fail bit per macro, in the order of *Mendozite-IPRED specification*,
       section Memory BIST


Handshakes
==========

A transfer takes place at every rising edge of clk at which valid and ready are
both 1, on cmd\_ and on res\_ alike. The block places no other rule on valid.
You may lower valid without a transfer, and change the data while ready is 0.
Each transfer carries one command word or one residual beat.

cmd_ready is 1 whenever the command skid buffer has room and the block is
neither in reset nor in BIST. res_ready is 1 whenever the residual buffer has
room for the beat that res_ready may still admit and one more, whatever the
commands do, so it can be 0 for a cycle with one place left. It is also 0 in
reset and in BIST. Both come from flops. The residual buffer holds exactly
1,536 beats, so residuals can run exactly 1,536 beats ahead of reconstruction.
The command skid buffer keeps entries in hand in the same way, and its depth is
not part of this specification.

When the residual buffer is full, res_ready stays 0 until reconstruction takes
a beat, and rises in the cycle after. Reconstruction takes beats only for the
blocks of commands that have arrived, so never hold commands back until
res_ready is 1. cmd_ready does not depend on the residual buffer.

pix_valid is 1 in each cycle that carries a reconstructed beat. Deblocking
takes every beat, and there is no ready.

The timing between the two input streams is free. Residuals may arrive ahead
of their commands or behind them, and the outcome is the same. The cycles in
which pix\_ beats appear depend on both inputs, but their order and values
never do.


Command packets
===============

A command is a configuration packet, a CU (two words) or a chroma-only node
(one word). Bits [63:60] of every word give the packet type. Bits that no table
lists are ignored, and you should send them as 0.

=======  ======================================================
type     packet
=======  ======================================================
0        configuration, starts a new picture
1        CU word 0, must be followed by type 2
2        CU word 1
3        chroma-only node
4 to 15  dropped
=======  ======================================================

Configuration (type 0)
----------------------

==========  ==============  ===============================================
bits        field           meaning
==========  ==============  ===============================================
[59]        bit_depth_10    1 for 10-bit samples, 0 for 8-bit
[58:57]     ctu_size        0 for 32, 1 for 64, 2 for 128
[56:43]     pic_width       picture width in luma samples
[42:29]     pic_height      picture height in luma samples
[28]        ipf_en          IPF allowed
[27]        sawp_en         SAWP allowed
[26]        tscpm_en        TSCPM allowed
[25]        dt_en           derived tree allowed
[24]        eipm_en         extended modes 33 to 65 allowed
==========  ==============  ===============================================

A configuration packet waits in the command decoder until every block before
it has left on pix\_, and then loads the configuration and clears the picture
state. Every picture must begin with one, except that the first picture after
a reset may use the values after reset: 10-bit, CTU 64, 3840 x 2160 and every
tool disabled.

CU word 0 (type 1)
------------------

==========  ==============  ===============================================
bits        field           meaning
==========  ==============  ===============================================
[59:49]     x0 / 4          luma position of the CU
[48:38]     y0 / 4
[37:35]     log2(W) - 2     0 to 4 for W = 4 to 64
[34:32]     log2(H) - 2     0 to 4 for H = 4 to 64
[31:29]     dt_split        0 none, 1 2NxhN, 2 2NxnU, 3 2NxnD, 4 hNx2N, 5 nLx2N,
                            6 nRx2N
[28]        has_chroma      the CU is its own chroma owner
[27]        ipf_flag        IPF requested
[26]        sawp_flag       SAWP requested
[25:20]     sawp_partition  0 to 55
[19:16]     cbf_luma        bit i is the coded-block flag of luma block i
[15]        cbf_cb          coded-block flag of the Cb block
[14]        cbf_cr          coded-block flag of the Cr block
[13:11]     chroma_mode     0 DM, 1 DC, 2 horizontal, 3 vertical, 4 bilinear,
                            5 TSCPM
==========  ==============  ===============================================

CU word 1 (type 2)
------------------

==========  ==============  ===============================================
bits        field           meaning
==========  ==============  ===============================================
[59:53]     mode0           luma mode, SAWP direction A
[52:46]     mode1           second mode of a derived-tree CU, or SAWP
                            direction B
[45:39]     mode2           mode of derived-tree block 2 (splits 1 and 4)
[38:32]     mode3           mode of derived-tree block 3 (splits 1 and 4)
==========  ==============  ===============================================

Which luma block takes which mode is given in *Mendozite-IPRED specification*,
section Derived-tree CUs.

Chroma-only node (type 3)
-------------------------

==========  ==============  ===============================================
bits        field           meaning
==========  ==============  ===============================================
[59:49]     x0 / 4          luma position of the node
[48:38]     y0 / 4
[37:35]     log2(W) - 2     1 to 3 for a node 8 to 32 wide
[34:32]     log2(H) - 2     1 to 3 for a node 8 to 32 high
[31:29]     chroma_mode     as in CU word 0
[28]        cbf_cb          coded-block flag of the Cb block
[27]        cbf_cr          coded-block flag of the Cr block
[26:20]     dm_mode         the luma mode that DM refers to
==========  ==============  ===============================================

The packet closes the chroma-only node that the CUs without chroma before it
opened, and its two chroma blocks follow their luma at once.


Illegal values
==============

The command decoder reads every illegal value as a legal one, and the reference
model applies the same rules in the same order. Sizes are legalized first, then
luma modes, then dt_split, then SAWP and IPF.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - field
     - read as
   * - pic_width, pic_height
     - rounded down to a multiple of 8, then clamped to [8, 8192]
   * - ctu_size = 3
     - 64
   * - CU log2(W) - 2, log2(H) - 2 of 5 to 7
     - 4 (64 samples)
   * - node log2(W) - 2, log2(H) - 2
     - clamped to 1 to 3, so 0 is read as 8 and 5 to 7 as 32
   * - mode0 to mode3, dm_mode
     - 0 (DC) when above 65, or in 33 to 65 with eipm_en = 0
   * - dt_split
     - 0 when it is 7, when dt_en = 0, or when W or H, after the size legalization, is not
       in {16, 32, 64}
   * - sawp_partition of 56 to 63
     - 0
   * - SAWP
     - on only when sawp_en and sawp_flag are 1, dt_split is 0, W >= 8, H >= 8, and mode0
       and mode1 are both angular (3 to 65), all after legalization. Otherwise the CU
       uses mode0 alone.
   * - IPF
     - on for the CU's luma blocks only when ipf_en and ipf_flag are 1 and SAWP is off
   * - has_chroma
     - 0 when W < 8 or H < 8
   * - chroma_mode
     - 0 (DM) when it is 6 or 7, or 5 with tscpm_en = 0
   * - CU word 0 followed by anything but CU word 1
     - word 0 is dropped, and the packet after it is decoded normally
   * - CU word 1 without a word 0 before it
     - dropped
   * - types 4 to 15
     - dropped

A dropped packet is not a CU, so it neither opens nor closes a chroma-only node.


Residual stream
===============

Residual beats arrive in the block and beat order of *Mendozite-IPRED
specification*, section Blocks and beats, with no beats for a block whose
coded-block flag is 0. Such a block uses a residual of 0. Residual k of a beat
meets predicted sample k. A residual is 12 bits, two's complement, and the sum
is clipped to the bit depth.

The residual buffer holds up to 1,536 beats. Residuals are accepted ahead of
their commands until it is full, and they are consumed in order. A block whose
residuals have not arrived waits at reconstruction, where up to six of its
predicted beats are held until their residuals arrive. Nothing is dropped, and the
block does not realign the stream. If you leave a command out, or a CU word 0
is dropped, leave out its residuals too, or they are taken as the residuals of
the blocks that follow.


Reconstructed samples
=====================

pix\_ carries one beat a cycle at most, in block and beat order. A block at
least 8 wide gives row segments of 8 (pix_shape = 0), sample k at (pix_x + k,
pix_y). A block 4 wide gives two rows of 4 (pix_shape = 1), samples 0 to 3 at
(pix_x .. pix_x + 3, pix_y) and samples 4 to 7 at (pix_x .. pix_x + 3, pix_y +
1). pix_x and pix_y are picture coordinates in the beat's own component, so
chroma positions are in chroma samples. pix_x is a multiple of 4 but not always
of 8, since some 8-wide luma CUs of chroma-only nodes start at an x of 4 mod 8.
pix_last is 1 on the last beat of each block. In 8-bit pictures the samples stay
below 256, in the low bits of each 10-bit field.

While pix_valid is 0, pix_data, pix_comp, pix_x, pix_y, pix_shape and pix_last
hold the values of the last beat. After reset they are all 0. The beats of one
block need not leave in consecutive cycles.

The fixed depth from reconstruction to pix\_ (``PIX_DEPTH``) and the loop and
throughput figures measured at these ports are defined in *Mendozite-IPRED
specification*, sections Pipeline and Verification.


Reset
=====

rst_n is synchronous to clk and active low. Hold it low for at least 4 cycles.
In the table, cycle k is the cycle at whose end rst_n is first sampled 0, and
cycle m is the cycle at whose end it is first sampled 1 again, so m >= k + 4.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - cycle
     - cmd_ready, res_ready
     - pix\_
   * - k
     - as before. A transfer at the end of this cycle is void.
     - as before
   * - k+1
     - 0
     - may still carry a beat, the last correct beat before the reset
   * - k+2 to m+1
     - 0
     - pix_valid 0, fields 0
   * - m+2 on
     - 1 where the buffers have room and bist_mode is 0, so the first transfer can
       complete at the end of cycle m+2
     - follows the new traffic

The internal reset holds the logic from cycle k+1 to cycle m, so no port accepts
a transfer while the logic behind it is in reset. A reset clears every control
register. The configuration returns to its reset values, everything in flight is
lost, bist_done and bist_fail return to 0, and a BIST run in progress stops. The
traffic after a reset starts a new picture. The SRAM contents are not cleared,
but no word is read before the new traffic writes it.

From any state at power-on, cmd_ready and res_ready are known from cycle k+1,
and pix_valid, the pix\_ fields, bist_done and bist_fail from cycle k+2. This
holds in a four-state gate-level simulation that starts every register
unknown from release 1.1 on. In release 1.0 such a simulation shows cmd_ready
and res_ready unknown in cycle k+1 (the block settles from any two-valued
state), and they are known from cycle k+2. scan_out is not fixed in func. A reset
does not end BIST mode. If bist_mode is 1, cmd_ready, res_ready and pix_valid
stay 0 through the reset and after it, cycle m+2 included, until bist_mode
falls. A bist_start that is still 1 when the reset ends, with bist_mode 1,
starts a run as if it had risen in cycle m, so bist_done rises in cycle
m+2,565.


Modes and BIST
==============

=======  =========  =======  =========  =======  ==============================
mode     test_mode  scan_en  bist_mode  rst_n    clock
=======  =========  =======  =========  =======  ==============================
func     0          0        0          free     clk
bist     0          0        1          free     clk
shift    1          1        0          1        scan_clk
=======  =========  =======  =========  =======  ==============================

Raise bist_mode only when the block is idle, that is with no command, residual
or beat in flight, and with cmd_valid and res_valid low. bist_mode and
bist_start are registered at the boundary, and every SRAM wrapper takes the
BIST side of its mux while the registered bist_mode is 1. Raise bist_start
only while bist_mode is 1. It may rise in the same cycle as bist_mode. Its
rising edge starts March C- on all sixteen
macros, and a rising edge during a run restarts it. In the table, cycle b is
the cycle at whose end bist_mode is first sampled 1, cycle s the one at whose
end bist_start is first sampled 1, and cycle f the one at whose end bist_mode
is first sampled 0 again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - outputs
   * - b+2 to f+1
     - cmd_ready, res_ready and pix_valid 0
   * - s+2
     - bist_done and bist_fail 0
   * - s+2,565
     - bist_done 1, and bist_fail[i] is 1 if macro i had a mismatch in the run
   * - f+2 on
     - cmd_ready and res_ready 1 where the buffers have room

bist_done and bist_fail hold between runs, and a bist_fail bit holds until the
next start or a reset. If bist_mode falls during a run, the
run stops without bist_done.
A fall stops the run up to f = s+2,563. A fall at s+2,564 comes too late, and
the run completes with bist_done at s+2,565.

A run leaves every macro holding the March background. After bist_mode falls,
cmd_ready and res_ready may return to 1, but you must assert a reset before any
traffic.

In shift, scan_clk drives every register through the clock mux, scan_en is 1
and rst_n is held at 1. scan_in and scan_out carry the 16 chains, balanced to
within one flop. The data inverts at every flop of a chain. The chains' order
and lengths come from the layout and are given in *Mendozite-IPRED
integration*. Outside shift, scan_out is driven by the last flop of each chain
and carries no function.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - a configuration packet with blocks in flight
     - it waits until every block before it has left on pix\_, and the commands after it
       wait behind it. cmd_ready falls when the skid buffer fills. Residuals are still
       accepted. Blocks before it use the old configuration and blocks after it the new one.
   * - residuals ahead of their command
     - accepted while the residual buffer has room, up to 1,536 beats, and consumed in
       order. With the buffer full, res_ready stays 0 until reconstruction takes a beat,
       which needs the command of that beat's block.
   * - residuals behind their command
     - the block waits at reconstruction. Nothing is dropped.
   * - the command skid buffer is full
     - cmd_ready is 0, and the words offered wait
   * - a CU word 0 without a word 1
     - word 0 is dropped, and the next packet is decoded normally. A second word 0 starts
       a new CU, and a configuration packet takes effect as usual. A word 0 does nothing
       until the next packet arrives, so a word 0 at the end of a stream is never
       executed.
   * - a configuration packet while a chroma-only node is open
     - the node is closed without chroma, and the new picture starts clean
   * - a CU word 1 without a word 0
     - dropped
   * - BIST entry
     - only when idle. cmd_ready, res_ready and pix_valid are forced to 0 while bist_mode
       is 1, and a reset must follow. If bist_mode rises with anything in flight, that work
       is lost, nothing leaves on pix\_ while bist_mode is 1 (the pix\_ fields may still
       change), and the reset clears the rest.
   * - a reset during a transfer
     - a transfer at the end of the cycle in which rst_n is first sampled 0 is void, as is
       everything in flight. The first transfer after the reset can complete in the second
       cycle after rst_n is first sampled 1.
   * - a reset during a BIST run
     - the run stops, bist_done and bist_fail return to 0, and the macros hold whatever the
       run had written
   * - a TSCPM chroma block and the CCP halves
     - each chroma owner's luma is written to one half of the CCP buffer, alternating by
       owner. A TSCPM block waits until its owner's luma is completely written. The next
       owner's luma goes to the other half, and the half after that is reused only after
       the owner's chroma has been predicted, so no half is written while a TSCPM block
       reads it. The order is fixed by the block order.
   * - the line SRAM write and read at a CTU transition
     - the finished CTU's bottom row is written first and the new CTU's row above is read
       after the write completes. In pictures one or two CTUs wide the read then returns
       the words just written.
   * - a residual write and read on one macro
     - the write goes first, and the reader takes the other of its next two beats. In a
       stall-free stream res_ready stays 1 and reconstruction has no bubble.
   * - the bypass and the reference copy in use
     - the bypass writes only the copy of the next block, whose first beat is issued after
       the last bypass write. The copy in use does not change.


Streams outside this specification
==================================

The block does not check these, and the reference model refuses them. For them
the outcome at pix\_ is not specified:

* a CU or chroma-only node that reaches past the picture's edge or crosses a
  CTU boundary, so that a CU is never larger than the CTU,
* CUs that do not tile the picture in a legal decoding order. A legal CTU is
  split into CUs of 4 to 64 luma samples a side by quad splits of square nodes
  and by binary and extended quad-tree splits, its CUs come in the tree's
  depth-first order, and every CU narrower or lower than 8 lies inside a
  chroma-only node. Every picture starts at CTU (0, 0) and goes through its
  CTUs in raster order without skipping one, though it may end early at the
  next configuration packet.
* a chroma-only node packet with no open node, with a position other than the
  node's origin, or outside the current CTU,
* a CU with chroma (after legalization) that arrives while a chroma-only node is
  open,
* a picture that does not begin with a configuration packet, other than the
  first picture after a reset,
* fewer residual beats than the blocks' coded-block flags call for, or beats
  left over after the last command.
