Shift timing through the clock gates in the hand-off constraints
================================================================

The earlier explanation in runs/views-08d9dd1.rst and in the integration
guide, that the timer passes no edge through a clock gate whose enable is
held at 1 and that only the sign-off command can time those registers, was
wrong. The constraints can avoid it, as below.

In shift, ``make views-timing`` left 43,479 endpoints unconstrained on the
views of release 1.0 (runs/views-08d9dd1.rst), and the own
clock check read an arrival at 19 of the 22,308 registers. Both sessions
read the kit's sequential Liberty and hold scan_en at 1 on its port, as
``constraints/shift.sdc`` does. The sign-off command times every shift path
of the same layout, because its timing sessions read a run-time copy of that
Liberty in their own folder.

Cause
-----

The kit's clock gates (ICGx1 to ICGx8DC) have three CLK to GCLK arcs: one
without a ``when`` that carries both the rising and the falling edge, and
two falling arcs, one ``when : "(ENA) + (!ENA * SE)"`` and one
``when : "(!ENA * !SE)"``. OpenSTA disables an arc without a condition as
soon as another arc between the same pins has a condition that the constant
pins make 1. With SE held at 1 the first condition is 1, so the only rising
arc is disabled and no register behind a gate is clocked. ENA held at 1 has
the same effect. The sign-off copy has the first ``when`` removed, so its
remaining condition is 0 in shift and the rising arc stays.

This was seen on one ICGx1_ASAP7_75t_R between two SDFHx1_ASAP7_75t_R in
``sta``, with scan_clk on the gate's CLK and SE held at 1::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.51:15.36
      v -> v 14.65:15.35
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 14.65:15.35
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.41:15.08

    gate CLK GCLK constant SE=1
    capture/CLK arrival -INF

With the kit's file and SE free or at 0 (ENA free), and with the sign-off
copy in every case tried (SE at 1, 0 or free, ENA at 1 or free), the capture
flop is clocked and its SI path has 9,907.4 ps of setup and 53.6 ps of hold
slack. ``sta_cond_default_arcs_enabled`` is 1 by default, and setting it to 0
also drops the gate's ENA checks. No timer setting keeps the rising arc
while SE is held at 1.

Note that ``check_setup`` counts these registers as clocked (0 unclocked
register pins in every run), because the clock network still reaches their
pins. Only their arrival is missing. The place-and-route tool's own timer
does not disable the arc, so the port budgets that ``make views`` resolves
were taken over all 22,308 registers, and the -reference_pin of
``ipred_shift.sdc`` is the same register as in func.

Fix
---

``flow/views.tcl`` now writes the shift constraints with scan_en held at 1 on
the SE pin of every scan flop instead of the port, and a false path to the SE
pin of every clock gate, since scan_en does not change in shift. The gates'
SE pins are then not constant, and their rising arc is kept. On the small
case this gives exactly the endpoints and slacks of the sign-off copy with
scan_en held at the port, the gates' ENA checks included. The SDC grows from
150 kB to 2.1 MB, one line a scan flop. ``constraints/shift.sdc`` is
unchanged, so the sign-off command reads the same shift constraints as
before.

``scripts/time_views.tcl`` now fails on any unconstrained endpoint, any
unclocked register pin and any register clock pin without a finite arrival,
in every mode. ``scripts/check_clock.tcl`` holds scan_en at the scan flops in
shift in the same way, and fails when fewer registers than the layout's scan
flops (SDFH and SDFL cells) have an arrival.

Results
-------

``make views-timing`` at e1f1f12 with the edits, 4 threads. Before is the
views of release 1.0 as they are; after is the same views with the shift SDC
written again by the edited ``flow/views.tcl`` from the same ECO database.
The sign-off figures are those of the release run's ``report.json``.

=====  ======  ==================  ==============  ===============  ==================
mode   corner  unconstrained       setup WNS (ps)  hold WNS (ps)    sign-off (setup,
               endpoints, clocked                                   hold, ps)
               register pins
=====  ======  ==================  ==============  ===============  ==================
shift  SS      43,479, 35 of       +9,170.3        +65.4            +5,597.9, +34.5
               22,324
shift  SS      0, 22,324           +5,593.1        +34.5            +5,597.9, +34.5
shift  FF      43,479, 35 of       +9,498.8        +27.6            +5,746.2, +11.8
               22,324
