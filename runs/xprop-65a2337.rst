Unknown readies after reset in the routed netlist of release 1.0
================================================================

The routed netlist of release 1.0 (``build/flow/eco/ipred.v`` of 65a2337)
was simulated in four states from an unknown start with the kit's cell
models, the reset held for its minimum of 4 cycles, and case ``smoke``
(``tests/xcheck/xcheck_tb.sv``, run as ``make check-xprop-netlist-bad``).
cmd_ready and res_ready are unknown in the cycle after the first edge that
samples rst_n low, where the interface requires them known and 0::

    xcheck: cycle 1: cmd_ready x, res_ready x unknown
    xcheck: cycle 1: cmd_ready x, res_ready x in reset
    XCHECK FAIL

From cycle 2 on every output that the interface fixes was known and at its
reset value, and the case ran through.

Trace
-----

``scripts/xtrace.py`` follows an unknown net back through a dump of that
run, cell by cell and edge by edge. Rising edge 1 is at 472 ps. Both readies
end at the first clock gate of their unit::

    cmd_ready = x: BUFx2_ASAP7_75t_L output15666/Y at 943 ps, inputs A=x
      net2975 = x: INVx2_ASAP7_75t_L _27438_/Y at 943 ps, inputs A=x
        _04323_ = x: SDFHx1_ASAP7_75t_R u_command_decoder.cmd_ready_q$_SDFF_PP0_/QN held at 472 ps (rising edge 1), inputs CLK=0->x D=0 SE=0 SI=x
          clknet_leaf_10__06399_ = x: BUFx8_ASAP7_75t_L clkbuf_leaf_10__06399_/Y at 472 ps (rising edge 1), inputs A=x
            clknet_2_1__f__06399_ = x: BUFx8_ASAP7_75t_L clkbuf_2_1__f__06399_/Y at 472 ps (rising edge 1), inputs A=x
              _06399_ = x: ICGx8DC_ASAP7_75t_L u_cg_command.u_icg/GCLK written at 472 ps (rising edge 1), inputs CLK=0->1 ENA=x->1 SE=0

    res_ready = x: HB1xp67_ASAP7_75t_L output15778/Y at 943 ps, inputs A=x
      net3086 = x: INVx2_ASAP7_75t_L _27437_/Y at 943 ps, inputs A=x
        _04321_ = x: SDFHx1_ASAP7_75t_R u_residual_buffer.in_ready_q$_SDFF_PP0_/QN held at 472 ps (rising edge 1), inputs CLK=0->x D=0 SE=0 SI=x
          (three clock buffers)
              _06392_ = x: ICGx3_ASAP7_75t_L u_cg_residual.u_icg/GCLK written at 472 ps (rising edge 1), inputs CLK=0->1 ENA=x->1 SE=0

The first source is the latch of each clock gate (u_cg_command.u_icg and
u_cg_residual.u_icg). It is transparent while CLK is low and closes at rising
edge 1 with ENA unknown. The enable is the unit's activity ORed with the
inverse of ``reset_n_q``, the registered rst_n, which is itself unknown until
edge 1 samples it. So GCLK rises from 0 to X at edge 1, and the ready flop,
with D at 0 and Q unknown, stays unknown. At edge 1 ``reset_n_q`` becomes 0,
ENA goes to 1 in the low phase after it, and edge 2 is a known edge, so both
readies are 0 from cycle 2 on. The other units' gates behave in the same way,
which the outputs fixed from cycle 2 do not see.

The RTL instantiates the same cell (ICGx1), and its gated clocks are also
unknown after edge 1 (``command x, residual x`` at 0.472 ns). The RTL run does
not show it because the ready registers are behavioural ``always @(posedge
clk)`` blocks, which execute on a transition from 0 to X as on a rising edge
and store D, which is 0 in reset because ``ready_next`` and
``residual_ready_enable`` include the port's rst_n. The kit's flop primitive
keeps X in that case.

Cause
-----

From a two-valued start the circuit settles: the command unit's activity
contains ``cmd_ready_q ^ (rst_n & ~bist_mode)``, which is ``cmd_ready_q``
while rst_n is 0, so a ready register at 1 opens its own gate and edge 1
clears it, and one at 0 stays 0 whether the gate opens or not. The residual
unit does the same with ``in_ready_q``. The unknown is therefore not the
pessimism of one cell model (the latch's X and the flop's X are each the
right four-state result for their inputs), but a clock gate enable that the
reset brings to a known value only at the second edge, while the readies
must be known after the first. Any four-state gate-level run of the block
stops there, so the cause was taken as the design's and fixed in the RTL.

Fix
---

``eco/ready_gates.patch`` opens the two gates on ``reset_n_q & rst_n``
instead of ``reset_n_q``, so that ENA is 1 throughout the low phase before
edge 1 and that edge clocks both ready registers from any start. The patch
is applied to a copy of the release 1.0 RTL and carried into the layout by
the functional ECO of ``runs/feco-1.1.rst``.

check-xprop now also runs the RTL with the two ready registers' gated
clocks checked from edge 1 on (``XCHECK_READY_GATES``). It fails on the
RTL of release 1.0 and passes on the patched RTL::

    xcheck: cycle 0: ready register clock unknown at 0.472 ns: command x, residual x
    XCHECK FAIL

The four-state run of the routed netlist is check-xprop-netlist in ``make
checks``. It checks cmd_ready and res_ready known and 0 from cycle 1,
pix_valid, every pix\_ field, bist_done and bist_fail known from cycle 2 and
0 until the cycle after rst_n is sampled high, and the case through. scan_out
is checked on the RTL only, since in the netlist it is the last flop of each
chain, which the interface does not fix in func. On the netlist of the
functional ECO it passes (795 cycles, 384 of 384 beats, 0 errors), and
check-xprop-netlist-bad keeps the failure on the 1.0 netlist shown above.

Commands
--------

The dump and the trace, from the project's root with the 1.0 layout built::

   make build/checks/cells/asap7_L.v build/checks/cells/asap7_R.v build/checks/cells/asap7_SL.v
   $(SIM_BENCH of tools/tools.mk) $(SIM_NO_TIMING) -vcd dump.vcd -v build/checks/cells/asap7_L.v \
     -v build/checks/cells/asap7_R.v -v build/checks/cells/asap7_SL.v tb/fakeram_256x128.v \
     build/flow/eco/ipred.v tests/xcheck/xcheck_tb.sv +case=smoke +period_ns=0.943
   python3 scripts/xtrace.py build/flow/eco/ipred.v dump.vcd --lef KIT_LEFS --net cmd_ready \
     --net res_ready --time 943 --depth 5

Not checked
-----------

The two-valued argument above was made from the RTL and the trace, not
proved on the netlist. The netlist was not run from an unknown start in any
other case, and no netlist run had timing.
