===========================
Mendozite-IPRED integration
===========================

``ipred`` reaches you as one flat hard block for the decode core. It holds
96,473 cells from synthesis, sixteen of them ``fakeram_256x128`` macros,
on ASAP7, in a 2:1 die of 369.576 x 187.380 um, and runs on one functional
clock of 943 ps (1.06 GHz) with its own power grid up to M9. The function and
the ports are specified in *Mendozite-IPRED specification* and
*Mendozite-IPRED interface*. This guide gives what you need to place, connect,
time and test the block in the decode core.

This guide describes release 1.1 and the views under ``views/``. Release 1.1
is the RTL frozen at commit 1a7c77a (``rtl/``) with every patch of ``eco/``
applied to a copy, synthesized and laid out anew on the outline frozen at RTL
freeze, with every signal pin where ``views/ipred.lef`` has it. Its views come
from the routed layout after the ECO stage (``build/flow/eco``). The 833 ps
grade, the low-power revision and the compact derivative are built the same
way with settings of their own, and are described in the sections of those
names. Their abstracts and timing models are committed under ``views/g833/``,
``views/lp/`` and ``views/compact/``.

Every implementation is laid out from the RTL in which predicted beats wait
at reconstruction for late residuals (``eco/wait_for_residual.patch``). The
figures of the flow for these layouts are in ``runs/wait-layouts.rst``.
The whole sign-off runs of every implementation on its layout gave SIGNOFF PASS
(``runs/wait-signoff.rst``): release 1.1 at commit 53ef531, the low-power
revision at d3f6592, the compact derivative at 52ae2e9 and the 833 ps grade,
whose ECO stage also swaps seven hold cells on its command inputs, at
c2fc59a. What is still open for each implementation is listed in
``signoff/pending``. Every figure
below names the run that gave it. A figure that comes from the previous
layout of an implementation, or from an earlier one, is marked as such, and
describes that layout and not this one.

Changes in this layout
======================

Against the previous layout of every implementation, the following changes
reach you:

* When a block's residuals arrive late, up to six of its predicted beats wait
  at reconstruction until their residuals arrive (*Mendozite-IPRED
  specification*, section Pipeline, and *Mendozite-IPRED interface*, section
  Residual stream).
* A derived-tree block whose last residual beat is the last input to arrive
  is followed by the block that depends on it in 10 cycles, against 16 before
  (*Mendozite-IPRED specification*, section Derived-tree loop).
* After a late residual, the beats that waited for it can leave on pix\_
  earlier than before. Their order on pix\_ is unchanged.
* The timing models are written again from the new layouts, and the netlist,
  SPEF and GDS are new.
* Every abstract is byte for byte the previous one, so the outlines, the pins
  and their order are unchanged.


The 833 ps grade
================

The 833 ps grade (1.20 GHz) is a second implementation of release 1.1 for a
faster decode core. Its function is the same cycle for cycle at the ports,
and its outline, pins, pin order, macro field and power pins are those of
release 1.1, so it goes into the same slot: the sign-off's frozen check
compares its ports, pins, pin order and outline with the routed layout of
release 1.1 after the ECO stage (``build/flow/eco``). Everything in this
guide applies to the grade unless this section says otherwise.

``make GRADE=833 views`` builds it in ``build/g833/`` and writes its views
into ``build/g833/views/``, with the same file names as the release's views.
The abstract and the two timing models are committed under ``views/g833/``.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - release 1.1
     - 833 ps grade
   * - clk period, func and bist
     - 943 ps
     - 833 ps
   * - scan_clk, shift
     - 10 ns
     - 10 ns
   * - constraints
     - ``constraints/func.sdc``, ``bist.sdc``, ``shift.sdc``
     - ``constraints/g833/func.sdc``, ``bist.sdc``, ``shift.sdc`` (shift is the
       release's file)
   * - abstract
     - ``views/ipred.lef``
     - ``views/g833/ipred.lef``: the same pins and outline, and the SLVT implant
       layers among the obstructions
   * - timing models
     - ``views/ipred_slow.lib``, ``views/ipred_fast.lib``
     - ``views/g833/ipred_slow.lib``, ``views/g833/ipred_fast.lib``, with the same
       library names, so load one grade's pair in a session
   * - netlist, SPEF, GDS, hand-off SDC
     - ``build/flow/views/``
     - ``build/g833/views/``; the GDS holds SLVT cells
   * - external delays of the port budgets
     - as in section Port budgets
     - the same in picoseconds; the test pins in func and bist 333.2 ps (40% of
       833 ps)
   * - port-register skew limit
     - 47.2 ps (5% of the period)
     - 41.6 ps
   * - mean insertion delay, routed (check-clock)
     - 325.8 ps at SS, 194.0 ps at FF
     - 327.8 ps at SS, 194.8 ps at FF
   * - clock tree path in the timing model, rise, smallest input slew
     - 221 to 363 ps at SS, 133 to 225 ps at FF
     - 226 to 359 ps at SS, 137 to 223 ps at FF, read from the timing models
       committed before the command-input swaps (commit 7ff9b55)
   * - SRAM clock early offset, routed (check-clock)
     - 76.3 to 93.2 ps at SS, 44.3 to 56.4 ps at FF
     - 68.5 to 90.4 ps at SS, 42.2 to 53.4 ps at FF
   * - cells after synthesis (``runs/wait-layouts.rst``)
     - 96,473
     - 94,058
   * - setup and hold after the ECO stage, flow (``runs/wait-layouts.rst``)
     - +15.7 ps, +10.1 ps
     - +4.4 ps, +12.8 ps
   * - whole sign-off run on this layout
     - SIGNOFF PASS at 53ef531 (``runs/wait-signoff.rst``)
     - SIGNOFF PASS at c2fc59a (``runs/wait-signoff.rst``): setup +3.7 ps, hold +12.4 ps
   * - power on the workload run (sign-off, estimate)
     - 94.9 mW (``runs/wait-signoff.rst``)
     - 106.4 mW (``runs/wait-signoff.rst``)

The insertion delays and offsets are those of the own clock check on each
routed layout after its ECO stage, in the ``make signoff`` runs at 53ef531
(release 1.1) and c2fc59a (the grade), and the clock tree paths are read
from the timing models. The grade's ECO stage swaps one cell of
u_mem_luma_line1's clock chain, which the check had read at 63.6 ps at SS
before it (``runs/wait-layouts.rst``).

Build the decode core's tree for the grade's insertion delay: the flops that
exchange data with the block are clocked at the arrival at the clk pin plus
the mean insertion delay, about 328 ps at SS and 195 ps at FF. The block's inputs must meet the
same external delays as in release 1.1 at the shorter period, so a neighbor
has 110 ps less for its own logic on each path into or out of the block.

The inputs of the command port have the least margin in the grade. Its first
whole sign-off run on this layout missed setup at SS by up to 1.3 ps on four
cmd_data inputs into the command decoder's port registers; the ECO stage now
swaps a hold cell on each of the seven slowest, and the signed-off layout
reads those at +24.6 to +28.1 ps, the port's worst input at +4.0 ps
(cmd_data[52]) and the block's worst path at +3.7 ps (rst_n into a copy of
the command gate). The hand-off views timed alone (``make GRADE=833
views-timing``) read setup at +4.3 ps at SS (``runs/wait-signoff.rst``). Keep
the decode core's ``cmd_`` data paths into the grade a few picoseconds inside
their external delay.

