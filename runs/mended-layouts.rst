Mended RTL: the layouts of every implementation
================================================

The plane slopes (``eco/slope_scale.patch``) and the stopped BIST run
(``eco/stopped_bist.patch``) change the RTL of every implementation, so each
was laid out again from the synthesis of its patched copy of the RTL. Release
1.1 is now built like the others: rtl/ with every patch of eco/, on the
outline frozen at RTL freeze (core 364.176 um by 674 rows) with every signal
pin where ``views/ipred.lef`` has it. Figures are the flow's own: setup at SS
with scan flops, clock gates, 5% derates and the uncertainty, hold at FF, on
estimated wires to global routing and on extracted ones from the detailed
route on. All runs used 8 threads.

First layouts
-------------

The first layouts of release 1.1 and of the 833 ps grade were made on the
working tree of commit 6ba505c, with the first version of
``eco/stopped_bist.patch`` and the synthesis settings of release 1.4.

================================  =====================  =====================
figure                            release 1.1            833 ps grade
================================  =====================  =====================
cells after synthesis             93,845                 (not kept)
placed setup                      +17.4 ps               +4.6 ps
setup after the tree              +3.1 ps                +3.1 ps
routed setup / hold               (stopped in routing)   -36.9 / +10.1 ps
after the scripted ECO            (not run)              -34.7 / +12.5 ps
================================  =====================  =====================

The grade missed setup after routing on rst_n into ``u_cg_residual`` and
``u_cg_command`` and the tree builder's copies of them, ten paths from -36.9
to -20.2 ps. The gates take their clock 151 ps before the registers' mean
(216.8 against 367.6 ps at SS), and synthesis, which sees no clock tree, had
put rst_n five cells deep in the residual gate's enable (AND, XNOR, OR and two
inverters, 116 ps of the 85 ps that the path has from the port). The routed
ECO's repair left the paths as they were. ``constraints/synthesis.sdc``,
which synthesis alone reads after the functional constraints, now gives rst_n,
cmd_valid and res_valid 150 ps more input delay, as the functional ECO's own
synthesis did for rst_n in release 1.1. Both layouts were stopped.

A second set of layouts with that constraint (release 1.1 routed at +6.3 ps,
the grade at +1.4 ps with no router violation) was stopped too, when the BIST
mend was changed so that a fall of bist_mode in the run's drain also stops the
run (commit 1d02003).

Layouts of the mended RTL
-------------------------

Commit 1d02003 with ``constraints/synthesis.sdc``, each implementation with
its own settings, as ``make views``, ``make GRADE=833 views``, ``make
REVISION=lp views`` and ``make REVISION=compact views`` build them.

================================  ============  ============  ============  ============
figure                            release 1.1   833 ps grade  revision      derivative
================================  ============  ============  ============  ============
cells after synthesis             94,085        92,995        94,006        94,006
starting utilization              56.2%         56.1%         56.2%         66.5%
placed setup                      +18.7 ps      -4.0 ps       +0.2 ps       -37.1 ps
placed global route overflow      0             0             0             0
setup after the tree              +8.5 ps       +0.3 ps       -9.3 ps       +3.2 ps
SS offset after the tree          79.9-99.3     66.5-100.4    69.1-94.9     68.0-85.8
FF offset after the tree          44.1-54.7     40.7-50.4     35.5-51.7     35.7-50.1
routed setup / hold               +14.1 / 10.2  +6.9 / 10.1   +4.5 / 10.0   +0.6 / 10.0
router violations, routed         0             17            0             0
after the scripted ECO            +13.5 / 13.0  +5.5 / 10.2   +4.4 / 10.0   -0.2 / 11.7
================================  ============  ============  ============  ============

Offsets are the SRAM clocks' early offsets in ps from the tree stage's
estimate; the own clock check reads them on the routed layout. The abstracts
of release 1.1, the revision and the derivative came out byte for byte equal
to the committed ones (``views/ipred.lef``, ``views/lp/ipred.lef``,
``views/compact/ipred.lef``), so the outline, pins and pin order are those
of the releases; the timing models were written again.

Router violations of the grade
------------------------------

The grade's detailed route ended with 37 violations and its repair rounds
with 17, all within 8 by 14 um at x 226 to 234 um, y 22 to 36 um, near the
south edge in the loop cluster: shorts, end-of-line and cut spacing on M2,
M4 and M6 among 772 small cells (AOI22xp33 and inverters of the reference
builder and the angular predictor's operand multiplexers). The route stage's
global route reported horizontal congestion of 2 to 3 tracks on gcells there
(capacity 11 to 30). Three attempts, none kept:

* Routing the 25 signal nets of the violations again on a copy of the ECO's
  database: 18 violations.
* The router's own command for mending the last markers, on a copy of the
  routed database: 17 left, 5 windows solved, 19 without an answer and 22
  given up.
* Padding the 493 movable cells within 2 um of each violation by a site on
  either side, legalizing, and routing again the 1,048 nets of the moved cells
  in the ECO stage: the router's passes stayed between 100 and 200
  violations and the run was stopped.

That layout was not kept.

The grade with a wider loop cluster
-----------------------------------

The spot lies under the supply via stacks where an M5 strap pair (x 229.8 to
230.1 um) crosses an M8 strap (y 26.3 um); the violations line up along x
229.6 to 230.6 um. Cell density in 8 by 7 um windows of the loop cluster was
73 to 94% in the grade and 74 to 91% in release 1.1, so the spot was not
denser than the rest, but it held 207 AOI22xp33 cells against 96 at the same
place in release 1.1. Commit b542b97 sets the grade's loop cluster region to
a density of 0.55 in place of 0.6 (90.2 to 324.9 um wide in place of 100.0 to
315.1 um), which gives every cluster cell more room; ``make GRADE=833
views`` at b542b97:

================================  ============
figure                            833 ps grade
================================  ============
placed setup                      -45.8 ps
setup after the tree              +10.0 ps
SS offset after the tree          68.0-100.6
FF offset after the tree          41.2-50.3
global route, then repaired       -36.0, +4.8 ps
routed setup / hold               +5.2 / 10.1
router violations, routed         0
finished setup / hold             +4.8 / 10.0
================================  ============

The scripted ECO found nothing to mend and copied the finished layout
through. Its views are in ``views/g833`` (the abstract came out byte for byte
equal to the committed one) and its picture in ``doc/images/layout_833.png``.
