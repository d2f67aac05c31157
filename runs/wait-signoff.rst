Beats that wait at reconstruction: sign-off runs of the new layouts
===================================================================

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
833 ps grade         52ae2e9     SIGNOFF FAIL (30 passed; slack failed:
                                 setup -1.3 ps at SS in func and bist)
compact derivative   52ae2e9     SIGNOFF PASS (31 passed; antenna, levels
                                 and record not applicable)
833 ps grade         c2fc59a     SIGNOFF PASS (31 passed; antenna, levels
                                 and record not applicable)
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

================================  ============  ============  ============  ============
figure                            release 1.1   revision      derivative    833 ps grade
================================  ============  ============  ============  ============
commit of the run                 53ef531       d3f6592       52ae2e9       c2fc59a
setup, func and bist              +17.8 ps      +19.4 ps      +19.1 ps      +3.7 ps
hold, func and bist               +9.3 ps       +9.2 ps       +12.8 ps      +12.4 ps
setup, shift                      +5,599.3 ps   +5,579.7 ps   +5,572.6 ps   +5,623.2 ps
port-register skew, SS            26.0 ps       20.0 ps       28.2 ps       18.0 ps
limit                             47.15 ps      47.15 ps      47.15 ps      41.65 ps
clock slew at register pins, TT   28.4 ps       37.3 ps       32.8 ps       29.7 ps
static IR drop, worst rail        1.22 %        0.82 %        0.93 %        1.32 %
power, workload run               94.9 mW       53.0 mW       53.9 mW       106.4 mW
of which the macros               72.0 mW       30.7 mW       30.7 mW       78.0 mW
DRC violations (windows)          0 (141)       0 (141)       0 (126)       0 (141)
cells after synthesis             96,457        100,254       100,254       94,042
mutants caught, all and control   93.3, 90.0 %  93.3, 90.0 %  93.3, 90.0 %  93.3, 90.0 %
================================  ============  ============  ============  ============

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

The compact derivative
----------------------

Every check passed on the layout of ``runs/wait-layouts.rst`` (its ECO stage
with the two SRAM clock swaps). The worst setup path at SS runs inside the
cross-component unit (``alpha[3]`` to ``beta_q[10]``, +19.1 ps), and the
worst hold path at FF is a scan path in the block sequencer
(``current[40]`` to ``current[48]``, +12.8 ps). The mutant check left the
revision's four survivors (``u_clock_mux.test_mode`` stuck at 0,
previous_same, read_valid and top_last_load). ::

    PASS  slack        54 of 54 items passed, 2092 s
    PASS  drc          3 of 3 items passed, 3469 s
    SIGNOFF PASS ipred_compact: 31 passed; not applicable: antenna, levels, record

Beside it ran, one after the other, a timing session on the grade's first
run (its command paths), the grade's ECO stage and views, the revision's
check-clock and the CI run in a clean clone, and in its last ten minutes the
derivative's own checks. The ``make checks`` that ``make signoff`` starts
after the sign-off command was stopped, so that the grade's second run could
start alone; the derivative's own checks were run again (below).

The 833 ps grade
----------------