The low-power revision
======================

The low-power revision (release 1.3) is another implementation of release
1.1 at 943 ps for the same slot. Its function is the same cycle for cycle at
the ports, and its outline, pins, pin order, macro field and power pins are
those of release 1.1: the sign-off's frozen check compares its ports, pins,
pin order and outline with the routed layout of release 1.1 after the ECO
stage (``build/flow/eco``). Each SRAM has a
clock gate of its own in its wrapper, so a macro is clocked only in the
cycles in which it is enabled. Everything in this guide applies to the
revision unless this section says otherwise.

``make REVISION=lp views`` builds it in ``build/lp/`` and writes its views
into ``build/lp/views/``, with the same file names as the release's views.
The abstract and the two timing models are committed under ``views/lp/``.
The constraints are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - release 1.1
     - low-power revision
   * - cells after synthesis (``runs/wait-layouts.rst``)
     - 96,473
     - 100,270
   * - setup and hold after the ECO stage, flow (``runs/wait-layouts.rst``)
     - +15.7 ps, +10.1 ps
     - +2.5 ps, +10.2 ps
   * - whole sign-off run on this layout
     - SIGNOFF PASS at 53ef531 (``runs/wait-signoff.rst``)
     - SIGNOFF PASS at d3f6592 (``runs/wait-signoff.rst``)
   * - power on the workload run (sign-off, estimate)
     - 94.9 mW (``runs/wait-signoff.rst``)
     - 53.0 mW (``runs/wait-signoff.rst``)
   * - power in BIST and in scan shift (estimate, not measured)
     - about 94 mW in BIST, from the previous layout's figures
     - about 94 mW in BIST, where every macro is enabled; about 4.3 mW on the
       macro clocks in shift, from the previous layout's figures
   * - clk period, scan_clk period, constraints
     - 943 ps, 10 ns, ``constraints/func.sdc``, ``bist.sdc``, ``shift.sdc``
     - the same
   * - abstract
     - ``views/ipred.lef``
     - ``views/lp/ipred.lef``: the same pins and outline
   * - timing models
     - ``views/ipred_slow.lib``, ``views/ipred_fast.lib``
     - ``views/lp/ipred_slow.lib``, ``views/lp/ipred_fast.lib``, with the same
       library names, so load one implementation's pair in a session
   * - netlist, SPEF, GDS, hand-off SDC
     - ``build/flow/views/``
     - ``build/lp/views/``; the netlist holds sixteen more clock gates
       (``u_mem_*.u_cg_macro``)
   * - mean insertion delay, routed (check-clock)
     - 325.8 ps at SS, 194.0 ps at FF
     - 328.0 ps at SS, 195.0 ps at FF
   * - SRAM clock early offset, routed (check-clock)
     - 76.3 to 93.2 ps at SS, 44.3 to 56.4 ps at FF
     - 65.9 to 90.7 ps at SS, 38.3 to 57.1 ps at FF, measured behind the gates:
       u_mem_residual0 at FF is 0.1 ps under the own check's window of 38.4 to
       57.6 ps, and check-clock fails (``runs/wait-signoff.rst``)
   * - static IR drop with 1.5 mW a macro
     - 1.22 % (``runs/wait-signoff.rst``)
     - 0.82 % (``runs/wait-signoff.rst``)
   * - scan chains (check-scan)
     - 22,960 flops, all 16 chains of 1,435, so every chain inverts
     - 22,986 flops, 6 chains of 1,436, which do not invert, and 10 of 1,437,
       which invert

