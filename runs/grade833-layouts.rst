Speed grade of 833 ps: the layouts
==================================

The layouts that led to the grade's flow, each from the synthesis of the
release 1.1 RTL at 833 ps (95,401 cells, 13,019 of them SLVT; the synthesis
estimated a 64 ps miss in the reference builder's plane path). Figures of the
flow are its own timing at SS with scan flops, clock gates, 5% derates and the
uncertainty, on estimated wires up to the tree stage and extracted ones from
routing on; hold is at FF. The starting point, the release 1.1 layout at
833 ps, is in runs/grade833-start.rst.

=====  ==========================================  =========  ===============  ===============  =========
run    change                                      placed     after the tree   routed           hold, FF
=====  ==========================================  =========  ===============  ===============  =========
a1     synthesis at 833 ps with SLVT; the          -44.4 ps   -46.0 ps         -43.1 ps         +10.1 ps
       release's flow (the placer placed the pins)
a2     a1's placement; LVT gates without DC,       -21.0 ps   -22.3 ps         -1.5 ps,         +10.0 ps
       gate copies by the tree builder, SRAM                                   2 router
       offsets of 80 / 46 ps                                                   violations
a3     a2, and the two port-enabled unit gates     -21.0 ps   -57.8 ps         (stopped)
       split into copies of 24 clock pins
a4     a3, and the split gates moved low in the    -21.0 ps   -55.9 ps, skew   (stopped)
       tree after it was built                                150 ps
b1     a2's settings on the release's pins         -12.4 ps   -68.4 ps,        -52.0 ps,        +10.1 ps
                                                              TNS -2.45 ns     TNS -1.20 ns
b2     b1, the port-enabled gates clocked 25 ps    -13.9 ps   -10.7 ps         +1.8 ps          +10.2 ps
       late, no SLVT flops
=====  ==========================================  =========  ===============  ===============  =========

a1. The sign-off (``--only slack,clocks,electrical``) read the layout 14 ps
better than the flow: func and bist at SS -28.7 ps, 6 failing endpoints, all
of them port paths: rst_n into the residual and command unit gates (-28.7 ps)
and cmd_data into four command port registers (-6.7 ps). The datapath met
(+6.8 ps in the angular predictor), hold +11.3 ps at FF, port skew 18.6 ps,
clock slew 31.8 ps. The pins of a1 were not those of release 1.1, so a1 is no
drop-in. Its tree had put SLVT DC gates high in the tree: the command port
registers sat 73 ps before the reference register at SS and 33 ps after it at
FF, and hold repair then put 103 ps (SS) of delay cells on cmd_data.

a2. Barring the DC gates (ENA setup 58 to 78 ps at SS against 34 to 51 ps for
ICGx1 to ICGx5), keeping every gate on LVT, and letting the tree builder copy
gates by region took the port-enabled gates from -43 to -1.5 ps after
routing. The datapath met. It still used a1's placement, with the placer's
pins, and its tree stage ran at six threads.

a3 and a4. Splitting the two unit gates by region into copies of at most 24
clock pins, by a script of its own ahead of the tree, was meant to let each
copy sit low in the tree. The tree builder copied the split gates again and
put leaf buffers below every copy, so they still took their clock 137 ps
before the mean, and the enable now fanned out to 24 gates: -57.8 ps after
the tree. a4 then took the buffers out below the gates and hung each gate on
a later net once the tree was built; the script found one of the tree
builder's copies by its enable net, and the tree's skew rose to 150 ps.
Both were dropped, and the script is not in the flow.

b1. a2's settings with every pin where release 1.1 has it, as a drop-in
needs: the tree stage lost 56 ps against the placement, in the
port-enabled gates (-68.5 ps, the residual gate taking its clock 195 ps
before the mean) and in the angular lanes' adders (-58.8 ps), whose capture
flops repair had moved to SLVT. Routing ended at -52.0 ps.

b2. Each port-enabled unit gate and every copy of it gets delay cells at its
clock pin until its registers' mean lies 25 ps after the register mean at SS
(the tree stage's late_gates), which the port skew of 41.6 ps allows and which
the command port registers gain on their inputs; flops are barred from SLVT.
After the tree the gates took their clock about 113 ps before the mean, and
the worst path was -10.8 ps (a command gate copy). Routing ended at +1.8 ps
with no router violation.

A placement setup margin of 40 ps was tried on b1's placement too: repair
judged the aim out of reach (over 10% of the period) and took fewer steps,
and placement ended at -114 ps against -12 ps, so it was not kept.

The grade's flow is b2's settings. Its run at commit 22bc554 (8 threads in
every stage, in build/g833) and its sign-off are in runs/grade833-signoff.rst.
