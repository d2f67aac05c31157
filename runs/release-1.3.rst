Release 1.3
===========

Release 1.3 of Mendozite-IPRED is commit 74a963d: release 1.1 and the 833 ps
grade, unchanged, and the low-power revision beside them. Commit 74a963d was
cloned into an empty folder with an empty build/, and the clone ran one
release sign-off, the revision's, at 8 flow threads and ``-j 4``. In the same
clone the views of release 1.1 and of the grade were rebuilt from scratch and
compared with the sums of runs/release-1.2.rst; their own release sign-offs
were not run again.

The revision's configuration
----------------------------

``make REVISION=lp signoff SIGNOFF_ARGS=--release`` built the revision in
build/lp and its views in 8 minutes, the routed layout of release 1.1,
which the revision's frozen check starts from, in 14 more, ran the sign-off
in 70 minutes and the own checks in 15 (108 minutes for the make call)::

    signoff run signoff/ipred_lp.toml -j 4 --out build/signoff/ipred_lp --release
    SIGNOFF PASS ipred_lp: 32 passed; not applicable: antenna, levels

Rebuilt 3 of 3 (views/lp), frozen 4 of 4 (ports, pins, pin order and outline
equal those of release 1.1's routed layout), goals 6 of 6 (power_mw 51.675
against at most 70.0), record 20 of 20 and faults 1 of 1 passed, and
``make REVISION=lp checks`` passed 7 of 7 (check-scan, check-xprop,
check-xprop-netlist, check-slvt, check-util, check-clock, check-floorplan).
The figures equal those of runs/lp-signoff.rst: 51.675 mW, setup +18.5 ps at
SS, hold +8.3 ps at FF, 93,635 cells, cell area 16,226 um2, and the SRAM
clock offsets of 70.9 to 91.6 ps at SS and 45.9 to 57.2 ps at FF. The
commit's own ``.ci/run`` passed in a clean clone in 10 minutes.

Release 1.1 and the grade
-------------------------

In the same clone, once the revision's sign-off had started, ``make views``
rebuilt release 1.1's views from the layout that the revision's run had
built, and ``make GRADE=833 views`` built the grade from synthesis to its
views in build/g833. Every view of both equals its sum in
runs/release-1.2.rst but the GDS, whose sum holds its write time: no view of
release 1.1 or of the grade changed. The working build gave the same sums
after the flow's scripts had changed for the revision (commit a118e46).

Hand-off views of the revision
------------------------------

The sums below are those of the release clone. Every view but the GDS equals
the one of the working build at 75269e9, from which ``views/lp/`` was
committed and whose sign-off recorded the rows ``ipred_lp``. The abstract
equals release 1.1's (``views/ipred.lef``) byte for byte.

==================  ====================================================================
revision            sha256
==================  ====================================================================
ipred.gds           2020c95dd023d2dffee0b79e53d56539ac9320c16e7df4f31564fa39a696bdc9
ipred.v             ec4bbc3fb2dcc1a105b9989fb2094f1b87eacae8b7ed7d6f8542bd486d1836e9
ipred.lef           ef716ba1ff122bd80d73f44083f25bf60a37dac890c921e9096a24e100d8e5fb
ipred_slow.lib      561c464b729b963b32f21a4cd273d8b958051f1976a41dc45de9b16ad96b339b
ipred_fast.lib      92253948d416b8b215a27937b5d5f172ff5c83cfb9dd5a8a757df96d273792c8
ipred_func.sdc      6bc59ef5a9bd4608785dae6e22772a4dd489508b1c6176b8fa23bb5aa817304f
ipred_bist.sdc      4e0bdacdceaa952c14ed157183d35a63c4614131bf2e448793138f5195abafd1
ipred_shift.sdc     7180aac0f3188660c2ea968ded4dba8f9d03c6c5207d3b7b1f74d9251a0d9f9c
ipred_slow.spef     d637f4fca9b953d36d3f70af864c0d528445c0aa197331e7d4df1c1248da36c1
ipred_fast.spef     8e311b1a557fb2a2cd95d56fab484a23b1beee10074a5721eb4bc270f7a10e94
==================  ====================================================================

The GDS of release 1.1 and of the grade from the clone, for completeness:

==================  ====================================================================
view                sha256
==================  ====================================================================
1.1 ipred.gds       1f3388db1ea102b4ffeb883847de50175778e4a9fd477830bac563fccc12d3f6
grade ipred.gds     e0797e13cef7dff7e48e7300552303cd01f7463ac519d95f1073dad50531a8bf
==================  ====================================================================

Later commits
-------------

The commits after 74a963d add records (runs/lp-signoff.rst, this file, the
run table) and documents (doc/integration.rst, the README) only.

Not run
-------

The release clone's views were not timed alone; the working build's were,
with the same sums (runs/lp-signoff.rst). The release sign-offs of release
1.1 and of the grade were not run again. No power was measured in BIST or in
scan shift, and no top was built around the views.
