Stopped BIST runs and BIST entry without a reset, bench b35cf7a
===============================================================

memory_bist runs on the clock of u_cg_bist, whose enable without the patch was
bist_mode_q | bist_start_q. When bist_mode fell during a run, the gate closed
in the cycle in which the registered bist_mode first read 0, and memory_bist
never took the edge that clears running. The run then resumed at the next BIST
entry, with no bist_start, and raised bist_done without a start. The same gate
kept a drain in progress and a start_seen of 1 when bist_mode fell late in a
run or together with bist_start. eco/stopped_bist.patch keeps the gate open
while memory_bist is busy (running, start_seen, a read in flight or a drain)
and drops the read issued in the cycle before the fall, which the wrapper's
mux kept from its macro.

The testbench's bist run (``+test=bist +seed=1``) now has ten BIST runs. Runs
3, 5 and 6 stop with bist_mode at s + 165, s + 2,550 and s + 2,560, enter
BIST again 50 cycles later without a start, and require bist_done at 0 and
bist_fail held for 2,629 cycles. Run 7 lets bist_mode fall at s + 2,561 and
requires bist_done at s + 2,565. Runs 8 and 9 hold bist_start until it falls
with bist_mode, then raise both in one cycle, which must start a run. s and f
are as in *Mendozite-IPRED interface*, section Modes and BIST.

Results
-------

The patched RTL is rtl/ with the three patches of eco/, as ``make eco-rtl``
writes it. Each row ran ``make eco-rtl``, then ``signoff run
signoff/ipred.toml --only design,bench -j 4 --out build/signoff/NAME``, on the
working build. The run without the mend had eco/stopped_bist.patch moved out
of eco/ before ``make eco-rtl``, and it was put back afterwards. The revision
was run with ``make REVISION=lp eco-rtl`` and ``signoff/ipred_lp.toml``.

=========================  ===========  ==============  ===========  ==========
RTL                        bench runs   runs together   bist run     cycles
=========================  ===========  ==============  ===========  ==========
patched, bench before      12 of 12     28.8 s          1.2 s        16,072
patched                    12 of 12     32.1 s          2.8 s        37,335
without stopped_bist       11 of 12     n/a             fails        12,374
low-power revision         12 of 12     34.7 s          3.0 s        37,335
=========================  ===========  ==============  ===========  ==========

Without the mend the bist run fails at the first new check, 2,400 cycles after
the entry at cycle 9974. The bench item clock/scan_clk fails with it (no run
toggled it), since only the bist run runs scan_clk::

    tb: bist run 3: stopped by bist_mode falling at cycle 9924, 165 cycles after bist_start
    tb: bist run 3: bist_mode raised again at cycle 9974 without bist_start
    ERROR cycle 12374 [idle]: bist_done set although the run was stopped at cycle 9924

Benches cut to begin at each later check, on that RTL, failed each of them::

    ERROR cycle 12374 [idle]: bist_done set although the run was stopped at cycle 12309
    ERROR cycle 12374 [idle]: bist_done set although the run was stopped at cycle 12319
    ERROR cycle 13759 [idle]: bist watchdog: bist_done not set 4000 cycles after bist_start
    ERROR cycle 12414 [idle]: bist_done not cleared 8 cycles after bist_start

The check that bist_fail holds after a stop failed on that RTL with the
stuck-bit macro model (``bist_fail ffff changed (0000) after the run was
stopped``), and the check that both readies return after bist_mode falls failed
on a copy of the RTL whose command gate opened only for ready to fall. The bist
run also passes in the four-state simulator (``make bench-sim``, 12 of 12).

Last fall that stops a run
--------------------------

f was swept in one run over s + 165, s + 2,550 and s + 2,555 to s + 2,565,
with BIST entered again 50 cycles after each fall.

========================  ========================  ==============================
f                         patched RTL               RTL without stopped_bist
========================  ========================  ==============================
s + 165                   bist_done stays 0         bist_done 2,400 after entry
s + 2,550                 bist_done stays 0         bist_done 15 after entry
s + 2,555 to s + 2,560    bist_done stays 0         bist_done 10 to 5 after entry
s + 2,561 to s + 2,563    bist_done at s + 2,565    bist_done 4 to 2 after entry
s + 2,564, s + 2,565      bist_done at s + 2,565    bist_done at s + 2,565
========================  ========================  ==============================

