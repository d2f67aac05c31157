===========================
Mendozite-IPRED integration
===========================

``ipred`` is delivered as one flat hard block for the decode core: 93,836
standard cells after synthesis (about 112,700 in the routed layout, taps, fill
and buffers included) and sixteen ``fakeram_256x128`` macros on ASAP7, a 2:1
die of 369.576 x 187.380 um, one functional clock of 943 ps, and its own power
grid up to M9. The function and the ports are specified in
*Mendozite-IPRED specification* and *Mendozite-IPRED interface*. This page
gives what you need to place, connect, time and test the block in the decode
core.

The layout of the frozen RTL (commit 1a7c77a, layout of commit 863a1f9)
gave SIGNOFF PASS in a whole sign-off run, and the hand-off views below are
written from it. One of the project's own checks is open: the SRAM clock
offset at FF. Section
Status gives the figures and what remains open.


Views
=====

``make views`` runs the ECO stage on the finished layout and writes the
hand-off views into ``build/flow/views/``. Each corner's parasitics and timing
model are written in a session of its own, in which only that corner's
libraries are read, so no delay of the other corner reaches its view.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``ipred.gds``
     - the layout, with the kit's cell layouts merged in. The SRAM cell
       ``fakeram_256x128`` is left empty, since the kit has no layout of it, and you
       must fill it with the memory's own layout.
   * - ``ipred.lef``
     - the abstract: outline, pins and obstructions
   * - ``ipred_slow.lib``, ``ipred_fast.lib``
     - timing models of the block at SS and FF (libraries ``ipred_slow`` and
       ``ipred_fast``), from the extracted layout, propagated clocks and the
       functional constraints. Both read the macro's typical-only view.
   * - ``ipred_slow.spef``, ``ipred_fast.spef``
     - extracted parasitics at SS and FF
   * - ``ipred.v``
     - the scan-inserted netlist, without tap and fill cells
   * - ``ipred.sdc``
     - the functional constraints as the timer read them for the models
   * - ``sdc/``
     - the constraints of every mode (``func.sdc``, ``bist.sdc``, ``shift.sdc`` and the
       files that they read), without the port drivers

The port drivers are left out of the copied constraints, because a timing
model would otherwise count them into every arc. The mode files take their
port budgets from a procedure of the sign-off tool, which references every
external delay to the mean clock arrival at the block's registers. The timing
models cover the functional mode only. BIST and shift have constraints but no
model.


Pins
====

Every signal pin sits on the edge that faces its neighbor. The pins of the
west and east edges are on M4, between the core's bottom edge and the macro
row, and those of the south edge are on M5. The placer spaces them along their
edges, and their positions come from the LEF of the layout. The outline is
frozen at RTL 1a7c77a. Each chain's scan_in and scan_out stand under the
chain's sixteenth of the core width, chain 0 at the west end.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - edge
     - pins
     - count
     - layer
   * - west
     - cmd_valid, cmd_ready, cmd_data[63:0], res_valid, res_ready, res_data[95:0], rst_n
     - 165
     - M4
   * - east
     - pix_valid, pix_data[79:0], pix_comp[1:0], pix_x[12:0], pix_y[12:0], pix_shape,
       pix_last
     - 111
     - M4
   * - south
     - clk (at the middle of the edge), scan_clk, test_mode, scan_en, scan_in[15:0],
       scan_out[15:0], bist_mode, bist_start, bist_done, bist_fail[15:0]
     - 55
     - M5
   * - whole block
     - VDD and VSS, M9 straps (section Power)
     - 2
     - M9

The block uses every routing layer over its whole area, M1 to M7 for its
signals and clocks and M8 and M9 for its grid, so route nothing of the decode
core across it.


Clocks and reset
================

``clk`` is the only functional clock, 943 ps (1.06 GHz), with 28 ps of setup
and 8 ps of hold uncertainty. It enters at the middle of the south edge and
drives one tree below the clock mux. The SRAM clock pins are hung on that
tree with a planned early offset of about 90 ps at SS (about 50 ps at FF). The
insertion delay is in the timing models. At RTL 1a7c77a the tree stage
estimates it at 354 ps at SS and 199 ps at FF on average, with 26 ps and
24 ps of skew, and the SRAM clocks 80 to 101 ps early at SS.