The timing models differ from those of release 1.1 because the layout is
new, not because the boundary changed: the external delays, the port budgets
and the clock structure at the pins are the same. Build the decode core's
tree for the revision's insertion delay as for release 1.1. The power figure
is that of the sign-off's workload run, an intra region with residuals
offered every cycle; on the previous layout the macros were enabled in 9.5%
of the cycles of that run on average. A stream that uses the line buffers more, or
BIST, draws more.


The compact derivative
======================

The compact derivative (release 1.4) is the low-power revision on a smaller
die, for a smaller slot in the decode core. Its function is the revision's
cycle for cycle at the ports, and its ports are the revision's, on the same
edges and in the same order along each edge: the sign-off's frozen check
compares its ports and pin order with the revision's routed layout after the
ECO stage (``build/lp/eco``). Its
outline, its pin positions, its power pins and its timing models differ.
Everything in this guide applies to the derivative unless this section says
otherwise.

``make REVISION=compact views`` builds it in ``build/compact/`` and writes
its views into ``build/compact/views/``, with the same file names as the
release's views. The abstract and the two timing models are committed under
``views/compact/``. The constraints are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - low-power revision
     - compact derivative
   * - die, core
     - 369.576 x 187.380 um (69,251 um2), core 364.176 x 181.980 um
     - 340.200 x 172.800 um (58,787 um2), core 334.800 x 167.400 um
   * - west pins (cmd\_, res\_, rst_n), 165 on M4
     - y 2.796 to 99.660 um, 0.59 um apart on average
     - y 2.796 to 85.068 um, 0.50 um apart on average
   * - east pins (pix\_), 111 on M4
     - y 22.380 to 81.228 um
     - y 19.404 to 69.708 um
   * - south pins (scan\_, bist\_, test_mode, clk, scan_clk), 55 on M5
     - x 9.516 to 360.060 um, clk at 184.812 um
     - x 8.988 to 331.212 um, clk at 170.124 um
   * - pin order along each edge
     - that of release 1.1
     - the same, each pin at least two M4 or M5 tracks from the next
   * - supply pins
     - 17 M9 straps of each rail, y 2.691 to 184.689 um
     - 16 M9 straps of each rail, y 2.691 to 170.109 um, same pitch (21.6 um)
   * - abstract
     - ``views/lp/ipred.lef``
     - ``views/compact/ipred.lef``
   * - timing models
     - ``views/lp/ipred_slow.lib``, ``views/lp/ipred_fast.lib``
     - ``views/compact/ipred_slow.lib``, ``views/compact/ipred_fast.lib``, with
       the same library names, so load one implementation's pair in a session
   * - netlist, SPEF, GDS, hand-off SDC
     - ``build/lp/views/``
     - ``build/compact/views/``
   * - cells after synthesis (``runs/wait-layouts.rst``)
     - 100,270
     - 100,270
   * - utilization at the floorplan (``runs/wait-layouts.rst``)
     - 56.97 %, against a target of 56 %
     - 67.34 %, against a target of 66 %
   * - setup and hold after the ECO stage, flow (``runs/wait-layouts.rst``)
     - +2.5 ps, +10.2 ps
     - +3.7 ps, +12.9 ps
   * - whole sign-off run on this layout
     - SIGNOFF PASS at d3f6592 (``runs/wait-signoff.rst``)
     - SIGNOFF PASS at 52ae2e9 (``runs/wait-signoff.rst``): setup +19.1 ps,
       hold +12.8 ps
   * - power on the workload run (sign-off, estimate)
     - as in section The low-power revision
     - 53.9 mW (``runs/wait-signoff.rst``)
   * - power in BIST (estimate)
     - not measured
     - 74.1 mW on an earlier layout, see Power in the test modes
   * - power in scan shift (estimate)
     - 40.9 mW on an earlier layout (``make REVISION=lp power-shift``)
     - 41.2 mW on an earlier layout (``make REVISION=compact power-shift``)
   * - mean insertion delay, routed (check-clock)
     - 328.0 ps at SS, 195.0 ps at FF
     - 349.0 ps at SS, 206.7 ps at FF
   * - SRAM clock early offset, routed (check-clock)
     - 65.9 to 90.7 ps at SS, 38.3 to 57.1 ps at FF (below the window at FF)
     - 65.8 to 78.6 ps at SS, 42.3 to 50.0 ps at FF, measured behind the gates
   * - static IR drop with 1.5 mW a macro
     - as in section The low-power revision
     - 0.93 % (``runs/wait-signoff.rst``)
   * - scan chains (check-scan)
     - 22,986 flops, 6 chains of 1,436 and 10 of 1,437
     - 22,986 flops, 6 chains of 1,436 and 10 of 1,437

Every pin moves, so the decode core must route to the derivative's abstract,
not to the revision's: the pins keep their edges and their order, and their
positions along each edge are those of the revision scaled to the smaller
outline (by 0.8495 on the west and east edges, over the logic band below the
macros, and by 0.9193 on the south edge), each put on the nearest track. The
external delays, the port budgets and the clock structure at the pins are
those of release 1.1. Build the decode core's tree for the derivative's
insertion delay.

Each macro clock pin is driven by its ICGx5 gate. On this layout it saw at most 52.2 ps of slew at SS and 34.8 ps at TT
(``make REVISION=compact check-clock``). The constraints set no clock-path slew limit, so the limits
are the sign-off's 60 ps at TT and the macro's own 227 ps at every corner.

Power in the test modes
-----------------------

