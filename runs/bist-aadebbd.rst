BIST of RTL 1a7c77a on the RTL and the routed netlist
=====================================================

Memory BIST runs March C- on all sixteen fakeram_256x128 macros at once, and
the specification gives bist_done 2,565 cycles after bist_start rises, with
one sticky bist_fail bit per macro. This record gives the result of the
testbench's bist run (``+test=bist +seed=1``, 0.943 ns) on the frozen RTL
1a7c77a, checked out at aadebbd, and on the routed netlist of the ECO stage
(``build/flow/eco/ipred.v``, written by the flow at beeaecd, see
`cts-beeaecd <cts-beeaecd.rst>`_). Nothing under rtl/, tb/ or tests/ has
changed since 1a7c77a except the printing described below. The four-state
netlist run under Not run was made at 9f0ffa9, which differs from aadebbd
only in the layout picture. The netlist was copied to the run folder first,
so a later flow run could not change it under the simulation. Its sha256 is
6e877b25a81f81c0d5b5c66940737491d32b6a9454ef1b02e07b31ea93f72ebc.

The run follows functional traffic into BIST and back. The case bist_a is sent
to completion, with test_mode raised for 40 cycles in mid-traffic, and
bist_mode rises 400 idle cycles after its last beat. Four BIST runs follow
(whole, restarted after 700 cycles, stopped by a reset, stopped by bist_mode
falling), then a reset, after which bist_b must complete exactly on the
configuration's reset values.

Results
-------

Every run below ran at aadebbd with the testbench of this record.

=================  =============  =============  ============  =========  =========  =======
run                model          start state    cycles, run   bist_done  bist_fail  verdict
                                                 0 and 1
=================  =============  =============  ============  =========  =========  =======
RTL                Verilator      two-state      2,565, 2,565  1          0000       PASS
RTL                the simulator  four-state     2,565, 2,565  1          0000       PASS
routed netlist     the simulator  two-state,     2,565, 2,565  1          0000       PASS
                                  random
RTL, stuck bit     Verilator      two-state      2,565, 2,565  1          ffff       FAIL
=================  =============  =============  ============  =========  =========  =======

The cycles are counted from the cycle in which the testbench raises
bist_start to the one in which it reads bist_done at 1, and the testbench
fails any other count than 2,565. The three passing runs print the same lines,
apart from the simulator's own notes::

    tb: bist_mode raised at cycle 1228
    tb: bist run 0: done after 2565 cycles, bist_fail 0000
    tb: bist run 1: restarted at cycle 4533
    tb: bist run 1: done after 2565 cycles, bist_fail 0000
    tb: reset 1 at cycle 7431: void transfer offered on cmd_ (valid 0 ready 0) and res_ (valid 0 ready 0), beats 624/624
    tb: bist run 2: stopped by the reset at cycle 7431
    tb: bist run 3: stopped by bist_mode falling at cycle 10059
    tb: reset 2 at cycle 12389: void transfer offered on cmd_ (valid 1 ready 1) and res_ (valid 1 ready 1), beats 0/0
    tb: bist_b: last beat at cycle 15672, 3278 cycles from the first command
    FIGURE bist_macros_passed 16
    tb: bist passed: 2928 beats checked in 16072 cycles, 2 reset(s) in traffic
    BENCH PASS

bist_fail of each macro after runs 0 and 1 (the bit order of the
specification, section Memory BIST):

====  ==================  =====  ==============  ===============
bit   macro               RTL    routed netlist  RTL, stuck bit
====  ==================  =====  ==============  ===============
0     u_mem_luma_line0    0      0               1
1     u_mem_luma_line1    0      0               1
2     u_mem_luma_line2    0      0               1
3     u_mem_chroma_line0  0      0               1
4     u_mem_chroma_line1  0      0               1
5     u_mem_chroma_line2  0      0               1
6     u_mem_ccp0          0      0               1
7     u_mem_ccp1          0      0               1
8     u_mem_ccp2          0      0               1
9     u_mem_ccp3          0      0               1
10    u_mem_residual0     0      0               1
11    u_mem_residual1     0      0               1
12    u_mem_residual2     0      0               1
13    u_mem_residual3     0      0               1
14    u_mem_residual4     0      0               1
15    u_mem_residual5     0      0               1
====  ==================  =====  ==============  ===============

