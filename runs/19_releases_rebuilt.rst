Releases rebuilt from their commits
===================================

Main holds release 2.0, and each earlier release is built by the make of
its own commit, selected from the table in the Makefile (Design
Specification, section Releases). The review of the 2.0 plan found that a
plain extract of 1.1's commit would build 1.0 under 1.1's name (Design
Review, row R36). This run rebuilt 1.1 and 1.2 from a fresh clone and
compared them with what the releases recorded and committed.

What was run
------------

A fresh clone of main at commit 324cf8f, outside CI, with an empty
``build/``:

#. ``make rebuild-1.1 THREADS=8`` extracted c60d951 into
   ``build/release-1.1`` and ran its make with ECO=1 up to the filled DEF,
   the abstract and the three timing models. It took 8 minutes.
#. ``make rebuild-1.2 THREADS=8`` did the same for 47518f3 with ECO=2. The
   first attempt was killed for want of memory in the repair stage of 1.0,
   beside CI and other builds. The make of 1.2 then stopped on a missing
   scan chain report, because the killed stage had deleted its outputs and
   that report has no recipe of its own in the release's make. The tree was
   extracted again and the third attempt ran through in about 12 minutes.

Result
------

.. code-block:: text

   PASS release 1.1 filled DEF e6cad21af9a911da2519e84d44b10f9f
   PASS release 1.1 bpm_top.lef equals the committed one
   PASS release 1.1 bpm_top_slow.lib equals the committed one
   PASS release 1.1 bpm_top_typ.lib equals the committed one
   PASS release 1.1 bpm_top_fast.lib equals the committed one
   PASS release 1.2 filled DEF c5379f31770dac05c67e71398cec3b3a
   PASS release 1.2 bpm_top.lef equals the committed one
   PASS release 1.2 bpm_top_slow.lib equals the committed one
   PASS release 1.2 bpm_top_typ.lib equals the committed one
   PASS release 1.2 bpm_top_fast.lib equals the committed one

Both releases rebuild to the filled DEF that their release runs recorded,
and their abstract and timing models equal those committed in
``views/1.1`` and ``views/1.2`` of their commits. Release 1.0 was not
rebuilt here; the 1.1 and 1.2 builds each built its layout as their start,
and ``make rebuild-1.0`` exists but was not run. The GDS and the sign-off
of the rebuilt releases were not repeated.
