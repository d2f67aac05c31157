Low-power revision: the layouts
===============================

The layouts that led to the revision's flow, each from the synthesis of the
release 1.1 RTL with eco/lp/macro_gates.patch (93,651 instances at the
floorplan with the scan flops, 759 clock gates kept, 16 of them the SRAM
gates) on the outline and pins of release 1.1 (``make REVISION=lp eco``).
Figures of the flow are its own timing at SS with scan flops, clock gates, 5%
derates and the uncertainty, on estimated wires up to the tree stage and
extracted ones from routing on; hold is at FF. Offsets are the SRAM clocks'
early offsets against the register mean, from the tree stage's estimate and
from the own clock check on the routed layout (``make REVISION=lp
check-clock``). The runs differ only in the tree stage's offset targets, so
they share one placement: -51.0 ps placed, TNS -314.3 ps, in the block
sequencer's credit logic into beat_pass, which the tree stage's repair mends.
That is 5.4% of the period, about the 5% that the revision asks for before
the tree.

=====  ==================  ==========  ===============================  ===============================  ==========
run    offset targets,     after the   SS offset, tree / routed         FF offset, tree / routed         routed,
       SS / FF, floors     tree        (check range)                    (check range)                    hold FF
=====  ==================  ==========  ===============================  ===============================  ==========
a1     70 / 40, 60 / 36    -2.2 ps     63.5 to 88.4 / not routed        35.2 to 45.8 / not routed        (stopped)
a2     75 / 43, 64 / 38    -8.0 ps     58.3 to 82.8 / 56.1 to 79.1      38.5 to 52.0 / 41.5 to 54.9      +10.9 ps,
                                       (60 to 90), miss                 (34.4 to 51.6), miss             +10.1 ps
a3     75 / 48, 66 / 42    -8.3 ps     71.0 to 96.0 / 68.4 to 92.6      38.6 to 53.8 / 41.5 to 54.9      +2.7 ps,
                                       (60 to 90), miss                 (38.4 to 57.6)                   +10.2 ps
a4     80 / 48, 70 / 42    -5.5 ps     74.3 to 95.0 / 70.9 to 91.6      41.1 to 53.8 / 45.9 to 57.2      +12.3 ps,
                                       (64 to 96)                       (38.4 to 57.6)                   +10.1 ps
=====  ==================  ==========  ===============================  ===============================  ==========

Every routed layout had 0 router violations and 0 antenna violations, and the
ECO stage found nothing to repair.

a1. The first targets assumed that the gate, which takes the place of the
chain's last repeater, would cost the far macros about 20 ps against release
1.1. It did: the far macros hung from the earliest ungated nets and stayed
early only by what the chain allowed. The FF offsets came out at 0.52 to 0.55
of the SS ones on the far macros, so the FF target of 40 ps was in reach, but
the SS window was set before any layout had been routed. The run was stopped
after the tree stage to route with wider targets.

a2. The routed layout met setup (+10.9 ps) and hold (+10.1 ps), and the
sign-off's power check read 51.78 mW on it (``signoff run
signoff/ipred_lp.toml --only power --out build/signoff/lp_power1``), against
93.52 mW for release 1.1. The own clock check failed at both corners. At SS,
u_mem_luma_line0 read 56.1 ps. At the tree stage it went from 82.4 ps before
the repair to 58.3 ps after the trim, which adds cells only where their
estimates leave the offset above the floor of 64 ps, so the cell that it added
moved the offset about 6 ps more than its estimate. At FF, u_mem_luma_line2 read 54.9 ps: a
short branch near the root keeps 0.62 to 0.69 of its SS offset at FF, and a
delay cell moves FF by only half its SS delay, so the trim could not bring it
down without taking SS below its floor. The fix was a higher FF target, set
from the measured ratios, and floors 6 ps inside the check's lower ends.

a3. FF passed (41.5 to 54.9 ps in 38.4 to 57.6 ps). At SS, u_mem_residual1
read 92.6 ps and u_mem_ccp2 90.0 ps: the far macros keep about 0.51 of their
SS offset at FF, so at an FF offset of about 46 ps their SS offset is 88 to
93 ps, and every delay cell would have taken FF below its floor of 42 ps. The
near macros came to 68 to 80 ps. The SS target of 75 ps therefore suited only
the near macros. The sign-off's slack, electrical and power checks passed on
this layout (``--only slack,electrical,power,clocks --out
build/signoff/lp_slack3``; the run was stopped before its clocks check, once
a4 was under way). The slew at every macro clock pin, driven by its ICGx5,
was at most 51.5 ps at SS.

a4. The SS target was set between the two kinds of branch, 80 ps, with its
floor at 70 ps. Both corners passed the own clock check, with the near macros
at 70.9 to 80 ps and the far ones at up to 91.6 ps at SS, and routing ended at
+12.3 ps with hold at +10.1 ps. This is the revision's layout; its sign-off is
in runs/lp-signoff.rst.

Not tried: a source for the far macros' chains ahead of the tree's first
stage, which would bring their SS offsets nearer the near ones'. The write
budget at SS has 780 ps at 80 ps and the reads have hundreds of picoseconds
to spare, so the spread of 21 ps at SS costs no limit.
