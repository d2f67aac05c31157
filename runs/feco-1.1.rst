Functional ECO of release 1.1 on the layout of release 1.0
==========================================================

Release 1.1 changes the enable of two clock gates (``runs/xprop-65a2337.rst``)
and keeps the routed layout of release 1.0. ``make signoff`` rebuilds that
layout from ``rtl/`` and the flow as they were at 65a2337, through the
release's own timing ECO stage (``build/flow/eco``), and then runs the stages
below on it. None of them moves or resizes a cell of the 1.0 layout.

===========  ==================================================================
stage        what it does
===========  ==================================================================
eco_rtl      copies ``rtl/`` and applies ``eco/ready_gates.patch`` to the copy
eco_synth    synthesizes the copy with the release's script and settings, plus
             ``eco/synth.sdc``, which gives rst_n the time that it has at the
             early unit clock gates
feco         ``flow/eco_cones.py`` takes the fan-in cones of the changed pins
             (``u_cg_command.u_icg/ENA`` and ``u_cg_residual.u_icg/ENA``) out
             of the new netlist, and ``flow/feco.tcl`` copies them into the
             1.0 database, sweeps the old enable logic, places and routes
===========  ==================================================================

The cones reach back to registers, macros and ports, whose names match
between the new netlist and the layout. ``flow/feco.tcl`` creates the cones'
cells (``feco_cell_*``) and nets, connects their leaves to the layout's
register outputs and to the input buffer of each port, moves the two ENA
pins to the new cones and removes every cell that then drives nothing. The
new cells start at the mean place of what they connect to and are legalized
with every other cell locked. Only the nets whose pins changed are routed
again. The new synthesized netlist is ``files.synth``, so the sign-off's
equivalence compares the ECO's netlist with it, and its RTL comparison uses
the patched copy.

Timing
------

The first cones came from synthesis with the release's constraints alone.
After routing, the new rst_n paths to both gates missed setup by up to
189 ps at SS::

    rst_n (in)                                       893.5
    input15630/Y (BUFx10_ASAP7_75t_L)          28.1  921.6
    feco_cell_23/Y (NAND2xp5_ASAP7_75t_L)      58.2  979.8
    feco_cell_24/Y (INVx1_ASAP7_75t_L)         54.8 1034.6
    feco_cell_43/Y (OAI322xp33_ASAP7_75t_R)    64.4 1099.1
    feco_cell_47/Y (NAND2xp33_ASAP7_75t_R)    121.5 1220.6
    u_cg_residual.u_icg/ENA (ICGx3_ASAP7_75t_L)      1221.5
    u_cg_residual.u_icg/CLK clock arrival            1120.8 (mean 1314.8)
    slack                                            -189.0

The unit clock gates are clocked 194 ps before the registers' mean (177.8
against 371.8 ps), which synthesis, with no clock tree, does not see, so it
put rst_n four levels deep. ``eco/synth.sdc`` adds those 194 ps to rst_n's
input delay for the ECO's synthesis alone, and ``flow/feco.tcl`` runs one
setup repair with every cell of the 1.0 layout held (dont_touch) and a margin
of 25 ps, so that only the ECO's own cells are sized and buffered (14
buffers inserted, 2 cells sized up).

=====================================  ============  ============
the flow's own timing, SS setup / FF   first cones   release 1.1
hold (ps)
=====================================  ============  ============
1.0 layout before the ECO              +21.9 / +12.1 +21.9 / +12.1
after routing the cones                -187.9        -175.7
after the held repair                  -189.0 (no    +25.2 / +12.1
                                       change)
=====================================  ============  ============

Sign-off
--------

A whole sign-off run of this layout in the working build, on the content of
commit 0c3ab17, gave SIGNOFF PASS (32 checks passed, antenna and levels with
nothing to judge) and
these figures, against release 1.0 (runs/signoff-65a2337.rst):

==========================  =============  =============
figure                      release 1.0    release 1.1
==========================  =============  =============
setup, worst mode, SS       +19.4 ps       +34.2 ps
hold, worst mode, FF        +11.8 ps       +11.8 ps
cells_added                 0              57
cells_removed               0              13
cells_resized               0              0
cells_moved                 0              0
nets_rerouted               0              173
==========================  =============  =============

The worst setup path is still rst_n to ``u_cg_residual.u_icg/ENA``, now with
+34.2 ps. The worst hold path is unchanged (the SI hop from
``chroma_column[28].lane[57].cb_sample[8]`` to ``lane[56].cr_sample[3]``).

``[frozen]`` in ``signoff/ipred.toml`` starts from the 1.0 DEF and keeps
ports, pins, pin_order, outline, clock_tree and placement. The clock tree is
unchanged, since the fix changes only the gates' enables, not a clock pin.
The except list names the 13 removed cells, the old enable logic of the two
gates (4 of u_cg_command, 9 of u_cg_residual). The added cells need no entry,
as placement counts only start cells that moved or went.

Metal-only
----------

The change could not have been metal-only. The 1.0 layout has no spare
cells, only taps, decaps and fillers, and each gate needs at least an
inverter and a NAND2 on rst_n that are sized for a path with about 140 ps
from the port to ENA. A patch written by hand would have had those 4 cells
in place of the 57 that the resynthesized cones and their repair took. The
cones were copied, as the issue asks, so that the ECO's logic is what
synthesis makes of the patched RTL.

Not checked
-----------

The ECO was judged by the sign-off command and the project's checks only.
Each run of ``flow/feco.tcl`` repeats exactly at 8 threads only if the
earlier stages do.