The specification's target of 70.0 mW is that of the workload run, whose
figure is in the table above. BIST and scan shift were measured on an
earlier layout of the derivative, before its previous one, at the sign-off's
power corner (TT), and have not been measured on the previous layout or on
this one. Both figures rest on the macro's
typical-only view and on the 1.5 mW that the specification adds for each
macro (24.0 mW in all), and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - mode
     - power
     - run, on an earlier layout (``runs/compact-signoff.rst``)
   * - BIST
     - 74.1 mW
     - the sign-off's power check in ``signoff/ipred_compact_bist.toml``: the
       testbench's bist run in mode bist, over the window of its first BIST run
       (1,170 to 3,560 ns, all sixteen macros in March elements), with a static
       IR drop of 1.15%
   * - scan shift
     - 41.2 mW
     - ``make REVISION=compact power-shift``: the own scan shift run through all
       16 chains at 10 ns on the routed netlist, its last 256 cycles, priced by
       ``scripts/shift_power.tcl``; glitches and the capture cycles are left out


Views
=====

``make views`` runs the ECO stage on the routed layout and writes the
hand-off views from its database (``build/flow/eco``) into
``build/flow/views/``. Each corner's parasitics and
timing model are written in a session of its own that reads only that
corner's libraries, so no delay of the other corner reaches its view.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - file
     - content
     - committed
   * - ``ipred.gds``
     - the layout with the kit's cell layouts merged in, copied from the ECO
       stage. The SRAM cell ``fakeram_256x128`` is empty, because the kit has
       no layout of it, and you must fill it with the memory's own layout.
     - no
   * - ``ipred.v``
     - the scan-inserted netlist, without tap and fill cells
     - no
   * - ``ipred.lef``
     - the abstract: outline, pins, and every used routing layer as one
       obstruction over the whole block
     - ``views/ipred.lef``
   * - ``ipred_slow.lib``, ``ipred_fast.lib``
     - timing models of mode func at SS and FF (libraries ``ipred_slow`` and
       ``ipred_fast``), from the extracted layout with propagated clocks.
       Inputs are modelled without a driving cell.
     - ``views/ipred_slow.lib``, ``views/ipred_fast.lib``
   * - ``ipred_slow.spef``, ``ipred_fast.spef``
     - extracted parasitics at SS and FF
     - no
   * - ``ipred_func.sdc``, ``ipred_bist.sdc``, ``ipred_shift.sdc``
     - the constraints of each mode, written by ``write_sdc`` on the routed
       layout. Each file stands alone and gives the port budgets as numbers.
     - no

Every view is built by ``make views``. The abstract and the two timing models
are also committed under ``views/`` as the release views, and the sign-off
compares them with the ones that ``make views`` rebuilds (its rebuilt check,
where Liberty figures must agree within 1%). The GDS, the netlist and the
SPEF are built by make and never committed. ``build/flow/views/sdc/`` also
holds the copies of ``constraints/`` without the port drivers, which the
timing models were written with.

The timing models cover the functional mode only. Time BIST and shift with
the netlist, the SPEF of each corner and the mode's constraints. Every
external delay in the constraint files counts from a register whose clock
arrives at the mean arrival of all registers (the ``-reference_pin`` of each
``set_input_delay`` and ``set_output_delay``). That register is internal, so
the files apply to the netlist with its parasitics and not to the timing
model.


Pins
====

The die is 369.576 x 187.380 um with its origin at the lower left corner.
Every signal pin is a 0.024 x 0.084 um shape on the die edge that faces its
neighbor. Pins on the west and east edges are on M4 and stand below
y = 100.7 um, in the logic band under the macro row. Pins on the south edge
are on M5. The positions below are read from ``views/ipred.lef``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 8 8 26

   * - group
     - pins
     - count
     - edge
     - layer
     - position (um)
   * - commands
     - cmd_valid, cmd_ready, cmd_data[63:0]
     - 66
     - west
     - M4
     - y 2.8 to 99.7, cmd_valid and cmd_ready at 16.5 and 16.9
   * - reset
     - rst_n
     - 1
     - west
     - M4
     - y 28.7
   * - residuals
     - res_valid, res_ready, res_data[95:0]
     - 98
     - west
     - M4
     - res_data y 82.7 to 94.8, res_valid and res_ready at 66.4 and 67.1
   * - samples
     - pix_valid, pix_data[79:0], pix_comp[1:0], pix_x[12:0], pix_y[12:0],
       pix_shape, pix_last
     - 111
     - east
     - M4
     - pix_data y 70.8 to 81.2, the other fields y 22.4 to 27.1
   * - clocks
     - clk, scan_clk, test_mode
     - 3
     - south
     - M5
     - x 184.8 to 185.0, the middle of the edge
   * - scan
     - scan_en, scan_in[15:0], scan_out[15:0]
     - 33
     - south
     - M5
     - scan_en x 203.2, scan_in[i] x 9.5 + 22.75 i, scan_out[i] x 18.6 + 22.75 i
   * - BIST
     - bist_mode, bist_start, bist_done, bist_fail[15:0]
     - 19
     - south
     - M5
     - x 34.8 to 337.8
   * - supply
     - VDD, VSS
     - 17 straps each
     - over the core
     - M9
     - section Power and IR drop

The abstract obstructs M1 to M9 over the whole block, because the block uses
M1 to M7 for its signals and clocks and M8 and M9 for its grid. Route nothing
of the decode core across it.


Clocks
======

