Whole sign-off of RTL 1a7c77a
=============================

The layout of commit 863a1f9 (RTL 1a7c77a, frozen) was rebuilt with
``make signoff SIGNOFF_ARGS=--record`` and signed off by the whole
``signoff run signoff/ipred.toml -j 4``, every check in the modes func, bist
and shift at SS, TT and FF. The run took 74 minutes.
It is the first whole run since `signoff-first-pass <signoff-first-pass.rst>`_,
whose layout was made from RTL 97d0a1c.

Report
------

Every check passed, and each check marked FAIL failed only on a pending row
with nothing left under it::

    FAIL  structure    7 of 8 items passed, 79 s
            fail pending/drivers: nothing fails under the pending row ipred:structure:drivers: remove the row
    FAIL  electrical   19 of 20 items passed, 1341 s
            fail pending/*: nothing fails under the pending row ipred:electrical: remove the row
    FAIL  slack        54 of 55 items passed, 1348 s
            fail pending/*: nothing fails under the pending row ipred:slack: remove the row
    FAIL  rtl          7 of 8 items passed, 2574 s
    FAIL  clocks       15 of 16 items passed, 3738 s
    FAIL  drc          3 of 4 items passed, 4127 s
            fail pending/rule/M6.W.2: nothing fails under the pending row ipred:drc:rule/M6.W.2: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            note: 18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=93820 die_area_um2=69251 ... power_mw=93.393 period_ns=0.943
             setup_slack_ns=0.021852 hold_slack_ns=0.008612 timed_endpoints=1.4298e+05 exceptions=10
    SIGNOFF FAIL ipred (not signed off): 23 passed; failed: rtl, structure, drc, slack, clocks, electrical, record;
             not applicable: frozen, antenna, rebuilt, levels

Against the first pass, the fixes of the runs since then show up here: the
scan outputs have one driver each (structure), the M6 pads of the grid's via
stacks no longer break M6.W.2 (drc), the tree meets the clock-pin slew and
port-register skew limits (clocks), the scan enable's tree stays within its
slew limit after routing (electrical), and setup and hold pass in every
mode at every corner (slack), at +21.9 ps and +8.6 ps.

The rows were removed from signoff/pending, and the whole run was repeated
on the same layout without --record (``make signoff``, 72 minutes), so that
the record check compares with runs/signoff.csv. It ended::

    PASS  electrical   19 of 19 items passed, 1225 s
    PASS  slack        54 of 54 items passed, 1233 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ipred: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures: setup +21.9 ps (func and bist at SS), hold +8.6 ps (FF),
port-register skew 21.6 ps, clock-pin slew 34.3 ps, IR drop 1.18 % on VDD
and 1.22 % on VSS, power 93.4 mW (72.0 mW of it in the macros). The project's
own checks that follow in make signoff passed, except check-clock at FF (SRAM
offset 46.2 to 64.0 ps against 40 to 60 ps), which stands in signoff/pending.

Notes of the report
-------------------

These are what the run itself says it left out or estimated. They are not
misses, but they bound what the verdict covers:

- rtl: "not a full proof: 3594 of 69362 compare points rest on 20000 random
  cycles" (lane adders), and the comparison holds scan_en and test_mode at 0.
- drc: "the deck ran on 141 of the die's 703 windows"; "96419 markers lie in
  14 rules that stock blocks break too, and are not judged"; the macros are
  black boxes with their LEF pins.
- lvs: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- slack, power and ir: paths and power through ``fakeram_256x128`` rest on its
  typical-only view and are estimates; IR drop is static, from the 17 M9 pin
  shapes of each rail.
- crossings: shift mode was not searched.
