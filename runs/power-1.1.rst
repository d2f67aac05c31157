Power breakdown of release 1.1
==============================

Release 1.1 of Mendozite-IPRED draws 93.52 mW at TT on the testbench's
workload, and 71.98 mW of it is charged to the sixteen ``fakeram_256x128``
macros. This record splits that power by macro pin, by clock network,
registers and combinational logic, by unit and by threshold voltage, and
checks a planning estimate for a low-power revision against it. The macros
have a typical-only Liberty view and carry the specification's 1.5 mW each,
so every macro figure below is an estimate.

Runs
----

The sign-off's power check ran alone on the routed layout of release 1.1,
from the checkout's root::

    signoff run signoff/ipred.toml --only power -j 4 --out build/signoff/power11

It passed, and its report's items read::

    annotated  pass  100 % (at least 95), of 461509 pins
    total      pass  93.52 mW on the run test=workload,seed=1, mode func, corner TT

The breakdown was read from that folder with::

    python3 scripts/power_breakdown.py build/signoff/power11

The script reads the sign-off's report.json, ``power/instances.tsv``,
``power/clocks.log`` (the sign-off's own lists of clock and sequential
cells), ``power/macro0.lib``, ``activity/activity.tcl`` and
``activity/run.log``. It recomputes every figure of the report from the
per-instance table within 1%, and stops with exit 1 on a missing file or
figure, a line that it can't parse or a total that doesn't add up. It takes
3 seconds. You can run it on any sign-off folder that holds the power check.

The sign-off was not run again, and no power was computed at another corner.
The activity comes from a simulation without cell delays, so glitch power is
left out, as the sign-off's report notes.

Workload
--------

The workload run (test=workload, seed=1) drives clk at 0.943 ns, which is
1.0604 GHz. Its log reads::

    tb: workload: last beat at cycle 8885, 8880 cycles from the first command
    tb: workload passed: 6144 beats checked in 9285 cycles, 0 reset(s) in traffic
    SIGNOFF clock clk 0.943000 9284

The activity covers the whole run of 8,755.8 ns, which is 9,285 cycles.
The workload proper, from the first command to the last beat, is 8,880 of
them.

Sign-off figures
----------------

======================  ========  ==========================================
figure                  mW        recomputed from
======================  ========  ==========================================
power                   93.524    instances.tsv, plus 16 x 1.5 mW
internal                58.100    instances.tsv
switching                9.313    instances.tsv
leakage                  2.112    instances.tsv
macros                  71.976    the macro instances, plus 16 x 1.5 mW
clock network            7.275    cells listed as clock in clocks.log
registers (sequential)   8.612    cells listed as sequential in clocks.log
combinational            5.660    every other cell
======================  ========  ==========================================

The 1.5 mW a macro (``macro_mw`` in ``signoff/ipred.limits.toml``) is not in
the macro view. ``power/macro0.lib`` is the platform's
``fakeram_256x128.lib`` with one change, the rd_out timing arc made
combinational instead of rising_edge, so its energies and leakage are the
platform's. The sign-off adds 1.5 mW for each macro instance to power and
to the macro figure, outside the per-instance table, and to none of
internal, switching and leakage. ``instances.tsv`` sums to 69.524 mW, and
69.524 + 24.000 = 93.524 mW. The added power does not depend on activity.

Macros
------

The clock pin's internal power (a) and the other pins' (b) were worked out
from the view's internal_power groups and each pin's activity. A pin's
power is its energy, averaged over rise and fall and weighted by the
probability of its when condition, times its toggle density, as OpenSTA
computes it. For every
macro (a) + (b) matches the internal power of ``instances.tsv`` to within
0.4 nW, and (a) + (b) + (c) + (e) matches its total. Adding (d) gives the
report's macro figure.

==============  =========  ==========  =======  ========  =========  ======
macros, mW      clk pin    other pins  leakage  added     switching  total
                internal   internal    (c)      (d)       (e)
                (a)        (b)
==============  =========  ==========  =======  ========  =========  ======
one ccp         2.853      0.003       0.129    1.500     0.014      4.498
                                                          0.023      4.507
one line        2.853      0.000       0.129    1.500     0.000      4.482
one residual    2.853      0.006       0.129    1.500     0.023      4.510
                                                          0.029      4.516
all sixteen     45.642     0.045       2.062    24.000    0.228      71.976
==============  =========  ==========  =======  ========  =========  ======

Switching is that of the rd_out nets that the macro drives. Where two lines
are given, they are the lowest and highest macro of the kind.

OpenSTA counts no internal power on the view's bus pins (addr_in and
wd_in), so (b) holds ce_in and we_in alone. The view charges them
0.013 pJ a toggle like the scalar pins, which would add 1.58 mW over the
sixteen macros. Two separate OpenSTA sessions in openroad, on copies of the
layout, parasitics, activity and view in ``/var/cache/mendozite/exp/power``
(outside the repository, and not kept), confirmed this. With the activity
of every addr_in or wd_in pin of u_mem_ccp0 and u_mem_ccp1 set to zero,
their power did not change, while zero activity on ce_in or we_in took off
1.42 and 1.34 uW. Zero activity on clk took off 2.8526 mW on u_mem_ccp0,
u_mem_ccp1 and u_mem_ccp2, which is (a). The sessions were stopped after
these macros, at about 8 minutes each.