With f = s + 2,561 the last read of the run is issued but reaches its wrapper
after the mux has switched, and it is not compared. The interface states the
boundary.

Clock gate audit
----------------

Every clock_gate instance was read against the registers it clocks: 743 in
the patched RTL and 16 more in the revision. A register is left stale when the
enable can be 0 at an edge at which its next value differs from its value and
a later reader depends on it. No other gate does that.

======================================  ======  =========================================================
gate                                    count   finding
======================================  ======  =========================================================
u_cg_bist                               1       the fault above, mended by stopped_bist.patch
u_cg_res_port                           1       safe: res_port_valid is in the enable, so it clears
u_cg_command                            1       safe: every change needs cmd_valid, port_valid,
                                                head_valid, command_valid_q or picture_start_q, and a
                                                ready change is its own term (cmd_ready_q xor target)
u_cg_sequencer                          1       safe: every state change needs a term of active, and
                                                idle_q has its own (idle_q xor idle_now)
u_cg_neighbor                           1       safe: the line transfer, its read pipeline and done_q
                                                are in the enable, corner_read clocks corner_q
u_cg_reference                          1       safe: state is not idle only while next_valid is 1,
                                                and the sums edge follows an activation with issuing
u_cg_reconstruction                     1       safe: rec_valid and pix_valid are in the enable, and
                                                pred_valid only comes with a block in flight
u_cg_predictor                          1       safe: every stage valid and pred_valid are in busy
u_cg_cross                              1       safe: fit states, reads, returns and mem_ce are in
                                                busy; fetch_wait may stay 2 in idle but is cleared
                                                before the next wait
u_cg_residual                           1       safe: macro accesses, returns, skip, pending fills and
                                                the ready change are in busy, beats and pops in the
                                                enable
write gates of the units                733     safe: each gate's enable is the write of the registers
                                                behind it, and implies the enable of its unit
u_cg_macro in each wrapper (revision)   16      safe: the enable is the macro's own ce_in, and the
                                                macro holds its array and rd_out without ce_in
======================================  ======  =========================================================

The write gates are the skid entries, word0 and the decoded command (6), the
sequencer's pending, next and current copies (3), the neighbor stores' column,
row, corner and line word gates and the read capture (532), the reference
builder's block, count, capture, top group, left entry, copy, sums and
extension gates (171), the cross-component staging, write, first, second and
fit gates (12), and the residual buffer's window and eight slot gates (9).

As a cross-check, each bench run was simulated beside a copy of the RTL whose
ten unit gates, and in the revision also the sixteen macro gates, pass the
clock. The outputs matched in every cycle of all 12 runs, in the patched RTL and
in the revision. On the RTL without the mend they differed only on bist_done,
at the point where the bist run fails. The write gates cannot be opened that
way, since they are the writes. The scripts of this cross-check were not
kept.

Not run
-------

No netlist was simulated, and mutants, coverage and the other sign-off groups
were not run.

A fall in the drain
-------------------

In the sweep above, a fall at s + 2,561 to s + 2,563 let the run end with
bist_done although the last read had not reached its macro. The patch was
then changed so that a fall of bist_mode while the drain counts also stops
the run: memory_bist clears the drain and raises bist_done only with bist_mode
still 1. The bench's BIST_LAST_STOP went to 2,563 (run 6), and run 7 falls at
s + 2,564. With that RTL the whole bench passed (``signoff run
signoff/ipred.toml --only bench``, 16 of 16 items). With BIST_LAST_STOP at
2,562 run 6 passed and run 7, falling at s + 2,563, failed as it must
(``bist watchdog: bist_done not set 4000 cycles after bist_start``), and at
2,564 run 6 failed (``bist_done set although the run was stopped``). A fall
first sampled up to s + 2,563 stops the run, and one at s + 2,564 lets it end
with bist_done at s + 2,565, the registered bist_mode being one cycle behind
the port. The other rows of the sweep were not run again.