``scan_clk`` (10 ns) reaches the registers only in shift, through the clock
mux with test_mode at 1. The mux is built from two cells and is not
glitch-free, so change test_mode only while clk and scan_clk are both low.

``rst_n`` is synchronous to clk and active low, and comes from the decode
core's reset controller. The block registers it at the boundary and has no
asynchronous reset. Hold it low for at least 4 cycles of clk. It must be 1 in
shift. bist_mode and bist_start are synchronous to clk as well.


Port budgets
============

The budgets are the specification's and are met inside the block against the
neighbors that they describe. Every external delay counts from the mean clock
arrival at the block's registers, so the decode core must clock the
neighboring flops at that arrival, which the timing models give as the latency
of the clk pin.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - ports
     - external delay, max
     - driver, load
     - neighbor assumed
   * - cmd\_ inputs, cmd_ready
     - 519 ps
     - BUFx4_ASAP7_75t_L, 10 fF
     - the entropy decoder, across the core
   * - res\_ inputs, res_ready
     - 377 ps
     - BUFx4_ASAP7_75t_L, 4 fF
     - the inverse transform, adjacent on the west
   * - pix\_ outputs
     - 424 ps
     - 4 fF
     - deblocking, on the east, which takes every beat
   * - rst_n
     - 519 ps
     - BUFx4_ASAP7_75t_L
     - the decode core's reset controller
   * - bist\_ inputs and outputs
     - 472 ps
     - BUFx4_ASAP7_75t_L, 4 fF
     - the test controller
   * - test pins
     - 40% of the clock period (377 ps on clk, 4 ns on scan_clk)
     - BUFx4_ASAP7_75t_L, 4 fF
     - the test controller

The minimum external delay is 0 on every port. The block repairs hold on its
inputs against a neighbor that launches at the mean arrival with no delay, and
its outputs change no earlier than the mean arrival plus its own
clock-to-output delay, so a neighbor that captures them must not be clocked
later than that. Drive no input more weakly than the buffer above, and load no
output with more than the load above, or the budgets no longer hold.


Scan
====

Every flop of the block is a scan flop. The 16 chains are stitched by location
after global placement. The scan flops are cut into 16 strips of equal count
from west to east, chain 0 the westmost, and each chain runs north through its
strip and back south, so that both of its ends lie near the south edge, where
scan_in[i] and scan_out[i] are. At RTL 1a7c77a the chains hold 22,308 flops,
1,394 or 1,395 a chain, and the last flop of each chain drives scan_out
through a port buffer. The sixteen macros are not on any chain. Memory BIST
tests them.

Shift with test_mode and scan_en at 1, bist_mode at 0 and rst_n at 1, at 10 ns
from scan_clk. scan_en is also the test enable of every clock gate, so every
gate is open in shift. Each flop drives the next one from its inverted output,
so a bit comes out of scan_out inverted once for every flop that it passes,
and comes out inverted from a chain of odd length. Outside shift, scan_out
carries the last flop of its chain and no function. The constraints define
shift only. No capture mode is timed and no test patterns exist.


Memory BIST
===========

BIST runs March C- on all sixteen macros at once at the full clock. Use it
this way:

#. Let the block go idle, with no command or residual beat left to send,
   cmd_valid and res_valid low, and every beat out on pix\_.
#. Raise bist_mode. cmd_ready, res_ready and pix_valid are 0 from the second
   cycle after it is sampled.
#. Raise bist_start while bist_mode is 1. Its rising edge starts the run, and
   bist_done and bist_fail clear two cycles after it is sampled.
#. Wait for bist_done, which rises 2,565 cycles after bist_start is first
   sampled 1 (2.42 us at 943 ps). Read bist_fail, one bit a macro, 1 for a macro
   that failed.
