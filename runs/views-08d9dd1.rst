Timing of the hand-off views at 08d9dd1
=======================================

The hand-off views in ``build/flow/views`` were timed on their own, as an
integrator receives them. Their sha256 sums equal those of release 1.0
(`release-1.0 <release-1.0.rst>`_) for every file but the GDS, which was
not read, so the layout is that of 65a2337. ``make views-timing`` runs
``scripts/time_views.tcl`` in openroad once per mode and corner, in a fresh
session that reads only that corner's cell and SRAM Liberty, the netlist
``ipred.v``, the corner's SPEF and the mode's SDC. OpenROAD's netlist reader
also needs the kit's technology and cell LEFs, which carry no timing. Only
one corner is loaded per session, because with both loaded the fast corner
takes slow delays in places. A session fails when a file is missing, when
read_spef or read_sdc prints a warning or an error, or when the SDC defines
no clock.

Results
-------

``make views-timing``, at 08d9dd1, 4 threads, on the views of 65a2337:

=====  ======  ========  ===============  ==========  =============  =============
mode   corner  clock     setup WNS (ps)   TNS (ps)    hold WNS (ps)  unconstrained
=====  ======  ========  ===============  ==========  =============  =============
func   SS      clk       +20.5            0.0         +34.5          0
func   FF      clk       +184.3           0.0         +12.1          0
bist   SS      clk       +20.5            0.0         +34.5          0
bist   FF      clk       +184.3           0.0         +12.1          0
shift  SS      scan_clk  +9170.3          0.0         +65.4          43479
shift  FF      scan_clk  +9498.8          0.0         +27.6          43479
=====  ======  ========  ===============  ==========  =============  =============

::

    views_timing: func slow: clocks clk, setup WNS 20.5 ps, TNS 0.0 ps, hold WNS 34.5 ps, unconstrained endpoints 0, unclocked register pins 0
    views_timing: func fast: clocks clk, setup WNS 184.3 ps, TNS 0.0 ps, hold WNS 12.1 ps, unconstrained endpoints 0, unclocked register pins 0

The worst setup path in func and bist starts at rst_n and ends at the enable
of ``u_cg_residual.u_icg``, as in the sign-off report. The release sign-off
of the same layout (`signoff-65a2337 <signoff-65a2337.rst>`_) gave setup
+19.4 ps and hold +11.8 ps, and the flow's own ECO stage gave +21.9 ps and
+12.1 ps. The views therefore read 1.1 ps more setup slack and 0.3 ps more
hold slack than sign-off. The cause of that small gap was not traced. bist
gives the same figures as func, because only the SRAM wrappers' muxes change
with bist_mode and no worst path passes through them.

In shift, 43,479 endpoints are unconstrained: 22,278 SI pins, 20,307 D pins,
733 clock gate enables, 146 ports and 15 other register pins. In a sample of
one SI pin in twenty (1,115 pins), each of the 1,098 unconstrained ones is
clocked through a clock gate (ICGx1 to ICGx8DC). This matches a known limit
of OpenSTA. A clock gate whose SE pin is held at 1 (scan_en is 1 in shift)
passes no rising edge, so the registers behind it are left untimed. The
sign-off timer times them. The other 17 pins of the sample sit behind clock
gates too, and why they are timed was not traced. The shift figures above
therefore cover only a small part of the scan paths. The target does not
fail on unconstrained endpoints, for this reason, and prints their count
instead.

This explanation was wrong, and runs/views-shift-e1f1f12.rst corrects it.

Bad inputs
----------

