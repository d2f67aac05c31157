Mended RTL: sign-off runs of the new layouts
=============================================

Each implementation's layout of the mended RTL (``runs/mended-layouts.rst``)
was taken through ``make signoff`` with ``SIGNOFF_ARGS='--record -j N'``,
one whole run at a time, since the sign-off command's own process holds 11
to 16 GB through a run and two whole runs side by side had run the machine
(47 GB) out of memory in earlier attempts. The DRC of this die checks 141
windows of 10 um and is most of a run: about 60 minutes with 8 job slots
and 25 with 12.

Runs
----

===================  ==========  ===========  ==========================================
implementation       commit      job slots    verdict
===================  ==========  ===========  ==========================================
release 1.1, first   0983782     8            SIGNOFF FAIL: every check passed, and the
                                              run failed only on its seven pending
                                              rows, under which nothing failed any more
833 ps grade         8cb10f7     12           SIGNOFF PASS
low-power revision   f4f4b31     12           SIGNOFF PASS
compact derivative   ddd6587     12           stopped by the kernel (out of memory)
                                              after 24 checks had passed
release 1.1, second  ddd6587     12           SIGNOFF PASS
compact derivative,  ddd6587     12           rtl, clocks, sdc, constrained, exceptions
the rest                                      and faults passed; goals had no figures
compact derivative,  d329b1e     12           SIGNOFF PASS
second                                        
===================  ==========  ===========  ==========================================

The derivative's whole run was in its rtl and clocks checks when release
1.1's second run was started beside it, and the kernel stopped the
derivative's run (its main process then held 15.6 GB) a few minutes later.
The checks that it had not ended then ran alone with ``signoff run
signoff/ipred_compact.toml --only
rtl,clocks,sdc,constrained,exceptions,goals,faults``.

Figures
-------

From each run's ``report.json`` and timing reports. Setup is the worst at SS
in func and bist, hold the worst at FF; shift setup is at SS. Power is the
sign-off's total on the workload run at TT, with 1.5 mW a macro.

================================  ============  ============  ============  ============
figure                            release 1.1   833 ps grade  revision      derivative
================================  ============  ============  ============  ============
setup, func and bist              +18.6 ps      +3.3 ps       +11.3 ps      +6.7 ps
hold, func and bist               +12.4 ps      +12.4 ps      +7.7 ps       +8.0 ps
setup, shift                      +5,576.8 ps   +5,631.1 ps   +5,625.4 ps   +5,523.8 ps
port-register skew, SS            23.9 ps       22.6 ps       22.5 ps       22.9 ps
limit                             47.15 ps      41.65 ps      47.15 ps      47.15 ps
clock slew at register pins, TT   32.6 ps       30.5 ps       34.8 ps       32.6 ps
static IR drop (VDD, VSS)         1.18, 1.22 %  1.28, 1.32 %  0.76, 0.73 %  0.80, 0.84 %
power, workload run               94.0 mW       105.5 mW      52.4 mW       53.0 mW
of which the macros               72.0 mW       78.0 mW       30.7 mW
DRC violations (windows)          0 (141)       0 (141)       0 (141)       0 (126)
cells after synthesis             94,069        92,979        93,990        93,990
================================  ============  ============  ============  ============

The derivative's figures are those of its second whole run, which gave the
same setup, hold, skew, slew and IR drop as the stopped first run.

Release 1.1
-----------