BIST entry and the reset after it
---------------------------------

bist_a delivered all 624 beats before bist_mode rose at cycle 1228. While
bist_mode was 1, the testbench saw cmd_ready, res_ready and pix_valid at 0
from the second cycle on, also through reset 1, which stopped run 2 with
bist_mode still 1, and bist_done stayed 0 after runs 2 and 3. Reset 2 came
after bist_mode had fallen. bist_done and bist_fail were 0 after it, and
bist_b, which has no configuration packet, delivered all 2,304 of its beats
in order, so functional operation resumed on the reset values. In the
netlist run this holds from a random start state of every flop.

Planted stuck bit
-----------------

The fault that the sign-off configuration names (tests/faults/macro_stuck_bit.patch)
sets bit 37 of word 100 to 1 on every write of the macro model. It was
applied to a copy of the working tree in a scratch folder (SCRATCH/bist_fault below),
and the bist run was repeated on the RTL. Every macro failed in both runs::

    tb: bist run 0: done after 2565 cycles, bist_fail ffff
    tb: bist run 1: done after 2565 cycles, bist_fail ffff
    tb: bist macro 0 u_mem_luma_line0: bist_fail 1, FAIL
    ...
    tb: bist macro 15 u_mem_residual5: bist_fail 1, FAIL

The ports name the macro only. To name the bit, a third copy of the patched
model, outside the project, printed every read in BIST whose word was
neither all 0 nor all 1. It printed 112 reads (sixteen macros, seven reads of
word 100 in runs 0 and 1, the restarted run included), all of them alike::

    diag: ipred_tb.dut.u_mem_luma_line0.u_macro.unnamedblk1 read word 100, bit 37 is 1, the other bits 0

The run ends in BENCH FAIL, but its first error is a beat of bist_b, because
the stuck bit also corrupts a functional read after the reset. The
testbench's closing check on the BIST result is therefore not reached::

    ERROR cycle 13014 [bist_b]: beat 468 (beat 4 of block 42: kind 2 comp 1 8x8 index 0 cbf 1, 8 beats) differs
      sample 3: expected 420 seen 422
    BENCH FAIL

Testbench change
----------------

The bist run now prints each macro's name and its bist_fail bit after
runs 0 and 1 (``bist_macro_name`` and one loop in ``run_bist``). The
testbench already printed the cycles and the fail word of each run. No check
and no other run changed.

Commands
--------

From the project's root, with a build folder outside build/, so nothing was
written under build/flow. SCRATCH stands for a scratch folder outside the
checkout:

.. code-block:: sh

   make BUILD=SCRATCH/bist BENCH_THREADS=2 bench-build
   SCRATCH/bist/bench/obj/ipred_tb +test=bist +seed=1 +period_ns=0.943

The simulator's runs used ``$(SIM_BENCH)`` of tools/tools.mk with two
threads. For the RTL it was given ``$(BENCH_CELLS)`` and ``$(BENCH_SOURCES)``
as in ``make bench-sim``. For the netlist it was given ``$(SIM_NO_TIMING)``,
the cell models of all three threshold voltages that
``make BUILD=SCRATCH/bist .../checks/cells/asap7_R.v``
(and ``_L``, ``_SL``) writes, tb/fakeram_256x128.v, the copied netlist and
tb/ipred_tb.sv, in two states from a random start with seed 1. The fault copy
was made with tar, without build/ and .git, patched with ``patch -p1``, and
built with ``make BUILD=SCRATCH/bist_fault/out bench-build``.

Not run
-------

- The netlist in four states from an unknown start stops at cycle 1 with
  cmd_ready and res_ready unknown::

      ERROR cycle 1 []: cmd_ready x res_ready x unknown after reset

  cmd_ready_q sits behind the command unit's clock gate (``u_cg_command``),
  so an unknown gate enable at power-on is a likely cause, but it was not
  traced. The testbench is meant for netlists from a random or all-ones
  start, and the four-state reset check (check-xprop) covers the RTL only.
- The netlist in Verilator was not run. Its build (Verilator's own options
  of mk/bench.mk with the netlist and the cell models, two compile jobs) had
  compiled 7 of its 396 C++ files after 20 minutes and was stopped.
- The netlist from an all-ones start, other seeds, and the stuck bit on the
  netlist were not run, and no netlist run had timing.