The target was run on a copy of the views with ``cmd_valid`` misspelled as
``cmd_vaild`` in ``ipred_func.sdc``, no fast SPEF, and no bist or shift SDC.
It ran every session and then exited 2 (make's error)::

    views_timing: func slow FAILED: read_sdc reported 3 problems, the first: [WARNING STA-0366] port 'cmd_vaild' not found.
    views_timing: func fast FAILED: .../views_bad/ipred_fast.spef is missing
    views_timing: bist slow FAILED: .../views_bad/ipred_bist.sdc is missing
    make: *** [mk/backend.mk:51: views-timing] Error 1

A bist SDC that holds only the set_load lines ended with ``views_timing: bist
slow FAILED: no clock is defined``. With no ``stamp`` file in VIEWS_DIR, the
target stops before any session with ``views-timing: no views in ..., run
make views first``.

Timing model against flat timing
--------------------------------

The timing models ``ipred_slow.lib`` and ``ipred_fast.lib`` cover mode func
only. ``scripts/compare_model.tcl`` times each model as a single instance in
a wrapper netlist, and the flat netlist with its SPEF, at each corner. Both
sides use the port constraints of ``ipred_func.sdc``: clock, uncertainty,
case analysis, port delays, drivers and loads. The -reference_pin is removed
on both sides, so that port delays count from the clock edge at the clk
port, as they do at a top. The model side also drops the derates. The figures
are taken from port slacks. An input's setup figure is how long before the
edge its data must arrive, and its hold figure is how long after the edge
the data must stay. An output's figure is its arrival after the edge. The
insertion figures come from ``report_clock_latency -include_internal_latency``.
Every figure includes the 28 ps and 8 ps uncertainty and the BUFx4 port
drivers, the same on both sides. Each row takes the worst port of its
group. Two more columns show the model with the constraints' global 5% OCV
applied at the top, and the flat netlist without OCV. A last column shows
the flat netlist with bist_mode at 1 (mode bist).

.. list-table:: Mode func, SS corner (ps)
   :header-rows: 1

   * - ports
     - figure
     - model
     - flat
     - model - flat
     - model, OCV at top
     - flat, no OCV
     - flat, bist
   * - cmd_in
     - setup before the edge
     - 5.3
     - 5.5
     - -0.2
     - 5.8
     - -11.7
     - 5.5
   * - cmd_in
     - hold after the edge
     - 232.9
     - 233.4
     - -0.5
     - 233.2
     - 209.4
     - 233.4
   * - res_in
     - setup before the edge
     - 10.7
     - 11.1
     - -0.4
     - 10.9
     - -15.8
     - 11.1
   * - res_in
     - hold after the edge
     - 225.7
     - 226.5
     - -0.8
     - 226.1
     - 202.7
     - 226.5
   * - rst_n
     - setup before the edge
     - 28.5
     - 28.8
     - -0.3
     - 28.8
     - 13.3
     - 28.8
   * - rst_n
     - hold after the edge
     - 220.3
     - 220.9
     - -0.6
     - 220.6
     - 196.5
     - 220.9
   * - bist_in
     - setup before the edge
     - -36.6
     - -36.2
     - -0.4
     - -36.4
     - -64.5
     - -36.2
   * - bist_in
     - hold after the edge
     - 198.8
     - 199.2
     - -0.4
     - 199.1
     - 172.1
     - 199.2
   * - cmd_out
     - latest output
     - 550.7
     - 578.0
     - -27.3
     - 578.3
     - 550.5
     - 578.0
   * - cmd_out
     - earliest output
     - 508.2
     - 483.0
     - +25.2
     - 482.8
     - 508.4
     - 483.0
   * - res_out
     - latest output
     - 617.9
     - 648.7
     - -30.8
     - 648.8
     - 617.8
     - 648.7
   * - res_out
     - earliest output
     - 578.9
     - 550.1
     - +28.8
     - 550.0
     - 579.1
     - 550.1
   * - pix_out
     - latest output
     - 717.6
     - 753.6
     - -36.0
     - 753.5
     - 717.7
     - 753.6
   * - pix_out
     - earliest output
     - 512.5
     - 487.3
     - +25.2
     - 486.9
     - 513.0
     - 487.3
   * - bist_out
     - latest output
     - 639.8
     - 671.6
     - -31.8
     - 671.8
     - 639.6
     - 671.6
   * - bist_out
     - earliest output
     - 504.4
     - 479.1
     - +25.3
     - 479.2
     - 504.3
     - 479.1
   * - clock
     - earliest insertion
     - 236.2
     - 224.1
     - +12.1
     - 236.0
     - 235.9
     - 224.1
   * - clock
     - latest insertion
     - 386.4
     - 405.8
     - -19.4
     - 386.6
     - 386.4
     - 405.8

.. list-table:: Mode func, FF corner (ps)
   :header-rows: 1

   * - ports
     - figure
     - model
     - flat
     - model - flat
     - model, OCV at top
     - flat, no OCV
     - flat, bist
   * - cmd_in
     - setup before the edge
     - -5.6
     - -5.5
     - -0.1
     - -5.4
     - -15.9
     - -5.5
   * - cmd_in
     - hold after the edge
     - 164.1
     - 164.2
     - -0.1
     - 164.2
     - 150.2
     - 164.2
   * - res_in
     - setup before the edge
     - -29.1
     - -28.8
     - -0.3
     - -29.0
     - -39.9
     - -28.8
   * - res_in
     - hold after the edge
     - 164.5
     - 164.9
     - -0.4
     - 164.7
     - 151.0
     - 164.9
   * - rst_n
     - setup before the edge
     - 12.4
     - 12.5
     - -0.1
     - 12.6
     - 3.2
     - 12.5
   * - rst_n
     - hold after the edge
     - 158.6
     - 158.8
     - -0.2
     - 158.8
     - 144.1
     - 158.8
   * - bist_in
     - setup before the edge
     - -56.6
     - -56.3
     - -0.3
     - -56.4
     - -72.1
     - -56.3
   * - bist_in
     - hold after the edge
     - 153.3
     - 153.4
     - -0.1
     - 153.4
     - 137.3
     - 153.4
   * - cmd_out
     - latest output
     - 312.0
     - 327.4
     - -15.4
     - 327.6
     - 311.8
     - 327.4
   * - cmd_out
     - earliest output
     - 293.1
     - 278.5
     - +14.6
     - 278.4
     - 293.2
     - 278.5
   * - res_out
     - latest output
     - 340.2
     - 356.9
     - -16.7
     - 357.2
     - 339.9
     - 356.9
   * - res_out
     - earliest output
     - 321.5
     - 305.8
     - +15.7
     - 305.4
     - 321.9
     - 305.8
   * - pix_out
     - latest output
     - 436.5
     - 458.6
     - -22.1
     - 458.4
     - 436.7
     - 458.6
   * - pix_out
     - earliest output
     - 293.7
     - 279.4
     - +14.3
     - 279.0
     - 294.1
     - 279.4
   * - bist_out
     - latest output
     - 375.1
     - 393.5
     - -18.4
     - 393.9
     - 374.8
     - 393.5
   * - bist_out
     - earliest output
     - 292.0
     - 277.5
     - +14.5
     - 277.4
     - 292.1
     - 277.5
   * - clock
     - earliest insertion
     - 138.6
     - 131.5
     - +7.1
     - 138.5
     - 138.4
     - 131.5
   * - clock
     - latest insertion
     - 240.4
     - 252.3
     - -11.9
     - 240.5
     - 240.3
     - 252.3

At both corners, every input's setup and hold figure in the model is within
0.8 ps of the flat figure, so the model's check arcs carry the derates of
the constraints. The driving-cell trap is absent. The views were written
without set_driving_cell, and the model's clk pin sees only the wrapper's
own driver (2 to 4 ps).

The outputs and the clock insertion differ by 7 to 36 ps, because the
model's delay arcs and its clock tree path were written without the OCV
derates. They match the flat figures without OCV within 0.5 ps. With the
constraints' global derate (-early 0.95, -late 1.05) on the model at the top,
every output matches the flat figure within 0.5 ps, and the check arcs move
by at most 0.4 ps. An integrator must therefore derate the block's instance
as its own cells (cell delay, not cell check), or the outputs read 15 to
36 ps optimistic.

Since a uniform 5% derate brings every output within 0.5 ps, no worst
output path passes through an SRAM, whose typical-only delay is derated by
10% in the constraints. The internal clock latency
of report_clock_latency is not derated, so the model's insertion stays 7 to
19 ps inside the flat range at the top. The earliest insertion falls at an
SRAM clock pin (``u_mem_ccp1`` at SS, ``u_mem_chroma_line0`` at FF), which
the tree offsets early on purpose. The latest falls at a register. The
model's range thus includes the SRAMs' offset and is not the registers'
spread, so it should not be used to balance the top's tree.

The flat figures in mode bist equal those of func in every group at both
corners. The model's arcs on bist_start, bist_done and bist_fail therefore
hold in mode bist too, and the ports need no bist model. The model gives
bist_mode no arc, because func holds it at 0 by case analysis. test_mode,
scan_en and scan_clk have no arc either. At the top, bist_mode is untimed
and must be treated as a static mode pin, changed only while the block is
idle. Shift at 100 MHz on scan_clk is not covered by the model at all. The
model's scan_in and scan_out arcs are clocked by clk. Scan timing at the top
needs the flat netlist with ``ipred_shift.sdc``, or a shift model, which
``make views`` does not write.

Commands
--------

Both were run at 08d9dd1, each run in turn at 4 threads, with logs in a
scratch folder::

    make views-timing FLOW_BUILD=SCRATCH VIEWS_DIR=build/flow/views
    VIEWS_DIR=build/flow/views COMPARE_DIR=SCRATCH/compare \
      openroad -no_init -exit scripts/compare_model.tcl

A views-timing session takes about a minute and a half, of which read_spef
takes about 20 s. A compare_model run takes about 9 minutes, most of it in
the two flat sessions.

Not run
-------

The GDS was not checked, and the LEF abstract was read only to link the
model in its wrapper. No top was built around the model, so the figures
above come from a one-instance wrapper. Only mode func
has a model, so no bist or shift model was compared. The 1.1 ps setup gap
to sign-off was not traced. Paths through ``fakeram_256x128`` rest on its
typical-only Liberty and are estimates.
