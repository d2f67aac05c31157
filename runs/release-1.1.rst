Release 1.1
===========

Release 1.1 of Mendozite-IPRED is commit 2e96892: the layout of release 1.0
(65a2337) with the functional ECO of ``runs/feco-1.1.rst``, and the views
that ``make views`` writes from it.

The release run cloned 2e96892 into an empty folder with an empty build/ and
ran ``make signoff`` at 8 flow threads and ``-j 4`` for the sign-off. The
first attempt, with ``SIGNOFF_ARGS="--release --record"``, rebuilt the flow
through the views in 25 minutes and then stopped, because the sign-off
command refuses to record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_ARGS=--release`` was then run on the same build, where
every flow stage was up to date. The sign-off took 81 minutes and ended::

    signoff run signoff/ipred.toml -j 4 --out build/signoff/ipred --release
    SIGNOFF PASS ipred: 32 passed; not applicable: antenna, levels

``make checks`` followed on the same build (the whole make call took 101 minutes) and passed 7 of 7 (check-scan,
check-xprop, check-xprop-netlist, check-slvt, check-util, check-clock,
check-floorplan). signoff/pending was empty. The rebuilt check compared the
committed ``views/ipred.lef``, ``views/ipred_slow.lib`` and
``views/ipred_fast.lib`` with the ones that the run built (3 of 3 passed).
runs/signoff.csv was written afterwards by a run of its own on the working
build, which holds the same layout (``runs/runs.rst``).

Figures
-------

==========================  =============  =============
figure (sign-off report)    release 1.0    release 1.1
==========================  =============  =============
setup, worst mode, SS       +19.4 ps       +34.2 ps
hold, worst mode, FF        +11.8 ps       +11.8 ps
shift setup, SS / FF        +5,597.9 /     +5,597.9 /
                            +5,746.2 ps    +5,746.8 ps
cells after synthesis       93,820         92,522 (ECO's netlist)
cell area                   16,474 um2     16,478 um2
power                       93.52 mW       93.52 mW
IR drop                     1.22 %         1.22 %
port skew, clock slew       22.3, 34.3 ps  22.3, 34.3 ps
lines, branches covered     99.37, 99.21   99.37, 99.21 %
mutants, all and control    93.3, 90.0 %   93.3, 90.0 %
frozen: added, removed      (no ECO)       57, 13
frozen: resized, moved      (no ECO)       0, 0
frozen: nets rerouted       (no ECO)       173
==========================  =============  =============

The 1.0 figures come from runs/signoff-65a2337.rst and runs/release-1.0.rst.

Hand-off views
--------------

The sha256 sums of the views from the release run follow. The GDS holds a
write time, so only the release run's file has the sum below. Every other
view was built with the same sum in the working build.

==================  ====================================================================  ================
file                sha256                                                                against 1.0
==================  ====================================================================  ================
ipred.gds           929d30258eede374a6e4b68ba4c966f21572bb7771581fb98854f0be77090671      differs
ipred.v             d651c59a04c8f464c0f176f3d593ce39d93f304df9d993af5c5486b3bfbed024      differs
ipred.lef           ef716ba1ff122bd80d73f44083f25bf60a37dac890c921e9096a24e100d8e5fb      same
ipred_slow.lib      8356783a9960a75498b2bd34c651c7a258546d358eec3df37d3eccff08d9680d      differs
ipred_fast.lib      cf011f1e7b843fbc80060956e0bec31679424f98d1cb597af16c3df469339328      differs
ipred_func.sdc      6071483b350c25ff9efab4f803eab7a8e667e5bbaee69718b8eeffbd7e500201      same
ipred_bist.sdc      8e56d71a70aefc298f0c73d64f98c5e59684618085d3f3b835ce6fe891a8539b      same
ipred_shift.sdc     fc6b9d2d04733385f5be483dd0fa070b5e761968a4c06dcd4041e32c5229c4bd      differs
ipred_slow.spef     0e5ea608f398a256ffa8b67fd8236939a65730659f5f4b87cc91eb5809441a5b      differs
ipred_fast.spef     87b5cc2a31b32d71f95197dee1b1d8184de438b1a606ed64814d925b0e00e7fb      differs
==================  ====================================================================  ================

The netlist, the SPEF, the GDS and the timing models differ because the ECO
changed 70 cells and rerouted 173 nets. The LEF abstract is the same, since
the outline, pins and obstructions did not change, and so are the func and
bist constraints, whose port budgets resolve against the same reference
register. ``ipred_shift.sdc`` differs because it now holds scan_en at the
scan flops and excepts the clock gates' SE pins
(``runs/views-shift-e1f1f12.rst``).

On the working build's views, ``make views-timing`` passed in every mode and
corner with 0 unconstrained endpoints (func and bist +25.3 ps setup and
+34.5 ps hold at SS, +196.4 and +12.1 ps at FF; shift +5,593.1 and +34.5 ps
at SS, +5,740.6 and +12.1 ps at FF). ``scripts/compare_model.tcl`` on the 1.1
models gave inputs within 0.8 ps of flat timing and outputs within 0.5 ps
once the 5% OCV is applied at the top, as for release 1.0.

Not run
-------

The views-timing and model comparison were made on the working build, not
on the release clone, whose views have the same sums. No top was built
around the views.