#. Lower bist_mode, then reset the block (rst_n low for at least 4 cycles)
   before any traffic, because the run leaves every macro holding the March
   background.

A new rising edge of bist_start restarts the run. bist_mode falling or a reset
stops it without bist_done.

=========  ===================  ===================================
bist_fail  macro group          instances
=========  ===================  ===================================
0 to 2     luma line            ``u_mem_luma_line0`` to ``2``
3 to 5     chroma line          ``u_mem_chroma_line0`` to ``2``
6, 7       CCP half 0           ``u_mem_ccp0``, ``u_mem_ccp1``
8, 9       CCP half 1           ``u_mem_ccp2``, ``u_mem_ccp3``
10 to 12   residual half 0      ``u_mem_residual0`` to ``2``
13 to 15   residual half 1      ``u_mem_residual3`` to ``5``
=========  ===================  ===================================

The bist run of the testbench passes on all sixteen macros in simulation, with
the project's own model of the macro. With a bit stuck at 1 planted in that
model, every bist_fail bit is set and the run fails, as it must.


Power
=====

The block has one supply, VDD, and one ground, VSS. Its grid has M1 and M2
follow-pin rails, M5 and M6 straps at 5.4 um, and M8 and M9 straps at 21.6 um
over the whole core, with M5 straps at 8.36 um across the macros' M4 supply
pins. The M9 straps are the supply pins. They are 1.6 um wide and run north to
south over the whole core height, VDD and VSS in pairs 2.6 um apart, 17 of
each on the frozen outline. Connect the decode core's grid to every
strap.

The specification holds the static IR drop of each rail within 3% of the
supply, with 1.5 mW for each macro at full rate (24 mW for the sixteen). The
block's sign-off measures that drop from its M9 pins to every cell, and since
the block is built flat in one level, it takes the whole 3% for itself. The
drop of the decode core's grid up to those pins adds to it and lies outside
the 3%. If the decode core's own limit counts from its supply bumps, the two
levels must share it out, and that split has not been agreed. The sign-off
run of RTL 1a7c77a measured 1.18 % of drop on VDD and 1.22 % on VSS, with ideal supplies on the 17
M9 pin shapes of each rail, and 93.4 mW for the block with the workload run's
activity (estimates through the macro).


Status
======

The figures below are the latest recorded ones. Figures through the macros
rest on the macro's typical-only timing view, derated by 10%, and are
estimates, and so are all figures before routing, which use estimated wires
and, before the clock tree, ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - item
     - figure
     - state
   * - testbench, all twelve runs, RTL and routed netlist
     - pass, BIST on 16 of 16 macros
     - measured in simulation
   * - cells after synthesis
     - 93,836, locked ceiling 100,000
     - measured
   * - outline
     - core 364.176 x 181.980 um, die 369.576 x 187.380 um, 55.9 %
     - frozen at RTL 1a7c77a
   * - setup and hold, every mode at SS, TT and FF, extracted wires
     - setup +21.9 ps, hold +8.6 ps
     - passed sign-off, macro paths are estimates
   * - clock tree at SS (tree stage)
     - 26.4 ps of skew, 354.5 ps mean insertion delay
     - estimate; clock slew and port skew passed sign-off
   * - SRAM clock early offset
     - 76.5 to 99.5 ps at SS, 46.2 to 64.0 ps at FF
     - SS as planned, FF up to 4 ps over the planned range
   * - power and IR drop
     - 93.4 mW, 1.22 % on VSS and 1.18 % on VDD
     - passed sign-off, estimates through the macro
   * - DRC, LVS, routing, antenna, electrical
     - 0 router violations, every check passed
     - passed sign-off
   * - ECO stage and hand-off views
     - ECO found nothing to mend; views written
     - run with make views
   * - scan shift through the 16 chains of the final netlist
     - 16 chains of 1,394 or 1,395 flops
     - passed (make checks)

Figures through the macro rest on its typical-only view and are estimates. The run table and the records of the flow runs are in
``runs/``, and the open items with their figures in ``signoff/pending``.
