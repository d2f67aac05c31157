Beats that wait at reconstruction: sign-off runs of the new layouts
==================================================================

Each implementation's layout of ``runs/wait-layouts.rst`` was taken through
``make signoff`` with ``SIGNOFF_ARGS='--record -j 12'``, one whole run at a
time. The sign-off command's own process holds 14 to 16 GB through a run, and
the machine has 47 GB.

Runs
----

===================  ==========  ==========================================
implementation       commit      verdict
===================  ==========  ==========================================
release 1.1          53ef531     SIGNOFF PASS (30 passed; frozen, antenna,
                                 levels and record not applicable)
low-power revision   a02850b     stopped by the kernel (out of memory) after
                                 11 checks, with four clock checks and a
                                 synthesis running beside it
low-power revision   d3f6592     SIGNOFF PASS (31 passed; antenna, levels
                                 and record not applicable)
833 ps grade         d79cb79     stopped by hand after 9 checks: with the
                                 revision's run in its last checks, the
                                 machine ran out of memory
compact derivative   (none)      not run
===================  ==========  ==========================================

Release 1.1's run took the testbench before the stalls run filled and
drained the queue of beats at reconstruction (commit c80f36e); the later runs
include it. Its bench check noted that the runs took 42 s against the 40 s of
``design.json``, which slows the gate-level and mutant checks but fails
nothing.

Figures
-------

From each run's ``report.json`` and timing reports. Setup is the worst at SS
in func and bist, hold the worst at FF; shift setup is at SS. Power is the
sign-off's total on the workload run at TT, with 1.5 mW a macro.

================================  ============  ============
figure                            release 1.1   revision
================================  ============  ============
setup, func and bist              +17.8 ps      +19.4 ps
hold, func and bist               +9.3 ps       +9.2 ps
setup, shift                      +5,599.3 ps   +5,579.7 ps
port-register skew, SS            26.0 ps       20.0 ps
limit                             47.15 ps      47.15 ps
clock slew at register pins, TT   28.4 ps       37.3 ps
static IR drop, worst rail        1.22 %        0.82 %
power, workload run               94.9 mW       53.0 mW
of which the macros               72.0 mW       30.7 mW
DRC violations (windows)          0 (141)       0 (141)
cells after synthesis             96,457        100,254
mutants caught, all and control   93.3, 90.0 %  93.3, 90.0 %
================================  ============  ============

Release 1.1
-----------

Every check passed on the layout of b34bc9a. The worst setup path at SS is
rst_n into ``u_cg_residual`` (+17.8 ps), as on the previous layout, and the
worst hold path at FF runs between two neighbor store registers
(``row_entry[14].luma_right[7]`` to ``chroma_column[19].lane[38].cr_sample[2]``,
+9.3 ps). The mutant check left the four survivors of the previous layout
(u_mem_ccp0's ce stuck at 1, previous_same, and the control mutants
read_valid and top_last_load). ::

    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ipred: 30 passed; not applicable: frozen, antenna, levels, record

``make checks`` then passed 5 of 7. check-util failed on the starting
utilization of 56.61% (``runs/wait-layouts.rst``), and check-clock was ended
by a stray stop after its func and bist SS results had passed (SRAM early
offsets 76.3 to 93.2 ps at SS in the window 72 to 108 ps, 44.3 to 56.4 ps at
FF in 40 to 60 ps); run again alone, check-clock passed in every
mode and corner. ``make views-timing`` found no unconstrained endpoint in any
mode, and read setup at -1.7 ps in func and bist at SS on the rst_n path,
against +17.8 ps in the sign-off, since the hand-off SDC's port budgets start
from a reference register clocked at 385.9 ps where the sign-off's is at
367.2 ps.

Low-power revision
------------------

Every check passed. The worst setup path at SS is rst_n into
``u_cg_command`` (+19.4 ps), and the worst hold path at FF runs inside the
reference builder (``extension_q[545]`` to ``ref_top[188]``, +9.2 ps). The
mutant check left four survivors: previous_same, the two control mutants of
release 1.1, and ``u_clock_mux.test_mode`` stuck at 0 at the clock mux,
which the revision's own macro gates make survive in place of release 1.1's
ccp0 ce mutant. ::

    PASS  drc          3 of 3 items passed, 3840 s
    SIGNOFF PASS ipred_lp: 31 passed; not applicable: antenna, levels, record

Its first run was stopped by the kernel while the derivative's two clock
checks, two timing trials of its SRAM clock swaps and the derivative's
synthesis ran beside it; the second ran with only the derivative's layout and
release 1.1's own checks beside it.

Not run
-------

The 833 ps grade's whole run was started beside the revision's last checks
and stopped by hand after 9 checks had passed, when the machine had no
memory left and the kernel had begun to stop other processes. Neither the
grade nor the derivative has a whole run on its new layout, so
``signoff/pending`` lists them. Power in BIST and scan shift and the grade's
IR drop at 1.70 mW a macro were not run on these layouts.
