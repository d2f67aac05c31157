SRAM clock offsets trimmed at both corners
==========================================

The layout of 863a1f9 passed sign-off, but check-clock failed at FF: the
SRAM clock pins were 46.2 to 64.0 ps early of the register mean against
the specification's 40 to 60 ps (about 50 ps), with u_mem_luma_line1 at
64.0 ps and u_mem_luma_line0 at 60.2 ps::

    check_clock: func FF: 16 macro clock pins, early offset 46.2 ps (u_mem_chroma_line2.u_macro/clk) to 64.0 ps (u_mem_luma_line1.u_macro/clk)
    check_clock: func FF: early offset outside 40.0 to 60.0 ps (about 50 ps)

Cause
-----

The tree stage trimmed each macro clock with delay cells against the SS
target alone (90 ps, 10 ps tolerance). The FF offset of a macro branch is
0.60 to 0.64 of its SS offset, against the 0.56 that 50 and 90 ps assume,
because a macro branch has long BUFx12f repeater chains (more wire, whose
delay does not scale with the corner) and few cells. A macro left at the top
of the SS window (99.5 ps) was therefore at 64 ps at FF.

Fix
---

The trim in ``flow/cts.tcl`` (``delay_macro_clock``) now judges both
corners. It stops once each corner is within its tolerance of its target
(90 ps and 10 ps at SS, 50 ps and 4 ps at FF). Otherwise it adds the delay
cell that gives the smaller of the two corners' larger relative errors, as
long as neither corner's offset falls below 76 ps (SS) or 44 ps (FF), 4 ps
inside the lower ends of the specification's ranges. The delay cells take
0.45 to 0.5 of their SS delay at FF, so a trim that mends FF costs SS more.
BUFx4f was added as the smallest step (about 18 ps at SS and 9 ps at FF). The
measured delays replace the first estimates as the trim goes. The tree stage
prints each macro's offsets at both corners.

Result
------

Flow at beeaecd, RTL 1a7c77a, 8 threads. The tree stage's estimates were
78.5 to 97.5 ps at SS and 45.0 to 54.9 ps at FF. One macro stayed above the
FF tolerance, because any cell would have taken its SS offset below 76 ps::

    cts: u_mem_chroma_line0.u_macro stays 1.6 ps early of its target at SS and 4.9 ps at FF: no delay cell fits (BUFx4f 18.2/9.4, BUFx2 23.4/11.6, ...)

The routed layout (ECO stage of the same flow) was measured by check-clock
on its own extraction, func mode, nominal delays. bist gives the same
offsets. Before is the layout of 863a1f9, after the layout of beeaecd.

==============  ==========  ==========  ==========  ==========
macro           before SS   before FF   after SS    after FF
==============  ==========  ==========  ==========  ==========
ccp0            83.3        51.1        89.2        54.2
ccp1            92.1        56.4        93.2        55.8
ccp2            85.5        50.7        90.8        53.5
ccp3            83.5        48.9        86.8        50.3
chroma_line0    90.0        58.9        89.1        58.3
chroma_line1    78.8        48.1        83.0        50.0
chroma_line2    76.5        46.2        80.7        48.3
luma_line0      96.2        60.2        82.5        52.7
luma_line1      99.5        64.0        76.3        50.6
luma_line2      79.3        52.6        85.5        56.1
residual0       86.6        50.8        91.3        53.2
residual1       85.8        50.7        89.5        52.4
residual2       90.9        54.6        93.4        55.7
residual3       92.0        55.6        91.8        55.8
residual4       84.9        52.3        85.1        52.5
residual5       89.3        55.5        89.2        55.5
range           76.5-99.5   46.2-64.0   76.3-93.4   48.3-58.3
==============  ==========  ==========  ==========  ==========

::

    check_clock: func SS: early offset within 72.0 to 108.0 ps (about 90 ps)
    check_clock: func FF: 16 macro clock pins, early offset 48.3 ps (u_mem_chroma_line2.u_macro/clk) to 58.3 ps (u_mem_chroma_line0.u_macro/clk)
    check_clock: func FF: early offset within 40.0 to 60.0 ps (about 50 ps)

The routed FF offsets read 0 to 8 ps above the tree stage's estimates
(chroma_line0 54.9 against 58.3 ps), and the SS offsets 1 to 6 ps below.
The rest of the flow was unchanged: after routing setup +21.6 ps and hold
+10.2 ps, after the ECO setup +21.9 ps and hold +12.1 ps (the flow's own
timer, extracted wires), 0 router violations.

The four corner macros
----------------------

ccp2, ccp3, residual0 and residual1 lie 248 to 267 um from the nearest
ungated tree net that arrives early enough. The tree stage estimates a
repeater chain at 35 ps for each 80 um step, so it found no net that
reaches their offset and took the earliest one, as at 863a1f9. That
estimate is pessimistic: the chains measured 10 to 15 ps better than it,
and these four now reach 86.8 to 91.3 ps at SS and 50.3 to 53.5 ps at FF.
Their reach is limited by the length of the chain from the clock mux at the
south centre to the north-east and north-west corners of the macro band.
Without the offset their read paths would still keep a large margin. The
worst read slack at SS (``scripts/macro_read_slack.tcl`` on the routed
layout of beeaecd, func mode, derates of the constraints) is:

==========  ===============  ================  ====================
macro       read slack (ps)  SS offset (ps)    read slack less the
                                               offset (ps)
==========  ===============  ================  ====================
ccp2        479.5            90.8              388.7
ccp3        498.7            86.8              411.9
residual0   477.5            91.3              386.2
residual1   474.2            89.5              384.7
==========  ===============  ================  ====================

Across all sixteen macros the worst read slack is 301.0 ps (chroma_line2)
and the worst write slack 128.5 ps (chroma_line1), so the offset is needed
for hold at the macro inputs, not for setup.

Not run
-------

The macro read and write slacks come from one timer session at SS on
check-clock's extraction, not from the sign-off run. Offsets at TT were not
judged, since the specification gives no TT target.