Every check was judged on the layout of 1d02003. lock, rebuilt, size,
design, structure, grid, crossings, equiv, lvs, placement, macros, power,
bench, coverage, mutants, electrical, parasitics, slack, corners, ir, rtl,
routing, gatesim, drc, clocks, sdc, constrained, exceptions, goals and faults
passed their items, and record wrote the figures to ``runs/signoff.csv``.
frozen (the configuration freezes nothing, since release 1.1 is the
reference layout that the others are compared with), antenna and levels
were not applicable. The rows of ``signoff/pending`` for drc, clocks, sdc,
constrained, exceptions, faults and record were written before the run,
when those checks had not been reached, and the command fails a row under
which nothing fails::

    FAIL  drc          3 of 4 items passed, 4228 s
            fail pending/*: nothing fails under the pending row ipred:drc: remove the row
    SIGNOFF FAIL ipred (not signed off): 24 passed; failed: drc, clocks, sdc,
      constrained, exceptions, faults, record; not applicable: frozen, antenna, levels

Commit b63d710 removed those rows, and the second whole run gave::

    PASS  drc          3 of 3 items passed, 2417 s
    PASS  clocks       15 of 15 items passed, 3433 s
    SIGNOFF PASS ipred: 30 passed; not applicable: frozen, antenna, levels, record

It recorded the same 18 figures as the first run, so ``runs/signoff.csv``
did not change.

The worst setup path is rst_n into the enable of ``u_cg_residual``, the
input whose synthesis delay ``constraints/synthesis.sdc`` raises.

833 ps grade
------------

The layout of b542b97 (the loop cluster region at a density of 0.55) with
the ECO stage's two clock-chain swaps of 8cb10f7 passed every check::

    PASS  drc          3 of 3 items passed, 2591 s
    PASS  frozen       4 of 4 items passed, 627 s
    PASS  clocks       15 of 15 items passed, 3357 s
    SIGNOFF PASS ipred_833: 31 passed; not applicable: antenna, levels, record

Its worst setup path is cmd_data[37] into the command decoder's port
register, through the hold buffers that the flow put on the input at FF. The
hand-off views timed alone (``make GRADE=833 views-timing``) read that path
at -0.4 ps at SS in func (TNS -1.0 ps over three paths): the hand-off SDC
starts the input delay at a clock arrival of 361.9 ps, the sign-off's audit
at 359.0 ps. The integration guide's section on the grade says so.

Low-power revision
------------------

The layout of 1d02003 passed every check, frozen (ports, pins, pin order and
outline against release 1.1's new routed layout) among them::

    PASS  frozen       4 of 4 items passed, 770 s
    PASS  drc          3 of 3 items passed, 2735 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ipred_lp: 31 passed; not applicable: antenna, levels, record

Its power of 52.4 mW on the workload run meets the goal of at most 70.0 mW.
The worst hold path at FF (+7.7 ps) runs from the memory BIST's address
register to a macro enable register, through the scan input.

Compact derivative
------------------

The whole run on the layout of 1d02003 passed lock, rebuilt, size,
placement, bench, design, structure, grid, macros, crossings, equiv,
coverage, frozen (ports and pin order against the revision's routed
layout), lvs, electrical, parasitics, slack, corners, gatesim, power, ir,
mutants, routing and drc (126 windows on the smaller die); antenna was not
applicable. The kernel stopped it in rtl and clocks::

    PASS  drc          3 of 3 items passed, 2242 s
    make: *** [mk/ci.mk:42: signoff] Killed

Its figures above come from the check folders of that run
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, ``ir/VDD.log`` and
``ir/VSS.log``, ``power/instances.tsv``), since it wrote no
``report.json``. The run of the rest passed rtl::

    PASS  rtl          7 of 7 items passed, 1754 s

    PASS  clocks       15 of 15 items passed, 2771 s
    PASS  faults       1 of 1 items passed, 169 s
    ERROR goals        0 of 7 items passed, 0 s

Port-register skew 22.9 ps, clock slew 32.6 ps at TT. goals can't be judged
in a run that measures neither the bench, size nor power figures.

A second whole run at d329b1e, alone on the machine, with both rows of the
derivative taken out of ``signoff/pending``, ended in::

    SIGNOFF PASS ipred_compact: 31 passed; not applicable: antenna, levels, record

with setup +6.7 ps, hold +8.0 ps, IR drop 0.84 %, power 53.0 mW (goal at
most 70.0) and the die of 58,787 um2 (goal at most 59,000). It wrote the
derivative's rows of ``runs/signoff.csv``. ``make REVISION=compact checks``
then passed 7 of 7 on the same layout.

The own checks
--------------

``make GRADE=833 checks`` passed 7 of 7 after the ECO stage's swap (SRAM
early offsets 72.2 to 91.2 ps at SS in the window 64 to 96 ps, 44.7 to 54.4
ps at FF in 36.8 to 55.2 ps); before the swap check-clock failed at SS with
63.1 ps on u_mem_luma_line1 and 96.1 ps on u_mem_residual0. ``make
checks`` on release 1.1 passed 7 of 7 (offsets 77.1 to 97.5 ps at SS in 72
to 108 ps, 48.8 to 59.1 ps at FF in 40 to 60 ps). ``make REVISION=lp checks`` passed 7
of 7 (offsets 66.5 to 92.8 ps at SS in 64 to 96 ps, 39.0 to 57.2 ps at FF in
38.4 to 57.6 ps, SLVT 0 %), and ``make REVISION=compact checks`` had passed 7
of 7 on the derivative's same layout before these runs (offsets 69.1 to 88.8
ps at SS and 42.1 to 55.9 ps at FF). The grade's SLVT share is 19.9 % of its
cells (limit 25 %). The hand-off views timed alone (``make views-timing``)
have no unconstrained endpoint in any mode for any implementation, with
setup at SS in func of +13.5 ps (release 1.1), -0.4 ps (the grade, above),
+8.6 ps (the revision) and 0.0 ps (the derivative).

Not run
-------

The grade's IR drop at 1.70 mW a macro (``signoff/ipred_833_fullrate.toml``)
and the derivative's BIST power (``signoff/ipred_compact_bist.toml``) were
not run on these layouts.

The derivative's second whole run closed what the first had left open.