``clk`` is the only functional clock, 943 ps with 28 ps of setup and 8 ps of
hold uncertainty and 5% OCV. It enters at the middle of the south edge and
drives one tree below the clock mux. The SRAM clock pins hang on that tree
with a planned early offset of about 90 ps at SS and about 50 ps at FF, which
buys hold at the macro inputs.

``scan_clk`` (10 ns) reaches the registers only in shift, through the clock
mux with test_mode at 1. The mux is built from two cells and is not
glitch-free, so change test_mode only while clk and scan_clk are both low.

The clock latency at the registers is in the timing models. The table gives
the figures and where each comes from. Insertion delay is counted from the clk
pin to the register clock pins, and the SRAM offset is how much earlier each
macro clock pin is than the register mean.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - figure
     - SS
     - FF
     - source
   * - mean insertion delay, routed
     - 325.8 ps
     - 194.0 ps
     - check-clock (``make checks``, run by ``make signoff`` at 53ef531) on
       the routed layout after the ECO stage, extracted wires
   * - mean insertion delay, tree stage
     - 369.6 ps
     - 209.1 ps
     - the tree stage (``make cts``) of the previous layout, estimated wires
       without derate
   * - SRAM clock early offset, routed
     - 76.3 to 93.2 ps
     - 44.3 to 56.4 ps
     - check-clock on the routed layout, against 72 to 108 ps at SS and 40
       to 60 ps at FF
   * - SRAM clock early offset, tree stage
     - 79.9 to 99.3 ps
     - 44.1 to 54.7 ps
     - the tree stage of the previous layout, which trims the offsets
   * - clock tree path in the timing model, rise, smallest input slew
     - 221 to 363 ps
     - 133 to 225 ps
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of pin clk in
       ``views/ipred_slow.lib`` and ``views/ipred_fast.lib``

The model's minimum is set by the earliest SRAM clock pin and its maximum by
the latest register, both with the 5% derate. The port budgets count from the
mean register arrival, which is the arrival at the clk pin plus the mean
insertion delay. Build the decode core's tree so that the flops that exchange
data with the block are clocked at that arrival, which means that the clk pin
is reached about 326 ps (SS) and 194 ps (FF) ahead of them.


Port budgets
============

The budgets are the specification's and are met inside the block against the
neighbors that they describe (``constraints/interfaces.sdc``). Every external
delay counts from the mean clock arrival at the block's registers, so the
decode core must clock the flops that launch into the block and capture from
it at that arrival. The drivers and loads come from ``constraints/ports.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 26 34

   * - ports
     - external delay, max
     - driver, load
     - neighbor assumed
   * - cmd_valid, cmd_data, cmd_ready
     - 519 ps
     - BUFx4_ASAP7_75t_L, 10 fF on cmd_ready
     - the entropy decoder, across the core
   * - res_valid, res_data, res_ready
     - 377 ps
     - BUFx4_ASAP7_75t_L, 4 fF on res_ready
     - the inverse transform, adjacent on the west
   * - pix\_ outputs
     - 424 ps
     - 4 fF
     - deblocking on the east, which takes every beat
   * - rst_n
     - 519 ps
     - BUFx4_ASAP7_75t_L
     - the decode core's reset controller
   * - bist\_ inputs and outputs
     - 472 ps
     - BUFx4_ASAP7_75t_L, 4 fF
     - the test controller
   * - scan_clk, test_mode, scan_en, scan_in, scan_out in func and bist
     - 377.2 ps (40% of 943 ps)
     - BUFx4_ASAP7_75t_L, 4 fF
     - the test controller
   * - every port in shift, against scan_clk
     - 4 ns (40% of 10 ns)
     - as above
     - the test controller

The minimum external delay is 0 on every port. The block repairs hold on its
inputs against a neighbor that launches at the mean arrival with no delay,
and its outputs change no earlier than the mean arrival plus its own
clock-to-output delay, so a neighbor that captures them must not be clocked
later than that. Drive no input more weakly than BUFx4_ASAP7_75t_L and load no
output with more than the load above, or the budgets no longer hold. The
clock reaches the port registers within 26.0 ps of the mean arrival at SS,
against a limit of 47.2 ps (release 1.1's whole sign-off run on its new layout,
``runs/wait-signoff.rst``).

rst_n, cmd_valid and res_valid also drive clock gate enables, and rst_n the
D inputs of the two ready flops, directly from their pins (*Mendozite-IPRED
interface*, section Ports). These are the block's tightest input paths, and
they have the budgets above and no more. rst_n to ``u_cg_residual`` is the
worst setup path of release 1.1, with +17.8 ps at SS in the same run, and
cmd_valid to ``u_cg_command`` follows at +29.0 ps.


Timing model against the flat layout
====================================