Macro duty
----------

The duty of a macro is the static probability of its ce_in pin, the share
of cycles in which it is enabled. Every macro's clk pin toggles 2.000 times
a cycle (2.1209 toggles/ns), so every macro is clocked in every cycle.

====================  ===========  ==============  ===============
macro                 ce_in duty   enabled cycles  of 8,880 cycles
====================  ===========  ==============  ===============
u_mem_ccp0            15.21 %      1,412           15.9 %
u_mem_ccp1            15.21 %      1,412           15.9 %
u_mem_ccp2            12.45 %      1,156           13.0 %
u_mem_ccp3            12.45 %      1,156           13.0 %
u_mem_chroma_line0     0.15 %         14            0.2 %
u_mem_chroma_line1     0.15 %         14            0.2 %
u_mem_chroma_line2     0.15 %         14            0.2 %
u_mem_luma_line0       0.15 %         14            0.2 %
u_mem_luma_line1       0.15 %         14            0.2 %
u_mem_luma_line2       0.15 %         14            0.2 %
u_mem_residual0       16.48 %      1,530           17.2 %
u_mem_residual1       16.48 %      1,530           17.2 %
u_mem_residual2       16.50 %      1,532           17.3 %
u_mem_residual3       15.32 %      1,422           16.0 %
u_mem_residual4       15.30 %      1,421           16.0 %
u_mem_residual5       15.30 %      1,421           16.0 %
mean                   9.47 %
====================  ===========  ==============  ===============

The duty is taken over the 9,285 cycles of the activity. The last column
divides the enabled cycles by the 8,880 cycles of the workload proper. It
is an upper bound, since some enables may fall outside that span. The six line
macros are nearly idle on this workload, one intra region.

Macro power by pin group
------------------------

========================  ===============  ================  ===============
pin group, all macros     in the sign-off  in the view only  pin load on its
                                                             nets
========================  ===============  ================  ===============
clk                       45.642           0                 0.208
ce_in                      0.026           0                 0.002
we_in                      0.018           0                 0.002
addr_in (8 bits)           0               0.050             0.005
wd_in (128 bits)           0               1.526             0.144
rd_out nets, switching     0.228           0                 0
========================  ===============  ================  ===============

Figures in mW. The pin load is 0.5 C V\ :sup:`2` times the toggle density
at the view's 0.7 V and 5 fF a pin (25 fF for clk), and is part of the
switching power of the cells that drive those nets, not of the macros'.
Apart from the clock pin, the macros' own inputs take 0.045 mW in the
sign-off's figures, and at most 1.77 mW where the view's bus pins and the
pin loads are counted too. Holding the inputs of an idle macro saves only
the share of these toggles that falls in idle cycles.

Clock network, registers and combinational logic
------------------------------------------------

The sign-off counts as clock network every cell whose outputs all carry a
clock, and ``power/clocks.log`` lists them, so the script reproduces the
7.275 mW exactly and splits it by cell kind. It can't split a register's
clock pin from the rest of the register, because ``instances.tsv`` gives one
figure an instance. The registers' clock pins are therefore in the
sequential figure, and the macros' in (a).

==========================  ======  ========  =========  =======  =====
clock network               cells   internal  switching  leakage  total
==========================  ======  ========  =========  =======  =====
buffers                      1,499  2.786     4.082      0.007    6.875
clock gates (ICG)              743  0.338     0.052      0.003    0.393
delay cells (HB)                 3  0.002     0.002      0.000    0.004
clock mux (AO22)                 1  0.001     0.002      0.000    0.003
of these, on the macro          77  0.371     0.447      0.000    0.818
clock chains
==========================  ======  ========  =========  =======  =====

The macro clock chains are the buffers and delay cells that the clock tree
stage inserts between the tree and each macro (clock_chain and
macro_clock_delay cells). Traced in the sign-off's ``layout/final.v``, every
macro's clk pin is 5 to 7 buffers after the clock mux, and no clock gate
sits on the way.

Logic power by group
--------------------

==============  =======  ========  =========  =======  ======
group           cells    internal  switching  leakage  total
==============  =======  ========  =========  =======  ======
clock network     2,246   3.127     4.138     0.011     7.275
registers        22,308   7.926     0.675     0.011     8.612
combinational    92,121   1.360     4.272     0.028     5.660
all logic       116,675  12.413     9.085     0.049    21.548
==============  =======  ========  =========  =======  ======

Cell counts leave out 135,247 fill, decap and tap cells, which draw no
power. By unit (instance name prefix):

