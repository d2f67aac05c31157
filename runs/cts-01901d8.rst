Clock tree with the loop cluster's region freed
===============================================

The tree of `cts-97d79a3 <cts-97d79a3.rst>`_ left the registers 309 ps
apart at the slow corner, and the hold repair then added about 50,000
buffers. The tree builder warned of it::

    [WARNING CTS-0912] The tree of clk has a skew of 310.1 ps, and routing may add 30.5 ps.
    [WARNING CTS-0927] clk reaches a clock gate or divider 494.8 ps before its last register.

Cause
-----

The clock path of the latest registers was traced cell by cell. Its tree
buffers stood at x = 95.7 um and x = 307.5 um in turn, the two edges of the
loop cluster's region, and the wires between them ran 210 um each way::

    clkbuf_leaf_8__06327_      BUFx8_ASAP7_75t_L    (307.5,  43.7)  613.3 ps
    clkbuf_2_0__f__06327_      BUFx12_ASAP7_75t_L   ( 96.1,  38.9)  504.7 ps
    clkbuf_0__06327_           BUFx16f_ASAP7_75t_L  (307.5,  30.0)  395.4 ps
    u_cg_predictor.u_icg       ICGx8DC_ASAP7_75t_L  ( 97.0,  32.9)  301.7 ps

The builder keeps its buffers out of a region that they are not members of,
as the placers do, and 75,000 of the 93,000 cells lie inside it. The units
inside the region had a mean register arrival of 654 ps (reference
builder) against about 510 ps elsewhere. The nested clock gates and the
-max_skew bound were not the cause: the same tree built with the region
removed had 20.2 ps of skew.

Fix
---

flow/cts.tcl removes the region and its group once placement is done, so
the tree, the SRAM clock chains and every later repair place freely. The
SRAM clock chains no longer need to join the region's group. Where no
ungated net can reach an SRAM's planned offset, the earliest is taken and
the shortfall is reported, in place of stopping the stage; with the clock
mux now at the south centre, this happens for the four corner macros
(ccp2, ccp3, residual0, residual1), estimated 12.4 ps late.

Results
-------

Committed flow at 01901d8 on RTL 1a7c77a, 8 threads, 36 seconds. Clock
figures are nominal, after repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-97d79a3
     - This run
   * - Register arrivals, SS
     - 377 to 686 ps
     - 343.5 to 370.4 ps
   * - Skew, SS / FF
     - 308.5 / 242.0 ps
     - 26.9 / 23.0 ps
   * - Insertion delay, mean SS / FF
     - 450 / 264 ps
     - 354.2 / 198.5 ps
   * - SRAM early offset, SS
     - 76 to 104 ps
     - 82.2 to 115.3 ps
   * - SRAM early offset, FF
     - 53 to 71 ps
     - 46.1 to 64.1 ps
   * - Setup WNS after repair (SS)
     - -131.8 ps
     - +7.6 ps, TNS 0
   * - Hold WNS after repair (FF / SS)
     - +1.2 / +10.5 ps
     - +10.0 / +26.6 ps
   * - Hold buffers
     - 24,351
     - 3,312
   * - Design area
     - 40,094 um2
     - 38,527 um2

Before repair the run had setup WNS -515.4 ps and hold WNS -48.7 ps at FF.
The SRAM offsets of the four corner macros are the smallest of the range;
their read and write paths were not read apart from the worst paths.
