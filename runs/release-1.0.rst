Release 1.0
===========

Release 1.0 of Mendozite-IPRED is commit 65a2337: RTL 1a7c77a, the layout
that its flow builds, and the views that ``make views`` writes from it.

The release run cloned 65a2337 into an empty folder with an empty build/
and ran ``make signoff SIGNOFF_ARGS=--release`` once, at 8 flow threads and
``-j 4`` for the sign-off. It started at 13:36 and ended in the verdict
74 minutes later, and ``make checks`` followed on the same build
(`signoff-65a2337 <signoff-65a2337.rst>`_ gives the report's lines, the
figures and what the run left out)::

    signoff run signoff/ipred.toml -j 4 --out build/signoff/ipred --release
    SIGNOFF PASS ipred: 31 passed; not applicable: frozen, antenna, levels

signoff/pending was empty. The rebuilt check compared the committed
``views/ipred.lef``, ``views/ipred_slow.lib`` and ``views/ipred_fast.lib``
with the ones that the run built (3 of 3 passed).

Hand-off views
--------------

The views are built into ``build/flow/views/`` by ``make views``. Their
sha256 sums from the release run follow, so that you can match what you
received. The abstract and the timing models are also committed under
``views/``. The GDS holds a write time, so only the release run's file has
the sum below.

==================  ====================================================================
file                sha256
==================  ====================================================================
ipred.gds           30785750e2da50e6e4a4f8a4de0e9e21dc7c7a077cb6ebf4094c1c00a1743f5b
ipred.v             6e877b25a81f81c0d5b5c66940737491d32b6a9454ef1b02e07b31ea93f72ebc
ipred.lef           ef716ba1ff122bd80d73f44083f25bf60a37dac890c921e9096a24e100d8e5fb
ipred_slow.lib      03bee6576a94f6ddd4c351f3cc79ce4f9932bb1cf2259a47ba8b968ca3760d01
ipred_fast.lib      c12f1f8fa844eddbb23373bef3cc20b4aacb09381bf88d3b4cdf770e7106b889
ipred_func.sdc      6071483b350c25ff9efab4f803eab7a8e667e5bbaee69718b8eeffbd7e500201
ipred_bist.sdc      8e56d71a70aefc298f0c73d64f98c5e59684618085d3f3b835ce6fe891a8539b
ipred_shift.sdc     b6916574b6db26ef4f492c07baf0fe6d7cdbfc3b9fd21f388e8982a9b392c0eb
ipred_slow.spef     f274b79cdbfc87aca52be37f1ab10c840431da7b5e776b2bc410d59d8cbdc1b8
ipred_fast.spef     1fd5f657a51f46aeb04b1d6dad4ce31fd712574cace98373a1ec5763c490e4c1
==================  ====================================================================

The netlist, the LEF, the Liberty files and the SDC of func were also
built with the same sums in the working build of beeaecd, which has the
same layout.
