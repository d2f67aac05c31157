Beats that wait at reconstruction: the layouts of every implementation
======================================================================

``eco/wait_for_residual.patch`` lets the block sequencer issue a coded
block's beats up to six residuals ahead and holds the beats that arrive
before their residual in a six-entry queue at reconstruction, so a
derived-tree block whose last residual comes last is followed in 10 cycles
(16 before). It changes the RTL of every implementation, so each was laid out
again from the synthesis of its patched copy, with the settings of
``runs/mended-layouts.rst`` unless this record says otherwise. Figures are
the flow's own (setup at SS with scan flops, clock gates, 5% derates and the
uncertainty, hold at FF). All runs used 8 threads.

First synthesis of the patch
----------------------------

Release 1.1 from the first version of the patch placed at -22.1 ps, against
+18.7 ps before, and its worst path was new::

    u_reconstruction.wait_count[1]  ->  AND3 (queue not empty)  ->  head slot select
      ->  descriptor cbf lookup  ->  BUFx6f, fanout 32  ->  residual zeroing
      ->  12-bit add and clip  ->  rec_data[20]           arrival 900.7 ps, slack -22.1 ps

The queue's occupancy count decoded the head select, and the coded-block flag
of the head beat, looked up through that select, zeroed the residual ahead
of the adder. In the second version the queue keeps its not-empty state in
a flop of its own, each queued beat carries its block's flag, and the flag
selects between the clipped sum and the predicted sample after the adder.
That layout and the revision's, already in routing and tree building, were
stopped. Every figure below is from the second version (commit b34bc9a).

Layouts
-------

================================  ============  ============  ============  ============
figure                            release 1.1   833 ps grade  revision      derivative
================================  ============  ============  ============  ============
cells after synthesis             96,473        94,058        100,270       100,270
utilization at the floorplan      56.61%        56.36%        56.97%        67.34%
placed setup                      -284.0 ps     -15.5 ps      -20.7 ps      -55.3 ps
placed global route overflow      5             3             1             1
setup after the tree              -9.3 ps       +0.3 ps       +17.1 ps      +16.9 ps
routed setup / hold               +15.9 / 10.1  +4.5 / 10.1   +2.9 / 10.2   +4.2 / 10.2
router violations, routed         0             0             0             0
after the scripted ECO            +15.7 / 10.1  +4.4 / 12.8   +2.5 / 10.2   +3.7 / 12.9
================================  ============  ============  ============  ============

The utilization at the floorplan is that of the own check ``check-util``
(synthesized cells with their scan flops and taps, and the macros, over the
core). Every abstract came out byte for byte equal to the committed one, so
outline, pins and pin order are those of the releases; the timing models were
written again.

Release 1.1 placed at -284.0 ps (TNS -12.2 ns), far beyond the flow's working
target of 5% of the period. The worst path ran from the reference builder's
state register (load done) through the block sequencer's activation to the
mode table lookup of ``blk_mode_entry``, and 390 ps of it were in a chain of
slew repair buffers (HB1xp67 and BUFx2 at 180 to 224 ps of slew) on the
activation net, which drives about a hundred enables. Nothing in that logic
changed. The tree stage's repair took it to -9.3 ps (TNS -14.7 ps), and
routing to +15.9 ps, so the layout was kept.

The derivative at a cluster density of 0.6
-------------------------------------------

The derivative's first layout of the second version, with the loop cluster at
the density of 0.6 of every other implementation, placed at +13.4 ps and had
+18.1 ps after the tree, but its global route read -220.5 ps, and after the
route stage's repair the incremental global route kept an overflow of 7,043
tracks. The congestion report put it at x 218 to 230 um, y 3 to 8 um along
the south edge, among the reference builder's and the lanes' small cells
inside the loop cluster. The detailed route ended with 101 violations and
its repair rounds with 17 and then 10, and the run was stopped.

The queue adds about 500 flops and their multiplexers to u_reconstruction,
which the cluster holds. ``flow/revisions/compact/floorplan.tcl`` now sets
the cluster's density to 0.55 (commit 81fefb0), as the grade's routed clean
after the same spread. The region is then 44.3 to 337.7 um wide and holds
82,051 cells (12,425 um2). The layout placed at -55.3 ps (TNS -4.1 ns), 5.9%
of the period and above the working target, and routed with no violation at
+4.2 ps.

The grade's SRAM clocks
-----------------------

