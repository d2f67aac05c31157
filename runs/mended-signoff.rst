Mended RTL: sign-off runs of the new layouts
=============================================

The layouts of runs/mended-layouts.rst (commit 1d02003 with
``constraints/synthesis.sdc``, 8 threads in every stage) were taken to the
sign-off command on the working build. None of the whole runs reached its
verdict in the time available, for the reasons below, so no implementation is signed
off on these layouts yet. What each run judged before it stopped is listed
here; every check that ran passed.

Runs
----

===============================  ==========================================  ====================================
implementation                   command                                     outcome
===============================  ==========================================  ====================================
release 1.1                      ``make signoff`` (whole, ``-j 4``)          23 checks passed, 2 not applicable;
                                                                             stopped in drc after 95 minutes
low-power revision, first run    ``make REVISION=lp signoff``                13 checks passed; stopped in drc
low-power revision, second run   ``signoff run signoff/ipred_lp.toml -j 3``  22 checks passed, 1 not applicable;
                                                                             stopped in drc (44 of 141
                                                                             windows)
                                 ``--record``
compact derivative               ``signoff run signoff/ipred_compact.toml``  slack, electrical and power passed;
                                                                             clocks had not ended
                                 ``--only slack,clocks,electrical,power``
833 ps grade                     none                                        the layout's router violations stop
                                                                             its views; see below
===============================  ==========================================  ====================================

The first whole runs of release 1.1 and of the revision ran side by side,
with layout runs beside them. The sign-off command's own process grows to 11
to 14 GB in its DRC, and the machine (48 GB) ran out of memory twice: the
kernel stopped the revision's run in drc after 13 checks, and later release
1.1's after 23. The revision's second run then ran alone among the sign-offs.
The DRC of this die checks 141 windows of 10 um (a fifth of the die), about
one a minute with one job slot and two to three with four, so a whole run
takes about two hours here.

Release 1.1, first whole run
----------------------------

Passed: lock, rebuilt (the abstract equals ``views/ipred.lef`` byte for byte,
and the two timing models equal the committed ones), size, design,
structure, grid, crossings, equiv, lvs, placement, macros, power, bench,
coverage, electrical, parasitics, slack, corners, ir, rtl, routing and
gatesim. Not applicable: frozen (the configuration freezes nothing, since
release 1.1 is a new layout; its outline and pins are held by the rebuilt
abstract) and antenna. Not reached: drc, mutants, clocks, sdc, constrained,
exceptions, levels, goals, faults and record. The worst slacks of its timing
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)::

    func and bist  SS  setup +18.6 ps   hold +34.0 ps
    func and bist  FF  setup +183.5 ps  hold +12.4 ps
    shift          SS  setup +5,576.8 ps
    shift          FF  setup +5,758.9 ps

The instance powers of its power check (``power/instances.tsv``, workload
run at TT) sum to 70.00 mW; with the 1.5 mW a macro that the limits add,
that is about 94.0 mW, against 93.5 mW for the layout of release 1.4. The
sign-off did not print this figure, since the run stopped before its end.

Low-power revision
------------------

The second whole run (``--record``) passed lock, rebuilt, size, structure,
design, grid, frozen (ports, pins, pin order and outline equal to those of
release 1.1's new routed layout), crossings, lvs, placement, equiv, macros,
power, parasitics, electrical, slack, corners, bench, ir, routing, coverage
and rtl; antenna was not applicable. It was stopped in drc
(44 of 141 windows, about one a minute), gatesim and mutants, since the drc
could not end in the time left, and had not reached
clocks, sdc, constrained, exceptions, goals, faults and record. From its
reports::

    func and bist  SS  setup +11.3 ps   hold +30.6 ps
    func and bist  FF  setup +179.4 ps  hold +7.7 ps
    shift          SS  setup +5,569.5 ps
    shift          FF  setup +5,755.5 ps
    IR drop (ir/VDD.log, ir/VSS.log)   0.76 %, 0.73 %

Its instance powers sum to 28.42 mW, about 52.4 mW with the macros (goal at
most 70.0 mW; 51.67 mW on the release 1.4 layout).

Compact derivative
------------------

The run of slack, clocks, electrical and power (``-j 2``) passed slack,
electrical and power. From its reports::

    func and bist  SS  setup +6.7 ps    hold +33.1 ps
    func and bist  FF  setup +189.6 ps  hold +8.0 ps
    shift          SS  setup +5,523.8 ps
    shift          FF  setup +5,713.8 ps

Its instance powers sum to 29.03 mW, about 53.0 mW with the macros (goal at
most 70.0 mW; 51.88 mW on the release 1.4 layout).
Its clocks check was still in the timing audit when these records
were written, so port skew and clock slew are not judged on this layout.

The own checks
--------------

``make REVISION=compact checks`` passed 7 of 7 on the derivative's new
layout (check-scan, check-xprop, check-xprop-netlist, check-slvt,
check-util, check-clock, check-floorplan). The own clock check on the
revision's routed layout (``make REVISION=lp check-clock``) passed, with
SRAM early offsets of 66.5 to 92.8 ps at SS (window 64 to 96 ps) and 39.0 to
57.2 ps at FF (window 38.4 to 57.6 ps).``make checks`` passed 7 of 7 on release 1.1's new layout, with SRAM early
offsets of 77.1 to 97.5 ps at SS (window 72 to 108 ps) and 48.8 to 59.1 ps
at FF (window 40 to 60 ps), a utilization of 56.11% at the floorplan and
SLVT 0%. The derivative's own clock check read 69.1 to 88.8 ps at SS and 42.1
to 55.9 ps at FF. ``make REVISION=lp checks`` passed 7 of 7 (SLVT 0%).
The hand-off views timed alone (``make views-timing``) had no unconstrained
endpoint in any mode for release 1.1, the revision and the derivative, with
setup at SS in func of +13.5, +8.6 and 0.0 ps.

Not run
-------

No whole run reached its verdict, so nothing here is SIGNOFF PASS, and the
figures of ``runs/signoff.csv`` are still those of the release 1.4 layouts.
The 833 ps grade has no sign-off run on its new layout.