shift  FF      0, 22,324           +5,740.6        +12.1            +5,746.2, +11.8
=====  ======  ==================  ==============  ===============  ==================

The first row of each corner is before, the second after. func and bist are
unchanged (+20.5 and +34.5 ps at SS, +184.3 and +12.1 ps at FF, 0
unconstrained endpoints). The 22,324 register clock pins are the 22,308 scan
flops and the 16 SRAMs. Before, the target ended with::

    views_timing: shift slow FAILED: 43479 unconstrained endpoints, 0 unclocked register pins, 22289 register clock pins without a clock arrival
    make: *** [mk/backend.mk:51: views-timing] Error 1

The worst shift setup path is now that of sign-off, from
``u_reconstruction.pix_shape`` through ``u_cg_reconstruction.u_icg/GCLK`` to
the pix_shape port at SS, and to pix_x[12] at FF. Hold matches sign-off
within 0.3 ps. The worst hold path of sign-off at FF, the SI hop from
``chroma_column[28].lane[57].cb_sample[8]`` to ``lane[56].cr_sample[3]``
(+11.8 ps), reads +12.7 ps in the hand-off session.

Setup reads 4.8 ps (SS) and 5.6 ps (FF) less slack than sign-off, which is
outside the 2 ps that was aimed at. At SS, 3.6 ps of it is the data path from
the flop to the port, which is slower on the hand-off SPEF (QN load 14.6 fF
against 13.6 fF in the sign-off report). About 1.5 ps is the reference
register, and the launching clock gives back 0.3 ps. The hand-off SDC counts
the port budgets from ``u_neighbor_store.depth_q[144]``, and sign-off from
``u_neighbor_store.chroma_column[12].lane[25].cb_sample[5]`` at SS and
``u_memory_bist.drain[0]`` at FF, each the register nearest the mean in its
own session. Neither part comes from the clock gates, and func shows the same
kind of gap (1.1 ps and 1.9 ps).

``make check-clock`` on the release layout (``build/flow/eco/ipred.def``,
extracted again in a scratch folder) now reads an arrival at all 22,308
registers in shift, as in func and bist, and passes in all nine runs. The
shift registers were at 19 before (``build/checks/clock/shift.SS.log`` of
the release run).

=====  ======  =================  ==============================
mode   corner  registers read     insertion delay, mean and range
=====  ======  =================  ==============================
shift  SS      19 before, 22,308  391.0 ps, 369.7 to 420.0 ps
shift  TT      19 before, 22,308  285.4 ps, 273.9 to 311.7 ps
shift  FF      19 before, 22,308  226.2 ps, 214.2 to 250.4 ps
=====  ======  =================  ==============================

``make check-clock-bad`` now also runs shift at SS with scan_en held at its
port again, which is the old session with the new count, and expects it to
fail::

    check_clock: FAIL: shift SS: 19 registers have a clock arrival, fewer than the 22308 scan flops
    checks-bad: shift with scan_en held at the port failed on its bad input, as expected

Commands
--------

From the project's root; SCRATCH stands for a scratch folder outside the
checkout::

    FLOW_BUILD=SCRATCH/flow VIEW_CORNER=slow VIEW_MODE=shift \
      $(PNR_RUN of tools/tools.mk, 4 threads) flow/views.tcl
    make views-timing VIEWS_DIR=build/flow/views VIEWS_TIMING=SCRATCH/vt_before
    make views-timing VIEWS_DIR=SCRATCH/views_fixed VIEWS_TIMING=SCRATCH/vt_after
    make check-clock BUILD=SCRATCH/build ROUTED_DEF=build/flow/eco/ipred.def FLOW_THREADS=4
    make check-clock-bad BUILD=SCRATCH/build ROUTED_DEF=build/flow/eco/ipred.def FLOW_THREADS=4

SCRATCH/flow/eco held links to the ECO database of release 1.0, and
SCRATCH/views_fixed held links to the release views with the new shift SDC.

Not run
-------

The runs above were made on the layout of release 1.0. Only the shift SDC
of the release views was written again, so the
other views and the timing models, which cover func only, are those of
release 1.0.
The sign-off command was not run on the edited files, and the reference
register and parasitic gaps above were not closed.