The first whole run on the grade's layout (commit 52ae2e9) passed every check
but slack: setup at SS in func and bist missed by 1.3 ps on cmd_data[12] into
``u_command_decoder.port_data[12]``, and four endpoints missed by 3.4 ps in
all (cmd_data[12], [20], [57] and [46]). The flow's ECO stage had read +4.4 ps.
Hold was +12.4 ps, power 106.4 mW on the workload run. ::

    FAIL  slack        52 of 54 items passed, 1447 s
            fail setup/func/SS: -0.001344 ns (at least 0), cmd_data[12] to u_command_decoder.port_data[12]$_DFF_P_/D; 4 of 50409 endpoints miss, by 0.003375 ns in all
    SIGNOFF FAIL ipred_833 (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, record

Each of the seven slowest command inputs runs through an HB4xp67, an HB2xp67
and the input buffer. The run read their hold at +30.8 to +31.8 ps at FF in
func and +27.0 ps in shift, so the ECO stage now swaps each HB2xp67 to an
HB1xp67 (``runs/wait-layouts.rst``, section The grade's command inputs,
commits ef1e378 and c2fc59a). The second run, on that layout:

every check passed. The seven swapped inputs read +24.6 to +28.1 ps of setup
at SS, and 20.6 ps of hold at FF in func and 15.7 ps in shift. The worst
setup path at SS is now rst_n into a copy of the command gate
(``clone_2_u_cg_command_u_icg``, +3.7 ps), the command port's worst is
cmd_data[52] (+4.0 ps), and the worst hold path at FF is a scan path in the
weighting unit (``lane[5].coefficient1[5]`` to ``row5[5]``, +12.4 ps). The
mutant check left release 1.1's four survivors. ::

    PASS  slack        54 of 54 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 4291 s
    SIGNOFF PASS ipred_833: 31 passed; not applicable: antenna, levels, record

Beside it ran the revision's and the derivative's hand-off view timing, the
derivative's check-clock and, in its last 30 minutes, release 1.1's and the
grade's view timing; its gate-level check took 3,175 s against 2,264 s in the
first run.

Own checks
----------

``make checks`` of each implementation, on the layout that its sign-off run
read:

* Release 1.1: 6 of 7 (check-util fails at 56.61 %); check-clock passed in
  every mode and corner, run alone.
* Low-power revision: 5 of 7. check-scan, both four-state runs, check-slvt
  and check-floorplan (run on its own) pass; check-util fails (56.97 %). check-clock, run again in full, failed at FF in
  func and bist: u_mem_residual0's early offset is 38.3 ps against the window
  of 38.4 to 57.6 ps (65.9 ps at SS, inside 64 to 96 ps); every other run of
  the nine passed. The macro's clock runs from the tree through three
  BUFx12f to its ICGx5 and has no delay cell. The check's script, run on
  copies of the routed DEF with the first BUFx12f (``clock_chain30236``) made
  a BUFx6f or a BUFx16f and the same extracted wires, read the macro at
  36.1 ps and 36.5 ps at FF: neither swap mends it. No change was made, since
  any would need the revision's ECO stage and a whole sign-off run again;
  ``signoff/pending`` lists the miss.
* Compact derivative: 6 of 7. check-scan, both four-state runs, check-slvt
  (0 % SLVT) and check-floorplan pass; check-util fails (67.34 % against
  66 %). check-clock, run on its own after the
  sign-off, passed in every mode and corner (early offsets 65.8 to 78.6 ps at
  SS, 42.3 to 50.0 ps at FF; mean insertion delay 349.0 ps at SS, 206.7 ps
  at FF). check-scan traced 22,986 flops in 6 chains of 1,436 and 10 of
  1,437.
* 833 ps grade: 7 of 7, in ``make signoff`` after the second run: SLVT
  20.57 %, starting utilization 56.36 %, early offsets 68.5 to 90.4 ps at SS
  and 42.2 to 53.4 ps at FF, mean insertion delay 327.8 ps at SS and 194.8 ps
  at FF, and 16 chains of 1,435 flops.

Hand-off views timed alone
--------------------------

``make views-timing`` of each implementation (one session a mode and
corner) found no unconstrained endpoint and no unclocked register in any
mode. Setup at SS and hold at FF:

=====================  ==========  =========  ==========  =========
implementation         func, bist  hold, FF   shift, SS   hold, FF
=====================  ==========  =========  ==========  =========
release 1.1            -1.7 ps     +10.1 ps   +5,576 ps   +10.1 ps
833 ps grade           +4.3 ps     +12.8 ps   +5,629 ps   +12.8 ps
low-power revision     +2.5 ps     +10.2 ps   +5,577 ps   +10.2 ps
compact derivative     +4.3 ps     +10.4 ps   +5,566 ps   +7.1 ps
=====================  ==========  =========  ==========  =========

Release 1.1's, the revision's and the derivative's setup reads 15 to 20 ps
worse alone than in their sign-off runs, since the hand-off SDC's port
budgets start from a reference register clocked later than the sign-off's;
the grade's reads 0.6 ps better. The check fails only on unconstrained
endpoints. Release 1.1's earlier run had
been stopped by the kernel (out of memory) in shift at FF, and was made again
in full.

Not run
-------

Power in BIST and scan shift and the grade's IR drop at 1.70 mW a macro were
not run on these layouts.