The timing models cover mode func. The table compares each model, timed as
one instance with the func constraints, with flat timing of the hand-off
netlist and SPEF on the same paths. It was made by ``scripts/compare_model.tcl``
on the views of an earlier layout of release 1.1 (``runs/views-08d9dd1.rst``),
and the comparison has not been run on the views of the previous layout or of
this one, whose models are written by the same flow. For an input the figure is how
long before (setup) or after (hold) the clock edge at clk the data must be
stable; for an output it is the arrival after the edge. Both sides include the
uncertainty and the BUFx4 drivers. Differences are model less flat, in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - cmd\_ inputs
     - setup, hold
     - 5.3, 232.9
     - 5.5, 233.4
     - -5.6, 164.1
     - -5.5, 164.2
   * - res\_ inputs
     - setup, hold
     - 10.7, 225.7
     - 11.1, 226.5
     - -29.1, 164.5
     - -28.8, 164.9
   * - rst_n
     - setup, hold
     - 28.5, 220.3
     - 28.8, 220.9
     - 12.4, 158.6
     - 12.5, 158.8
   * - bist\_ inputs
     - setup, hold
     - -36.6, 198.8
     - -36.2, 199.2
     - -56.6, 153.3
     - -56.3, 153.4
   * - cmd\_ outputs
     - latest, earliest
     - 550.7, 508.2
     - 578.0, 483.0
     - 312.0, 293.1
     - 327.4, 278.5
   * - res\_ outputs
     - latest, earliest
     - 617.9, 578.9
     - 648.7, 550.1
     - 340.2, 321.5
     - 356.9, 305.8
   * - pix\_ outputs
     - latest, earliest
     - 717.6, 512.5
     - 753.6, 487.3
     - 436.5, 293.7
     - 458.6, 279.4
   * - bist\_ outputs
     - latest, earliest
     - 639.8, 504.4
     - 671.6, 479.1
     - 375.1, 292.0
     - 393.5, 277.5
   * - clock insertion
     - earliest, latest
     - 236.2, 386.4
     - 224.1, 405.8
     - 138.6, 240.4
     - 131.5, 252.3

On those views, inputs agreed within 0.8 ps. Outputs and the clock insertion
differed by 7 to 36 ps because the model's delays are written without the 5%
on-chip variation. With the constraints' derate of 0.95 and 1.05 applied to
the model instance as cell delay, every output agreed within 0.5 ps. The
models of this layout are written without the variation too, so you must
derate the block instance as a cell delay at the top, or its outputs read
optimistic, by 15 to 36 ps on those views. The earliest clock
insertion is at an SRAM clock pin, which the tree clocks early on purpose, so
the model's insertion range is not the register spread. Balance your tree to
the register mean given under Clocks.

In bist, flat timing equals func for every port group at both corners, so the
func model also serves bist_start, bist_done and bist_fail, and no bist model
is needed. bist_mode, test_mode, scan_en and scan_clk have no arcs in the
model. Treat bist_mode and test_mode as static mode pins, and time scan shift
with the netlist and ``ipred_shift.sdc``.


Timing of the hand-off constraints
==================================

``make views-timing`` reads each hand-off SDC with the hand-off netlist and
that corner's SPEF in a fresh timing session, one mode and corner at a time.
It fails on any SDC error, a missing file, a missing clock, an unconstrained
endpoint, an unclocked register or a register clock pin without a clock
arrival, in every mode. On the views of these layouts it read (``make views-timing`` of each, one
session a mode and corner; bist reads as func in every implementation):

=====================  ======  =========  =========  =============
implementation         mode    setup, SS  hold, FF   unconstrained
                                                     endpoints
=====================  ======  =========  =========  =============
release 1.1            func    -1.7 ps    +10.1 ps   0
release 1.1            shift   +5,576 ps  +10.1 ps   0
833 ps grade           func    +4.3 ps    +12.8 ps   0
833 ps grade           shift   +5,629 ps  +12.8 ps   0
low-power revision     func    +2.5 ps    +10.2 ps   0
low-power revision     shift   +5,577 ps  +10.2 ps   0
compact derivative     func    +4.3 ps    +10.4 ps   0
compact derivative     shift   +5,566 ps  +7.1 ps    0
=====================  ======  =========  =========  =============

Against each implementation's sign-off (the tables of
``runs/wait-signoff.rst``), the views alone read setup at SS 15 to 20 ps
worse on release 1.1, the revision and the derivative, and 0.6 ps better on
the grade, since the hand-off SDC's port budgets start from
a reference register clocked later than the sign-off's (385.9 ps against
367.2 ps at SS on release 1.1), and release 1.1's rst_n path into
``u_cg_residual`` reads -1.7 ps. The check fails only on unconstrained
endpoints, so it passes on every implementation.

The table of the previous layout follows for comparison. On the views of release 1.1's previous layout, against that layout's
whole sign-off run (``runs/mended-signoff.rst``), it read:

=====  ======  ==========  ========  ==================  =============
mode   corner  setup       hold      sign-off            unconstrained
                                     (setup, hold)       endpoints
=====  ======  ==========  ========  ==================  =============
func   SS      +13.5 ps    +34.2 ps  +18.6, +34.0 ps     0
func   FF      +188.6 ps   +13.0 ps  +183.5, +12.4 ps    0
bist   SS      +13.5 ps    +34.2 ps  +18.6, +34.0 ps     0
bist   FF      +188.6 ps   +13.0 ps  +183.5, +12.4 ps    0
shift  SS      +5,566 ps   +34.2 ps  +5,577, +34.0 ps    0
shift  FF      +5,745 ps   +13.0 ps  +5,759, +12.4 ps    0
=====  ======  ==========  ========  ==================  =============

On that layout hold agreed within 0.6 ps in every mode, the hand-off views
reading slightly more slack than sign-off. At SS, setup read less slack than
sign-off, by 5.1 ps in func and bist and by 10.4 ps in shift, so the hand-off
views erred on the safe side there. In func the worst hand-off path
(``u_angular_predictor.lane[5]``, ``coefficient1[2]`` to ``inner_sum[24]``)
read +30.6 ps in sign-off, whose worst path was rst_n to ``u_cg_residual``.
In shift the worst paths ran from ``u_reconstruction`` to the pix\_ ports in
both, and the gap came from the port budgets' reference register, whose
clock arrived 13.0 ps earlier in the hand-off session. At FF the hand-off
session read 5.1 ps more setup slack than sign-off on the same rst_n path,
which kept more than 180 ps.