The grade's ECO stage had swapped two clock-chain cells of the previous layout
by their instance names; the new synthesis names its cells afresh, so those
settings moved to ``flow/retired/grade833_eco.tcl`` (they run at commit
8cb10f7). On the new routed layout the own clock check then read
u_mem_luma_line1 at 63.6 ps at SS, under the window of 64 to 96 ps (every
other offset 68.4 to 90.4 ps at SS and 42.2 to 53.4 ps at FF inside their
windows). Its chain holds an HB3xp67, two BUFx4f and a BUFx12f. Two swaps were
timed with the check's own script on a copy of the routed DEF and its
extracted wires:

=========================  ===========  ===========
swap                       SS           FF
=========================  ===========  ===========
none                       63.6 ps      in window
HB3xp67 to HB2xp67         75.9 ps      50.3 ps
a BUFx4f to BUFx6f         65.4 ps      44.3 ps
=========================  ===========  ===========

``flow/grades/833/eco.tcl`` now swaps the HB3xp67 (instance
``macro_clock_delay37445``). A settings file of the grade enters every
stage's inputs, so the grade was built again from synthesis; it came out
equal to the first build (the same figures through the finished layout), and
the ECO stage's swap raised the hold slack at FF to +12.8 ps.

The grade's command inputs
--------------------------

The grade's whole sign-off run on the layout above (``runs/wait-signoff.rst``)
missed setup at SS by up to 1.3 ps on four command inputs into their port
registers (cmd_data[12], [20], [57] and [46], 3.4 ps over the four), where
the flow's ECO stage had read +4.4 ps as its worst. The seven slowest command
inputs (those four, and [50], [36] and [27] at +0.7 to +2.3 ps) each run
through an HB4xp67, an HB2xp67 and the input buffer, which the hold repair
strung for the command gate's clock, set 25 ps late; every other command
input carries one hold cell fewer and passed by 4.0 ps or more. The same run
read hold on those seven at +30.8 to +31.8 ps at FF in func and +27.0 ps in
shift. The finished layout has a BUFx2 in each middle place, which the ECO
stage's hold repair had made an HB2xp67.

``flow/grades/833/eco.tcl`` now swaps each of those seven cells to an
HB1xp67 ahead of the repair (commit ef1e378); the repair left them as they
were, touched 7,934 nets, and read setup +4.4 ps and hold +12.8 ps with no
router violation, as before. The grade's second whole run on that layout
read those seven inputs at +24.6 to +28.1 ps of setup at SS, and at 20.6 ps
of hold at FF in func and 15.7 ps in shift; the command port's worst setup is
then cmd_data[52] at +4.0 ps (``runs/wait-signoff.rst``).

The ECO settings had been an input of every stage of the grade, though only
the ECO stage reads them; they are now an input of the ECO stage alone
(``mk/grade.mk``). The stages up to the finished
layout were not run again: with the ECO settings out of their lists, their
inputs are unchanged, so their stamps were written anew for the new lists.
After the second whole run, the comment of ``flow/grades/833/eco.tcl`` took
that run's figures (commit ceba7a2). The ECO stage's inputs then changed, so
the next ``make GRADE=833 views`` runs the ECO stage and the views again;
that run was not made.

The derivative's SRAM clocks
----------------------------

The own clock check read the derivative's u_mem_residual5 at 59.4 ps at SS
and 36.5 ps at FF, under the windows of 64 to 96 ps and 38.4 to 57.6 ps, and
u_mem_chroma_line2 at about 63 ps at SS. Each chain runs from the tree
through an HB1xp67, two BUFx4f and a BUFx12f to the macro's ICGx5. Timed the
same way as the grade's:

=============================================  ===========  ===========
swap                                           SS           FF
=============================================  ===========  ===========
residual5's HB1xp67 to BUFx2                   67.6 ps      43.3 ps
residual5's HB1xp67 to BUFx4f                  70.7 ps      44.8 ps
both HB1xp67 to BUFx4f, every macro            65.5-78.3    42.0-49.8
=============================================  ===========  ===========

With the first swap alone chroma_line2 stayed at 63.0 ps, so
``flow/revisions/compact/eco.tcl`` swaps both (commit d3f6592). The
derivative was built again from synthesis, came out equal through the
finished layout, and its ECO stage's repair after the swaps touched 8,116
nets, for setup +3.7 ps and hold +12.9 ps with no router violation.

Misses
------

The own check ``check-util`` fails on release 1.1 (56.61%), the revision
(56.97%) and the derivative (67.34% against its 66%), since the outlines and
the derivative's core stay as they were frozen and the queue and the
synthesis add cells. The grade's 56.36% rounds to 56% and passes.
``signoff/pending`` lists the miss.
