Speed grade of 833 ps: sign-off of the grade's layout
=====================================================

The grade's flow at commit 22bc554 (``make GRADE=833 views``, 8 threads in
every stage, the settings of b2 in runs/grade833-layouts.rst) was signed off
in full on the working build::

    signoff run signoff/ipred_833.toml -j 4 --out build/signoff/ipred_833

It took 80 minutes and ended::

    SIGNOFF FAIL ipred_833 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    error run: runs/signoff.csv has no row for ipred_833: run once with --record, and commit it

Every check passed but the record, which had no row of the grade yet; the
[[rebuilt]] views were added to the configuration after this run started.
Frozen passed: ports, pins, pin order and outline equal those of the routed
layout of release 1.1 (build/flow/feco/ipred.def).

Flow against sign-off
---------------------

===================  ==========  ==========  ===========
figure               flow, eco   sign-off    release 1.1
===================  ==========  ==========  ===========
setup, SS            -5.5 ps     +4.6 ps     +34.2 ps
hold, FF             +12.5 ps    +9.2 ps     +11.8 ps
===================  ==========  ==========  ===========

The flow's last stage (the scripted ECO, which mended one slew violation
and rerouted 8,009 nets) read -5.5 ps, and the sign-off, on its own
extraction, +4.6 ps. Setup and hold by mode and corner, from
``python3 scripts/slack_classes.py build/signoff/ipred_833``:

=========  ==========  ===========  ===========  ===========
mode       setup, SS   hold, SS     setup, FF    hold, FF
=========  ==========  ===========  ===========  ===========
func       +4.6 ps     +34.4 ps     +128.3 ps    +9.2 ps
bist       +4.6 ps     +34.4 ps     +128.3 ps    +9.2 ps
shift      +5,634.5    +34.4 ps     +5,763.1     +7.5 ps
=========  ==========  ===========  ===========  ===========

None of 49,253 endpoints fails in func or bist. The worst classes at SS are
cmd_data into the command port registers (+4.6 ps), rst_n into the command
unit gate (+7.0 ps) and the reference builder's datapath (+8.2 ps).

SRAM write slack of every macro at SS (func), the worst path into any of its
input pins, with the routed early offsets of 66.9 to 86.6 ps at SS::

    u_mem_ccp0 +150.0   u_mem_ccp1 +154.3   u_mem_ccp2 +144.3   u_mem_ccp3 +247.4
    u_mem_chroma_line0 +149.9   u_mem_chroma_line1 +126.0   u_mem_chroma_line2 +128.1
    u_mem_luma_line0 +149.7     u_mem_luma_line1 +184.1     u_mem_luma_line2 +147.7
    u_mem_residual0 +114.4  u_mem_residual1 +159.5  u_mem_residual2 +121.9
    u_mem_residual3 +125.7  u_mem_residual4 +111.7  u_mem_residual5 +116.1  (ps)

At FF every write has over 420 ps and every read over 370 ps. Hold at FF is
+9.2 ps over the whole block, the macro inputs included.

Other figures
-------------

==================================  ==========================  ===========================
figure                              833 ps grade                release 1.1
==================================  ==========================  ===========================
cells after synthesis               95,385                      92,522 (ECO's netlist)
cell area                           16,981.8 um2                16,477.5 um2
SLVT share (own check)              16.5 %                      0 %
power at 1.5 mW a macro             104.9 mW                    93.5 mW
IR drop at 1.5 mW a macro           1.32 %                      1.22 %
power, IR drop at 1.70 mW a macro   108.1 mW, 1.38 %            (not run)
port-register skew                  20.9 ps (limit 41.6 ps)     22.3 ps (limit 47.2 ps)
clock-pin slew at TT                32.3 ps                     34.3 ps
router violations, DRC              0, 0                        0, 0
line, branch coverage               99.37 %, 99.21 %            99.37 %, 99.21 %
mutants, all and control            93.3 %, 90.0 %              93.3 %, 90.0 %
bench, BIST                         12 of 12 runs, 16 of 16     12 of 12 runs, 16 of 16
                                    macros at 833 ps            macros at 943 ps
==================================  ==========================  ===========================

The figure at 1.70 mW a macro comes from
``signoff run signoff/ipred_833_fullrate.toml --only power,ir -j 2`` on the
same layout (PASS, VDD and VSS fed over their M9 pins). The power checks run
the workload at 833 ps.

Own checks
----------

``make GRADE=833 checks`` on the same build: check-scan, check-xprop,
check-xprop-netlist, check-slvt (16.46%), check-util and check-clock passed.
check-floorplan failed once, on its starting utilization of 54.5% against
56%: it read the release's settings alone, so it did not count the SLVT
cells and did not know that the grade's core is fixed at the release's
outline. It now reads the grade's settings too and checks the core against
them (``--grade``), and passes (56.0% on the release's outline). The own
clock check read the routed SRAM offsets at 66.9 to 86.6 ps at SS and 37.9
to 53.0 ps at FF, against 64 to 96 ps and 36.8 to 55.2 ps; u_mem_residual0 at
FF is 1.1 ps inside the lower end.

``make GRADE=833 views-timing`` timed the grade's hand-off views alone
(netlist, SPEF and each mode's SDC, one session a mode and corner): no
unconstrained endpoint and no unclocked register in any mode or corner;
func and bist setup +0.7 ps at SS and +129.0 ps at FF, hold +34.4 ps at SS
and +9.6 ps at FF; shift setup +5,637.3 ps at SS and +5,755.4 ps at FF, hold
+8.1 ps at FF. The hand-off session reads func setup 3.9 ps below the
sign-off's +4.6 ps, on the hand-off SPEF.

Not run here: check-xprop-netlist runs one case (smoke) without timing, and
the BIST of the grade was simulated only by the sign-off's bench and gate
runs.