In ``ipred_shift.sdc``, scan_en is held at 1 on the SE pin of every scan flop
rather than at its port, and the clock gates' SE pins carry a false path,
because scan_en does not change in shift. The kit's clock gate model has its
only rising CLK to GCLK arc without a condition, beside a falling arc with
the condition (ENA) + (!ENA * SE). OpenSTA disables the unconditioned arc
whenever that condition is held at 1, so with scan_en held at its port it
clocks no register behind a gate, and their shift endpoints go untimed.
Keep this form if you merge the block's shift constraints into your own, and
never hold scan_en, or a clock gate's ENA, at 1 on a net that reaches the
gates. The guide of release 1.0 said that the sign-off command alone could
time those registers, which was wrong.


Reset
=====

``rst_n`` is synchronous to clk and active low, and comes from the decode
core's reset controller. The block registers it at the boundary with one flop,
placed beside the pin, which drives the internal reset. rst_n also drives the
D inputs of the cmd_ready and res_ready flops and, with the internal reset, the
enables of the command and residual unit clock gates directly from the pin.
There is no asynchronous reset. Hold rst_n low for at least 4 cycles of clk at
the port. The logic needs two of them and the other two are margin.

A transfer in the cycle in which rst_n is first sampled low is void.
cmd_ready and res_ready are 0 from the next cycle, and the first transfer
after the reset can complete in the second cycle after rst_n is first sampled
high. *Mendozite-IPRED interface*, section Reset, gives every cycle. A reset
clears every control register and the configuration, but not the SRAM
contents. rst_n must be 1 in shift, and scan_clk has no reset.


Scan
====

Every flop of the block is a scan flop, 22,960 in 16 chains. The flops are cut
into 16 strips of equal count from west to east, chain 0 the westmost, and
each chain runs north through the west half of its strip and back south
through the east half, so that scan_in[i] and scan_out[i] both stand on the
south edge under the chain's strip. The last flop of each chain drives
scan_out through a port buffer. The sixteen macros are on no chain, since
memory BIST tests them.

Shift with test_mode and scan_en at 1, bist_mode at 0 and rst_n at 1, at
10 ns (100 MHz) from scan_clk. scan_en is also the test enable of every clock
gate, so every gate is open in shift. Loading one pattern takes 1,435 cycles
at 10 ns, 14.35 us, and the previous pattern is unloaded in the same cycles.

The ASAP7 scan flops have only an inverted output, so each flop's QN drives
the next one's scan input and the data inverts at every flop. A bit comes out
of scan_out inverted once for every flop that it passes, so it comes out
inverted from a chain of odd length.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - chains
     - flops
     - pins
     - a bit at scan_out is
   * - 0 to 15
     - 1,435
     - scan_in[15:0], scan_out[15:0]
     - inverted

The chain lengths and their order were traced from the hand-off netlist of
release 1.1's new layout by ``make check-scan``, run by ``make signoff`` at
53ef531, which also shifted every chain in simulation with no mismatch. That
check writes each chain's flops in order from scan_in to scan_out into
``build/checks/scan/chains.txt``. The other implementations' chains have not
been traced on their new layouts. On their previous layouts the 833 ps
grade's chains had the lengths of release 1.1's previous layout (15 chains
of 1,404 flops and one of 1,403, which inverted), and the low-power revision
and the compact derivative held 22,464 flops, so all 16 of their chains held
1,404 flops and none inverted (``make GRADE=833 check-scan``, ``make
REVISION=lp check-scan`` and ``make REVISION=compact check-scan``). Outside shift,
scan_out carries the last flop of its chain and no function. The constraints
define shift only, so no capture mode is timed and no test patterns exist.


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
#. Wait for bist_done and read bist_fail, one bit a macro, 1 for a macro
   that failed.
#. Lower bist_mode, then reset the block before any traffic, because the run
   leaves every macro holding the March background.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - cycles of clk
     - counted from
   * - entry
     - 2
     - bist_mode first sampled 1, to cmd_ready, res_ready and pix_valid at 0
   * - run
     - 2,565 (2.42 us)
     - bist_start first sampled 1, to bist_done at 1
   * - exit
     - at least 6
     - rst_n first sampled 0, to the first transfer (4 cycles of reset, then 2)
   * - whole sequence
     - about 2,575 (2.43 us)
     - bist_mode raised, to the first transfer, with no gap between steps

A new rising edge of bist_start restarts the run. bist_mode falling or a
reset stops it without bist_done. *Mendozite-IPRED interface*, section Modes
and BIST, gives every cycle. The testbench's bist run requires bist_done
exactly 2,565 cycles after each whole run's start. The BIST result of the
release's RTL, with the cycles measured in simulation, is
``runs/bist-stopped-b35cf7a.rst``.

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


Power and IR drop
=================

