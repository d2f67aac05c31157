Low-power revision: sign-off of the revision's layout
=====================================================

The revision's flow at commit 75269e9 (``make REVISION=lp``, 8 threads in
every stage, the settings of a4 in runs/lp-layouts.rst) was signed off in
full on the working build, with its figures recorded::

    make REVISION=lp signoff SIGNOFF_ARGS=--record

which ran ``signoff run signoff/ipred_lp.toml -j 4 --out
build/signoff/ipred_lp --record`` and then ``make checks``. The sign-off took
74 minutes and ended::

    SIGNOFF PASS ipred_lp: 31 passed; not applicable: antenna, levels, record

The record is not applicable in a run that writes it; the rows ``ipred_lp``
of runs/signoff.csv come from this run (commit 74a963d). Frozen passed:
ports, pins, pin order and outline equal those of the routed layout of
release 1.1 (build/flow/feco/ipred.def), and the revision's abstract equals
``views/ipred.lef`` byte for byte. Every own check passed (check-scan,
check-xprop, check-xprop-netlist, check-slvt, check-util, check-clock,
check-floorplan).

Power
-----

The goal of power_mw at most 70.0 passed at **51.67 mW**, against 93.52 mW
for release 1.1 (runs/power-1.1.rst). The split, from ``python3
scripts/power_breakdown.py build/signoff/ipred_lp``:

=======================================  ===========  ============
part                                     release 1.1  revision
=======================================  ===========  ============
macros' clock pins                        45.64 mW     4.33 mW
1.5 mW added for each macro               24.00 mW    24.00 mW
macros' leakage                            2.06 mW     2.06 mW
macros' other pins and read data nets      0.27 mW     0.28 mW
clock network                              7.28 mW     6.93 mW
registers                                  8.61 mW     8.50 mW
combinational logic                        5.66 mW     5.58 mW
total                                     93.52 mW    51.67 mW
=======================================  ===========  ============

The macros' clock pins now toggle 2 x duty a cycle: 0.304 on u_mem_ccp0 and
u_mem_ccp1 (duty 15.21%), 0.249 on u_mem_ccp2 and u_mem_ccp3 (12.45%), 0.330
on u_mem_residual0 to 2 (16.5%), 0.306 on u_mem_residual3 to 5 (15.3%) and
0.003 on the six line macros (0.15%), against 2.000 on every macro in release
1.1. The clock network lost 0.35 mW: the repeater chains to the macros fell
from 0.82 to 0.52 mW, since the gate takes the place of each chain's last
repeater, and the sixteen gates take about 0.03 mW. The planning model,
47.9 + 45.6 x d mW at the mean duty of 0.0947, gave 52.2 mW.

The power is that of the workload run on the revision's routed netlist. In
BIST, where every macro is enabled, the revision draws about what release
1.1 draws; no run measured it.

Timing
------

===================  ==========  ==========  ===========
figure               flow, eco   sign-off    release 1.1
===================  ==========  ==========  ===========
setup, SS            +12.2 ps    +18.5 ps    +34.2 ps
hold, FF             +10.1 ps    +8.3 ps     +11.8 ps
===================  ==========  ==========  ===========

func and bist read alike at every corner: setup +18.5 ps (SS), +124.2 ps
(TT), +182.9 ps (FF); hold +32.1 ps (SS), +18.4 ps (TT), +8.3 ps (FF). Shift
has +5,522 ps of setup at SS and +8.3 ps of hold at FF. Port-register skew
is 15.9 ps (limit 47.2 ps) and the clock-pin slew at TT 38.4 ps (limit
60 ps).

Setup at SS and hold at FF at each macro's inputs and at its clock gate's
ENA, in func (bist reads the same), from ``python3 scripts/slack_classes.py
build/signoff/ipred_lp``, and the routed early offsets and clock-pin slew of
each macro from the own clock check (``make REVISION=lp check-clock``):

==================  ========  ========  ========  ========  ======  ======  ======  ======
macro               write,    ENA,      inputs,   ENA,      offset  offset  slew    slew
                    setup SS  setup SS  hold FF   hold FF   SS      FF      SS      TT