=======================  ======  ==========  =============  ======
unit                     clock   registers   combinational  total
=======================  ======  ==========  =============  ======
top level                6.879   0.137       3.039          10.055
u_angular_predictor      0       2.826       1.598          4.424
u_reference_builder      0.085   2.042       0.647          2.774
u_neighbor_store         0.221   1.031       0.261          1.513
u_residual_buffer        0.012   0.922       0              0.933
u_reconstruction         0       0.654       0.114          0.769
u_cross_component        0.013   0.642       0              0.656
u_block_sequencer        0.003   0.226       0              0.229
u_command_decoder        0.004   0.131       0              0.135
u_cg_* (unit gates)      0.055   0           0              0.055
u_clock_mux              0.003   0           0              0.003
u_memory_bist            0       0.001       0              0.001
=======================  ======  ==========  =============  ======

The top level holds the cells that the layout stages insert without a unit
prefix: the clock tree buffers (6.061 mW), the repair buffers (2.266 mW),
the macro clock chains (0.818 mW), synthesis cells between units
(0.430 mW), remapped and slew buffers (0.169 mW), the port registers
(0.137 mW), port buffers (0.105 mW) and hold buffers (0.066 mW).

Leakage by threshold voltage
----------------------------

=========  =======  =======  ============  =======
cells      count    leakage  of leakage    dynamic
=========  =======  =======  ============  =======
LVT         43,241  0.040     1.9 %        12.431
RVT         73,434  0.009     0.4 %         9.067
SLVT             0  0         0            0
macros          16  2.062    97.7 %        45.914
=========  =======  =======  ============  =======

Figures in mW. At TT the LVT cells leak 0.040 mW in all, so a swap of every
LVT cell to RVT would save less than that, 0.04% of the total, even before
its cost in timing. The logic's 21.5 mW is 99.8% dynamic.

Planning estimate
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 10

   * - estimate
     - measured
     - holds
   * - the view charges 1.345 pJ on each clk edge, with no condition on ce_in
     - 1.345 pJ rise and fall, no when condition
     - yes
   * - the sixteen macros are clocked every cycle on an ungated branch
     - 2.000 clk toggles a cycle at every macro, each reached from the clock
       mux through 5 to 7 buffers and none of the clock gates
     - yes
   * - their clock pins take about 45.6 mW at 1.0604 GHz
     - 45.642 mW
     - yes
   * - the added 1.5 mW a macro is 24.0 mW that no design change moves
     - 24.000 mW, a constant for each instance, independent of activity
     - yes
   * - macro leakage is 2.1 mW, 128.9 uW a macro
     - 2.062 mW, 128.9 uW a macro
     - yes
   * - the other macro pins take about 0.3 mW
     - 0.273 mW, of which 0.045 mW internal on ce_in and we_in and 0.228 mW
       switching on rd_out; the view's 1.58 mW on addr_in and wd_in is not
       counted by the sign-off
     - yes, for the sign-off's figures
   * - the logic takes about 21.5 mW, nearly all of it dynamic
     - 21.548 mW, 21.498 mW of it dynamic
     - yes
   * - cell leakage at TT is below 0.2 mW
     - 0.049 mW
     - yes
   * - a residual macro is enabled in about 23% of the 8,880 cycles
     - 1,421 to 1,532 cycles, 16.0 to 17.3% of 8,880
     - no
   * - a CCP macro in at most about 35%
     - 1,156 to 1,412 cycles, at most 15.9% of 8,880
     - no
   * - with a clock gate per macro, the total is about 47.9 + 45.6 x d mW
       at a mean duty d, before the gates' own power
     - 47.882 + 45.642 x d mW
     - yes
   * - 59.3 mW at d = 0.25
     - 59.293 mW
     - yes
   * - 70.0 mW is reached for d up to 0.485
     - d up to 0.4846
     - yes

The estimate has the line macros nowhere; they are enabled in 0.15% of the
cycles. The mean duty of the sixteen macros on this workload is 0.0947, and
the estimate's own model then gives 47.882 + 45.642 x 0.0947 = 52.21 mW.
That figure leaves out the gates' own power and their enable logic. It also
keeps in full the 0.818 mW of the macro clock chains and the 0.208 mW of
clock pin load on their nets, which a gate at the head of each chain would
cut by the same duty. The duty is that of one workload, an intra region of
random splits, and a stream that uses the line buffers more will have a
higher one.

Failing input
-------------

The script was run once on a copy of the six files that it reads, with
``power/instances.tsv`` cut to its first 200,000 lines, in
``/var/cache/mendozite/exp/power/cut``, and stopped with exit 1::

    power_breakdown: FAIL: power_mw is 93.524 mW in report.json, 15.425 mW from instances.tsv plus the added macro power

On further copies it also stopped on a table cut in mid-line, a missing
``clocks.log``, a report without clock_power_mw, an unreadable line in
``activity.tcl``, an ``activity.tcl`` cut short and a view with the clock
energy changed to 1.2 pJ (internal power 2.5478 mW against 2.8554 mW for
u_mem_ccp0).
