First clock tree on the placed design
=====================================

The clock tree stage was run on the placement of RTL 97d0a1c (setup WNS
-143.7 ps at the slow corner on ideal clocks). The tree builder leaves the
registers spread over 310 ps at the slow corner, far beyond its skew bound,
and the hold repair that follows needs about 25,000 buffers. The skew is
the main open item of the back end.

Tree as built
-------------

One tree is built below the clock mux for 22,123 registers and 700 clock
gates, in two levels of gating: a gate for each unit, and inside the units
686 gates of 5 to 40 registers each. The SRAM clock pins are taken off the
tree before it is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner (SS)
     - Fast corner (FF)
   * - Insertion delay, mean
     - 431 ps
     - 259 ps
   * - Register arrivals
     - 363 to 674 ps
     - 202 to 460 ps
   * - Skew (nominal, no derate)
     - 311 ps
     - 258 ps
   * - SRAM early offset against the register mean
     - -96 to +73 ps
     - -67 to +50 ps

The builder reports ``skew 313 ps ... That passes -max_skew`` with a bound
of 60 ps, so the bound does not hold the tree. Grouping the registers by
the gates above them showed where the time goes: every small gated group
is tight (under 2 ps inside), but the groups lie 346 to 474 ps apart on the
earlier placement, and on this one the reference builder's groups
(``top_group``, ``left_entry``, ``load_data``) are the late ones. Their
path from the unit gate ``u_cg_reference`` runs through five buffer levels
whose nets carry 86 to 120 ps of wire each, with 165 ps of slew at the
registers:

::

     5   49.3   37.1   86.6 1193.3 ^ clkbuf_0__06267_/Y (BUFx16f_ASAP7_75t_L)
     8   44.3   39.3  101.1 1294.4 ^ clkbuf_2_0__f__06267_/Y (BUFx16f_ASAP7_75t_L)
     3   39.1   66.2  120.1 1455.5 ^ clkbuf_leaf_28__06267_/Y (BUFx8_ASAP7_75t_L)
    17   27.8   40.1   95.2 1550.6 ^ clkbuf_leaf_134__06267_/Y (BUFx8_ASAP7_75t_L)
               165.3   47.3 1597.9 ^ u_reference_builder.load_data_a[1]$_DFF_P_/CLK

Settings tried
--------------

Each setting below was chosen for one cause seen in the paths, and judged
on the tree before timing repair (skew at the slow corner, nominal).

.. list-table::
   :header-rows: 1

   * - Setting
     - Cause addressed
     - Skew
   * - skew bound 25 ps, no slew aim (earlier placement)
     - none, first tree
     - 175 ps
   * - skew bound 60 ps and register slew aim 60 ps (earlier placement)
     - slew of 228 ps at registers
     - 107 ps
   * - same, this placement
     -
     - 369 ps
   * - gate copies by the tree builder
     - gated groups spread over 220 um
     - 274 ps (14 copies)
   * - gate copies of the flow's own, by 30 um squares
     - same
     - 348 ps (735 copies)
   * - gate copies of the flow's own, by 60 um squares, unit gates too
     - same
     - 392 ps
   * - longest unbuffered way 40 um
     - trunk wires of 100 ps
     - 347 ps, insertion 531 to 877 ps
   * - leaf clusters at most 40 um wide (kept)
     - leaf nets of 100 um
     - 311 ps
   * - small gates as sinks of the tree (earlier placement)
     - gated groups balanced as one sink
     - 187 ps, slew 617 ps
   * - own balancing of leaves and gates, four passes (earlier placement)
     - late and early gated groups
     - 145 to 257 ps, did not converge

The balancing pass moved each late leaf or gate to an earlier net of its
own gate's tree and put delay cells before early ones. It did not
converge: a late group can only move to a net of its own gate, and the
late gates had no earlier net within reach, while the delays raised the
mean. It was taken out again.

SRAM clock offset
-----------------

The SRAM clock pins hang on the ungated tree through chains of BUFx4, one
every 40 um from the nearest ungated net that arrives early enough, with
delay cells to reach 90 ps before the register mean at the slow corner.
With 28 ps assumed for a stage, eight of the sixteen pins ended 30 to
135 ps late, so the stage delay is now taken as 40 ps.

After repair
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS / TNS (slow)
     - -569.5 / -35,282 ps
     - -78.9 / -15,473 ps
   * - Hold WNS (fast / slow)
     - -233.3 / -231.3 ps
     - -161.3 / -99.9 ps
   * - Hold buffers
     -
     - 24,912, and 9,796 ends still missed once
   * - Area, macros included
     - 39,269 um2 (placed)
     - 42,095 um2, 65 %

Not done
--------

The tree is not balanced, so hold is not met and the hold buffers crowd the
routing. The next step is a tree of the reference builder's gated groups
that the builder does not leave late: a trunk of the flow's own to each
group's gate, built with ``-clk_nets``, or gates moved to their groups'
centres before the tree is built. Port register arrivals were not measured
yet.