==================  ========  ========  ========  ========  ======  ======  ======  ======
u_mem_ccp0          +172.0    +264.8    +51.3     +171.0    77.8    49.4    51.4    34.1
u_mem_ccp1          +143.9    +266.4    +47.9     +150.8    76.7    48.6    51.1    33.8
u_mem_ccp2          +151.2    +356.9    +64.6     +185.7    89.1    53.7    51.5    34.2
u_mem_ccp3          +225.1    +265.1    +62.5     +166.5    88.5    53.0    51.2    33.9
u_mem_chroma_line0  +256.8    +270.1    +66.8     +212.7    82.8    56.0    51.2    33.9
u_mem_chroma_line1  +139.0    +239.9    +63.7     +186.5    80.5    53.9    51.6    34.2
u_mem_chroma_line2  +189.2    +238.9    +52.6     +185.2    73.8    49.5    51.3    34.0
u_mem_luma_line0    +213.1    +351.0    +66.0     +170.6    78.9    54.8    51.7    34.3
u_mem_luma_line1    +207.0    +403.8    +70.4     +183.7    80.4    57.2    51.2    33.9
u_mem_luma_line2    +173.8    +260.6    +71.8     +221.8    81.6    56.0    51.8    34.5
u_mem_residual0     +274.7    +249.7    +68.1     +186.4    91.6    55.1    51.5    34.2
u_mem_residual1     +197.5    +331.8    +54.6     +169.6    74.5    46.4    51.3    34.0
u_mem_residual2     +216.2    +422.6    +32.6     +140.6    77.5    48.3    51.6    34.2
u_mem_residual3     +249.0    +365.1    +29.9     +137.8    70.9    45.9    51.0    33.8
u_mem_residual4     +252.7    +323.8    +54.5     +161.2    79.3    52.3    51.5    34.2
u_mem_residual5     +252.2    +365.3    +58.0     +163.3    78.5    53.0    51.0    33.7
==================  ========  ========  ========  ========  ======  ======  ======  ======

Figures in ps. The offsets lie within the own check's windows (64 to 96 ps
at SS, 38.4 to 57.6 ps at FF). Every macro clock pin is driven by its ICGx5
with at most 51.8 ps of slew at SS and 34.5 ps at TT, against the macro's
limit of 227 ps and the sign-off's 60 ps at TT. The enables have at least
238.9 ps at SS, the worst of them on the line macros, whose ce comes from the
neighbor store. At FF every write has over 460 ps and every read over 460
ps.

Hand-off views timed alone
--------------------------

``make REVISION=lp views-timing`` timed each mode's hand-off constraints with
the revision's hand-off netlist and SPEF, one corner a session:

=====  ==========================  ==========================
mode   slow                        fast
=====  ==========================  ==========================
func   setup +12.3 ps, hold +32.7  setup +180.8, hold +10.1
bist   setup +12.3 ps, hold +32.7  setup +180.8, hold +10.1
shift  setup +5,501.8, hold +32.7  setup +5,745.6, hold +10.1
=====  ==========================  ==========================

Figures in ps. No mode has an unconstrained endpoint or an unclocked register
pin. The hand-off session reads func setup 6.2 ps below the sign-off, as the
flow's own timing does.

Other figures
-------------

==================================  ==========================  ===========================
figure                              revision                    release 1.1
==================================  ==========================  ===========================
cells after synthesis               93,635                      92,522 (ECO's netlist)
cell area                           16,226.3 um2                16,477.5 um2
SLVT share (own check)              0 %                         0 %
IR drop at 1.5 mW a macro           0.75 %                      1.22 %
router violations, DRC              0, 0                        0, 0
line, branch coverage               99.37 %, 99.21 %            99.37 %, 99.21 %
mutants, all and control            93.3 %, 95.0 %              93.3 %, 90.0 %
bench, BIST                         12 of 12 runs, 16 of 16     12 of 12 runs, 16 of 16
                                    macros                      macros
==================================  ==========================  ===========================

The sign-off's notes stand as in release 1.1: the RTL comparison rests on
20,000 random cycles for 3,579 of 69,378 compare points, the DRC deck ran on
141 of the die's 703 windows, ASAP7 has no LVS deck of devices, and every
figure through the macros rests on their typical-only view and is an
estimate.
