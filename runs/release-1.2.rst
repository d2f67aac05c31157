Release 1.2
===========

Release 1.2 of Mendozite-IPRED is commit 39491c1: release 1.1, unchanged,
and the 833 ps grade beside it. Commit 39491c1 was cloned twice into empty
folders with an empty build/, and each clone ran one release sign-off at 8
flow threads and ``-j 4``, the two side by side.

Release 1.1's configuration
---------------------------

``make signoff SIGNOFF_ARGS=--release`` rebuilt the 1.0 layout, its timing
ECO, the functional ECO of release 1.1 and the views in 15 minutes, ran the
sign-off in 71 minutes and the own checks in 14 (99 minutes for the make
call)::

    signoff run signoff/ipred.toml -j 4 --out build/signoff/ipred --release
    SIGNOFF PASS ipred: 32 passed; not applicable: antenna, levels

Rebuilt 3 of 3, frozen 7 of 7 and record 20 of 20 passed, and
``make checks`` passed 7 of 7 (check-scan, check-xprop, check-xprop-netlist,
check-slvt, check-util, check-clock, check-floorplan). The figures equal
those of release 1.1: setup +34.2 ps, hold +11.8 ps, 92,522 cells, 93.52 mW,
IR drop 1.22 %, port skew 22.3 ps, clock slew 34.3 ps.

The grade's configuration
-------------------------

``make GRADE=833 signoff SIGNOFF_ARGS=--release`` built the grade in
build/g833 in 10 minutes and the routed layout of release 1.1, which the
grade's frozen check starts from, in 14 more. Its first sign-off was stopped
after 15 minutes, when the machine ran out of memory (the kernel killed the
sign-off's process of 14.9 GB) while another run and a CI check shared it; it
had passed lock, design, placement, size, grid, structure, crossings, lvs,
macros and equiv. The make call was started again on the same build, where
every flow stage was up to date.

The second make call ran the sign-off in 71 minutes and the own checks in
14 (85 minutes)::

    signoff run signoff/ipred_833.toml -j 4 --out build/signoff/ipred_833 --release
    SIGNOFF PASS ipred_833: 32 passed; not applicable: antenna, levels

Rebuilt 3 of 3 (views/g833), frozen 4 of 4 (ports, pins, pin order and
outline equal those of release 1.1's routed layout), record 20 of 20 and
goals 6 of 6 (period_ns 0.833) passed, and ``make GRADE=833 checks`` passed
7 of 7. The figures equal those of runs/grade833-signoff.rst: setup +4.6 ps
at SS, hold +7.5 ps (shift at FF; +9.2 ps in func and bist), 95,385 cells,
104.94 mW, IR drop 1.32 %, port skew 20.9 ps, clock slew 32.3 ps.

Hand-off views
--------------

The sha256 sums of the views of both runs follow. The GDS holds a write time,
so its sum is that of the release clone alone. Release 1.1's views equal the
sums of runs/release-1.1.rst, the GDS aside: no view of release 1.1 changed.
Every view of the grade but the GDS equals the one of the working build at
22bc554, from which ``views/g833/`` was committed.

==================  ====================================================================  ===========
release 1.1         sha256                                                                against 1.1
==================  ====================================================================  ===========
ipred.gds           2fbac5c8b76a2a9fafe7cfcea1ea75ed5eb253ba5a3e64d30301c2d5ad1eb19d      write time
ipred.v             d651c59a04c8f464c0f176f3d593ce39d93f304df9d993af5c5486b3bfbed024      same
ipred.lef           ef716ba1ff122bd80d73f44083f25bf60a37dac890c921e9096a24e100d8e5fb      same
ipred_slow.lib      8356783a9960a75498b2bd34c651c7a258546d358eec3df37d3eccff08d9680d      same
ipred_fast.lib      cf011f1e7b843fbc80060956e0bec31679424f98d1cb597af16c3df469339328      same
ipred_func.sdc      6071483b350c25ff9efab4f803eab7a8e667e5bbaee69718b8eeffbd7e500201      same
ipred_bist.sdc      8e56d71a70aefc298f0c73d64f98c5e59684618085d3f3b835ce6fe891a8539b      same
ipred_shift.sdc     fc6b9d2d04733385f5be483dd0fa070b5e761968a4c06dcd4041e32c5229c4bd      same
ipred_slow.spef     0e5ea608f398a256ffa8b67fd8236939a65730659f5f4b87cc91eb5809441a5b      same
ipred_fast.spef     87b5cc2a31b32d71f95197dee1b1d8184de438b1a606ed64814d925b0e00e7fb      same
==================  ====================================================================  ===========

==================  ====================================================================
833 ps grade        sha256
==================  ====================================================================
ipred.gds           84c7bd56035d0057ea068fe48879b3e3e158584bafe2c85bc35435144ec78d6f
ipred.v             0bc6c34e4df0d8e2df150b50cb1324eefac20782976ea147cbc0899c13fa488b
ipred.lef           523ead7e8c8b8a835e1fb5adc2ace041a9d0318fd6fefc6f6e9eab385d694929
ipred_slow.lib      3fb3d92b2b15e31b62935b49e820cfe1c5d99236b113ffd84ec4d67dc9e06243
ipred_fast.lib      9919ffd5944853d7ef563cc4dd14e4e02ce5bff0165857bb61fccba01476e3d9
ipred_func.sdc      8f821e07122016df6a3c07e6215c13cad7e0622b954a65d64795b9d40e0911eb
ipred_bist.sdc      26dc6ae02a64469344acffa2a405105a7ccccd922ac5e9af4407bda9d15c3f31
ipred_shift.sdc     aef6302d46a9d6c10a643201f1bc2e9580906cc7ec5b4213595f0e0f5d3e020b
ipred_slow.spef     635c11d3cfb283005b55d85a394758ddd15f6289763a21f6a1ae28af72baf362
ipred_fast.spef     0ec1c95bf7b9d636be75e9e2f6a13452c09b7cc4fa3323d6ba7858675ef9b4e2
==================  ====================================================================

Later commits
-------------

The commits after 39491c1 change documents, the tool notes and the CI
target only. One of them mends ``make ci`` itself: at 39491c1 the grade's CI
step copied the grade's RTL into the release's build folder, because the
flow exports FLOW_BUILD, so a clean checkout's CI failed its grade design
and bench checks. The release runs do not call that target.

Not run
-------

The two release clones' views were not timed alone (``make views-timing``);
the working build's were, with the same sums. No top was built around the
views of either grade.