The block has one supply, VDD, and one ground, VSS. Its grid has M1 and M2
follow-pin rails, M5 and M6 straps at 5.4 um, and M8 and M9 straps at 21.6 um
over the whole core, with M5 straps at 8.36 um across the macros' M4 supply
pins. The M9 straps are the supply pins. They are 1.6 um wide and run north to
south over the core height (y 2.691 to 184.689 um), 17 of each rail at a pitch
of 21.6 um, with each VDD strap 2.6 um east of its VSS strap. Connect the
decode core's grid to every strap.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - figure
     - value
     - source
   * - power at the workload's activity
     - 94.9 mW
     - release 1.1's whole sign-off run on its new layout
       (``runs/wait-signoff.rst``), estimate
   * - of it in the sixteen macros, with 1.5 mW added for each
     - 72.0 mW
     - same run, estimate
   * - of it in the clock network, the registers and the other logic
     - 8.0, 9.1 and 5.7 mW
     - same run
   * - static IR drop, VDD
     - 1.18 % of 3 %
     - same run
   * - static IR drop, VSS
     - 1.22 % of 3 %
     - same run

The activity is that of the testbench's workload run, an intra region of
random splits with residuals offered every cycle. The specification holds the
static drop of each rail within 3% of the supply, with 1.5 mW for each macro
at full rate, and gives no share of it to the decode core. The block's
sign-off measures the drop from ideal supplies on its 17 M9 pin shapes of each
rail to every cell, at the workload's power, so the block takes the whole 3%
for itself. The drop of the decode core's grid up to those pins adds to it.
If the decode core's limit of 3% counts from its supply bumps, the two levels
must share it out, and on the run above your grid may drop at most 1.82% on
VDD and 1.78% on VSS up to the block's pins. The specification does not set
that split yet.

The low-power revision has the same grid and pins, and its power and drop on
the same workload, measured on its previous layout, are given in section The
low-power revision. It gates the
macro clocks, so it draws less than release 1.1 and leaves your grid more of
the 3% if you place it.


Estimates from the typical-only macro view
==========================================

The ``fakeram_256x128`` macro has a Liberty view at the typical corner only
(25 C, 0.7 V). Every figure that rests on it is an estimate:

* timing through the macros, which ``constraints/derates.sdc`` derates by 10%
  on cell delay and timing checks, early and late, against 5% for the rest
  of the block. The timing models and the hand-off constraints carry these
  derates.
* the macros' share of the power, 72.0 mW of 94.9 mW, and through it the IR
  drop.
* the BIST result, which rests on the project's own simulation model of the
  macro (``tb/fakeram_256x128.v``). It shows that the controller, the
  BIST muxes and the comparators work, and says nothing of the real memory's
  faults or timing.

The GDS leaves the macro empty, and the sign-off's DRC treated it as a black
box with its LEF pins.


Status
======

Unless a row names another run, the figures below come from release 1.1's
whole sign-off run on its new layout, which gave SIGNOFF PASS at commit
53ef531 (``runs/wait-signoff.rst``). Figures through the macros rest on the
macro's typical-only timing view, derated by 10%, and are estimates, and so
are all figures before routing, which use estimated wires and, before the
clock tree, ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - item
     - figure
     - state
   * - testbench, all twelve runs, RTL, synthesized and routed netlist
     - pass, BIST on 16 of 16 macros
     - measured in simulation
   * - derived-tree loop, dt run
     - 10 cycles, bound 11
     - passed sign-off
   * - cells after synthesis
     - 96,473 (96,457 in the sign-off's count), against the locked 100,000
     - measured (``runs/wait-layouts.rst``)
   * - outline
     - core 364.176 x 181.980 um, die 369.576 x 187.380 um
     - frozen at RTL 1a7c77a
   * - utilization at the floorplan (check-util)
     - 56.61 % against a target of 56 % (``runs/wait-layouts.rst``)
     - missed, because the outline stays frozen and the queue at
       reconstruction adds cells
   * - setup and hold, every mode at SS, TT and FF, extracted wires
     - setup +17.8 ps, hold +9.3 ps
     - passed sign-off, macro paths are estimates
   * - clock tree at SS (tree stage)
     - 22.6 ps of skew, 369.6 ps mean insertion delay, on the previous layout
     - estimate
   * - port skew at SS, clock slew at TT
     - 26.0 ps of 47.2 ps, 28.4 ps of 60 ps
     - passed sign-off
   * - SRAM clock early offset, routed layout
     - 76.3 to 93.2 ps at SS, 44.3 to 56.4 ps at FF
     - passed check-clock in every mode and corner, run again alone
   * - power and IR drop
     - 94.9 mW, 1.22 % on VSS and 1.18 % on VDD
     - passed sign-off, estimates through the macro
   * - DRC, LVS, routing, electrical
     - 0 router violations, 0 DRC violations in the 141 windows checked
     - passed sign-off, antenna not applicable (the kit has no antenna rules)
   * - ECO stage and hand-off views
     - setup +15.7 ps and hold +10.1 ps after the ECO stage
       (``runs/wait-layouts.rst``), views written, and the abstract and timing
       models committed under ``views/`` equal the rebuilt ones
     - passed sign-off (rebuilt)
   * - hand-off views timed alone (views-timing)
     - no unconstrained endpoint in any mode; setup -1.7 ps in func and bist at
       SS, see Timing of the hand-off constraints
     - passed (the check fails only on unconstrained endpoints)
   * - scan shift through the 16 chains of the final netlist
     - 16 chains of 1,435 flops, 0 mismatches
     - passed check-scan

The own checks ran in ``make signoff`` at 53ef531 after the sign-off command.
check-scan, check-xprop, check-xprop-netlist, check-slvt and check-floorplan
passed, and check-util missed as above. check-clock was stopped after bist
at SS in that run, and passed in every mode and corner when run again alone. The run table and the records of the flow runs
are in ``runs/``. What is still open is listed in ``signoff/pending``.
